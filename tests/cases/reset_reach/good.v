// =====================================================================
// good.v   map bank interface that the reset reach check passes
// =====================================================================

module reset_reach_case(clk_core, rst_core_n, clk_reg, rst_reg_n, scan_en, test_mode,
    reg_req, reg_we, reg_addr, reg_wdata, aligner_request, aligner_address, reg_ack, reg_rdata);
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;
  input scan_en;
  input test_mode;
  input reg_req;
  input reg_we;
  input reg_addr;
  input reg_wdata;
  input aligner_request;
  input aligner_address;
  output reg_ack;
  output reg_rdata;
  wire high;
  wire low;
  wire core_stage1;
  wire core_stage2;
  wire rst_core_sync_n;
  wire hold_stage1;
  wire core_run;
  wire reg_stage1;
  wire reg_stage2;
  wire rst_reg_sync_n;
  wire core_reg_stage1;
  wire core_reg_run;
  wire request_level;
  wire request_next;
  wire acknowledge_seen_n;
  wire command_we;
  wire command_address;
  wire command_wdata;
  wire acknowledge_stage1;
  wire acknowledge_stage1_next;
  wire acknowledge_stage2_next;
  wire acknowledge_seen;
  wire acknowledge_take;
  wire rdata_next;
  wire request_stage1;
  wire request_seen;
  wire access_valid_next;
  wire access_we_next;
  wire access_address_next;
  wire access_wdata_next;
  wire access_valid;
  wire access_we;
  wire access_address;
  wire access_wdata;
  wire acknowledge_level;
  wire read_hold;
  wire read_hold_next;
  wire aligner_valid;
  wire aligner_address_q;
  wire port_write;
  wire bank_enable_next;
  wire bank_address_next;
  wire bank_write;
  wire bank_write_n;
  wire bank_enable;
  wire bank_address;
  wire bank_read;
  wire bank_data;
  wire clk_bank_data;
  wire [31:0] map_word;

  // ties
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // core reset, asserted at once
  sg13g2_dfrbpq_1 \u_core_reset.stage1$_DFF_PN0_  (.Q(core_stage1), .CLK(clk_core), .D(high), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_core_reset.stage2$_DFF_PN0_  (.Q(core_stage2), .CLK(clk_core), .D(core_stage1), .RESET_B(rst_core_n));
  sg13g2_mux2_1 u_core_reset_mux (.X(rst_core_sync_n), .A0(core_stage2), .A1(rst_core_n), .S(test_mode));

  // core reset asserted at a clk_core edge
  sg13g2_dfrbpq_1 \u_core_hold.stage1$_DFF_P_  (.Q(hold_stage1), .CLK(clk_core), .D(rst_core_sync_n), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core_hold.stage2$_DFF_P_  (.Q(core_run), .CLK(clk_core), .D(hold_stage1), .RESET_B(high));

  // register port reset
  sg13g2_dfrbpq_1 \u_reg_reset.stage1$_DFF_PN0_  (.Q(reg_stage1), .CLK(clk_reg), .D(high), .RESET_B(rst_reg_n));
  sg13g2_dfrbpq_1 \u_reg_reset.stage2$_DFF_PN0_  (.Q(reg_stage2), .CLK(clk_reg), .D(reg_stage1), .RESET_B(rst_reg_n));
  sg13g2_mux2_1 u_reg_reset_mux (.X(rst_reg_sync_n), .A0(reg_stage2), .A1(rst_reg_n), .S(test_mode));

  // core reset into clk_reg through data pins
  sg13g2_dfrbpq_1 \u_core_reg.stage1$_DFF_P_  (.Q(core_reg_stage1), .CLK(clk_reg), .D(rst_core_n), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core_reg.stage2$_DFF_P_  (.Q(core_reg_run), .CLK(clk_reg), .D(core_reg_stage1), .RESET_B(high));

  // register port side
  sg13g2_inv_1 u_seen_n (.Y(acknowledge_seen_n), .A(acknowledge_seen));
  sg13g2_and2_1 u_request_next (.X(request_next), .A(reg_req), .B(acknowledge_seen_n));
  sg13g2_dfrbpq_1 \request_level$_DFF_PN0_  (.Q(request_level), .CLK(clk_reg), .D(request_next), .RESET_B(rst_reg_sync_n));
  sg13g2_dfrbpq_1 \command_we$_DFF_P_  (.Q(command_we), .CLK(clk_reg), .D(reg_we), .RESET_B(high));
  sg13g2_dfrbpq_1 \command_address$_DFF_P_  (.Q(command_address), .CLK(clk_reg), .D(reg_addr), .RESET_B(high));
  sg13g2_dfrbpq_1 \command_wdata$_DFF_P_  (.Q(command_wdata), .CLK(clk_reg), .D(reg_wdata), .RESET_B(high));

  // acknowledge into clk_reg, cleared at clk_reg edges
  sg13g2_and2_1 u_acknowledge_stage1_next (.X(acknowledge_stage1_next), .A(acknowledge_level), .B(core_reg_run));
  sg13g2_dfrbpq_1 \u_acknowledge_sync.stage1$_DFF_PN0_  (.Q(acknowledge_stage1), .CLK(clk_reg), .D(acknowledge_stage1_next), .RESET_B(rst_reg_sync_n));
  sg13g2_and2_1 u_acknowledge_stage2_next (.X(acknowledge_stage2_next), .A(acknowledge_stage1), .B(core_reg_run));
  sg13g2_dfrbpq_1 \u_acknowledge_sync.stage2$_DFF_PN0_  (.Q(acknowledge_seen), .CLK(clk_reg), .D(acknowledge_stage2_next), .RESET_B(rst_reg_sync_n));

  // acknowledge and read data
  sg13g2_and2_1 u_acknowledge_take (.X(acknowledge_take), .A(request_level), .B(acknowledge_seen));
  sg13g2_dfrbpq_1 \reg_ack$_DFF_PN0_  (.Q(reg_ack), .CLK(clk_reg), .D(acknowledge_take), .RESET_B(rst_reg_sync_n));
  sg13g2_mux2_1 u_rdata_next (.X(rdata_next), .A0(reg_rdata), .A1(read_hold), .S(acknowledge_take));
  sg13g2_dfrbpq_1 \reg_rdata$_DFFE_PN0P_  (.Q(reg_rdata), .CLK(clk_reg), .D(rdata_next), .RESET_B(rst_reg_sync_n));

  // request into clk_core
  sg13g2_dfrbpq_1 \u_request_sync.stage1$_DFF_PN0_  (.Q(request_stage1), .CLK(clk_core), .D(request_level), .RESET_B(rst_core_sync_n));
  sg13g2_dfrbpq_1 \u_request_sync.stage2$_DFF_PN0_  (.Q(request_seen), .CLK(clk_core), .D(request_stage1), .RESET_B(rst_core_sync_n));

  // write decision, cleared at clk_core edges
  sg13g2_and2_1 u_access_valid_next (.X(access_valid_next), .A(request_seen), .B(core_run));
  sg13g2_and2_1 u_access_we_next (.X(access_we_next), .A(command_we), .B(core_run));
  sg13g2_and2_1 u_access_address_next (.X(access_address_next), .A(command_address), .B(core_run));
  sg13g2_and2_1 u_access_wdata_next (.X(access_wdata_next), .A(command_wdata), .B(core_run));
  sg13g2_dfrbpq_1 \access_valid$_DFF_P_  (.Q(access_valid), .CLK(clk_core), .D(access_valid_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \access_we$_DFF_P_  (.Q(access_we), .CLK(clk_core), .D(access_we_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \access_address$_DFF_P_  (.Q(access_address), .CLK(clk_core), .D(access_address_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \access_wdata$_DFF_P_  (.Q(access_wdata), .CLK(clk_core), .D(access_wdata_next), .RESET_B(high));

  // acknowledge level and read data hold
  sg13g2_dfrbpq_1 \acknowledge_level$_DFF_PN0_  (.Q(acknowledge_level), .CLK(clk_core), .D(access_valid), .RESET_B(rst_core_sync_n));
  sg13g2_mux2_1 u_read_hold_next (.X(read_hold_next), .A0(read_hold), .A1(map_word[0]), .S(access_valid));
  sg13g2_dfrbpq_1 \read_hold$_DFF_P_  (.Q(read_hold), .CLK(clk_core), .D(read_hold_next), .RESET_B(high));

  // aligner reads, cleared at once
  sg13g2_dfrbpq_1 \aligner_valid$_DFF_PN0_  (.Q(aligner_valid), .CLK(clk_core), .D(aligner_request), .RESET_B(rst_core_sync_n));
  sg13g2_dfrbpq_1 \aligner_address$_DFF_PN0_  (.Q(aligner_address_q), .CLK(clk_core), .D(aligner_address), .RESET_B(rst_core_sync_n));

  // bank pin registers
  sg13g2_and2_1 u_port_write (.X(port_write), .A(access_valid), .B(access_we));
  sg13g2_or2_1 u_bank_enable_next (.X(bank_enable_next), .A(access_valid), .B(aligner_valid));
  sg13g2_mux2_1 u_bank_address_next (.X(bank_address_next), .A0(aligner_address_q), .A1(access_address), .S(access_valid));
  sg13g2_dfrbpq_1 \bank_write$_DFF_P_  (.Q(bank_write), .CLK(clk_core), .D(port_write), .RESET_B(high));
  sg13g2_dfrbpq_1 \bank_enable$_DFF_P_  (.Q(bank_enable), .CLK(clk_core), .D(bank_enable_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \bank_address$_DFF_P_  (.Q(bank_address), .CLK(clk_core), .D(bank_address_next), .RESET_B(high));
  sg13g2_slgcp_1 \u_gate_bank_data.u_cell  (.GCLK(clk_bank_data), .CLK(clk_core), .GATE(port_write), .SCE(scan_en));
  sg13g2_dfrbpq_1 \bank_data$_DFF_P_  (.Q(bank_data), .CLK(clk_bank_data), .D(access_wdata), .RESET_B(high));
  sg13g2_inv_1 u_bank_write_n (.Y(bank_write_n), .A(bank_write));
  sg13g2_and2_1 u_bank_read (.X(bank_read), .A(bank_enable), .B(bank_write_n));

  // map bank
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_map_bank0.u_macro  (
    .A_CLK(clk_core),
    .A_MEN(bank_enable),
    .A_WEN(bank_write),
    .A_REN(bank_read),
    .A_ADDR({ low, low, low, low, low, low, low, bank_address }),
    .A_DIN({ {31{low}}, bank_data }),
    .A_DLY(high),
    .A_BM({32{high}}),
    .A_DOUT(map_word),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({8{low}}),
    .A_BIST_DIN({32{low}}),
    .A_BIST_BM({32{low}})
  );
endmodule
