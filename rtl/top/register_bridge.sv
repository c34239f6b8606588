// =====================================================================
// register_bridge.sv   register port handshake into the core clock
// =====================================================================

module register_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_async_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        rst_core_test_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // =================================================================
  // Register clock domain
  // =================================================================

  // port capture
  logic        request_capture;
  logic        write_capture;
  logic [11:0] address_capture;
  logic [31:0] wdata_capture;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_capture <= 1'b0;
    end else begin
      request_capture <= reg_req;
    end
  end

  // The command fields have no reset. The clk_reg reset can clear the
  // request flops just before an edge and so load the held command, which
  // then takes these unchanged fields rather than partly cleared ones.
  always_ff @(posedge clk_reg) begin
    write_capture   <= reg_we;
    address_capture <= reg_addr;
    wdata_capture   <= reg_wdata;
  end

  // acknowledge into clk_reg
  // The core reset port gates the acknowledge at the synchronizer input and
  // at acknowledge_deliver, the one clk_reg flop that samples the port. No
  // clk_reg flop is cleared by the core reset outside test mode.
  logic acknowledge_level;
  logic acknowledge_gated;
  logic acknowledge_seen;

  assign acknowledge_gated = acknowledge_level & rst_core_async_n;

  bit_synchronizer u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_core_test_n),
    .d     (acknowledge_gated),
    .q     (acknowledge_seen)
  );

  // start hold-off after reset
  // An access that the core finishes just after a clk_reg reset can still
  // send an acknowledge pulse. No request starts until that pulse has
  // passed, so it cannot be taken for the new access.
  logic [1:0] holdoff_count;
  logic       holdoff_done;

  assign holdoff_done = holdoff_count == 2'd3;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      holdoff_count <= '0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 2'd1;
    end
  end

  // request and acknowledge sequence
  // acknowledge_deliver decides at the edge that takes the acknowledge
  // whether it is delivered. reg_ack and reg_rdata load from it one edge
  // later, so a reset near the deciding edge gives both or neither, and a
  // metastable decision has a whole clk_reg cycle to resolve. request_level
  // follows the synchronized acknowledge only, and a cancelled request is
  // raised again once the acknowledge has cleared.
  logic        request_level;
  logic        request_start;
  logic        acknowledge_take;
  logic        acknowledge_deliver;
  logic [31:0] read_hold;

  assign request_start    = request_capture & ~request_level & ~reg_ack & ~acknowledge_deliver
                          & ~acknowledge_seen & holdoff_done;
  assign acknowledge_take = request_level & acknowledge_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level       <= 1'b0;
      acknowledge_deliver <= 1'b0;
      reg_ack             <= 1'b0;
      reg_rdata           <= '0;
    end else begin
      acknowledge_deliver <= acknowledge_take & rst_core_async_n;

      if (request_start) begin
        request_level <= 1'b1;
      end

      if (acknowledge_take) begin
        request_level <= 1'b0;
      end

      if (acknowledge_deliver) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_hold;
      end

      if (reg_ack && !request_capture) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held command
  // No reset here, so that a clk_reg reset cannot change the command
  // while the core may still be sampling it.
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_wdata;

  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      command_write   <= write_capture;
      command_address <= address_capture;
      command_wdata   <= wdata_capture;
    end
  end

  // =================================================================
  // Core clock domain
  // =================================================================

  // request into clk_core
  logic request_seen;

  cleared_bit_synchronizer u_request_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_test_n),
    .clear_n (rst_core_sync_n),
    .d       (request_level),
    .q       (request_seen)
  );

  // access sequence
  // These flops decide every register port access and the map bank writes,
  // so their reset acts only at clock edges (rst_core_test_n is high
  // outside test mode). A request that is low when its access ends was
  // dropped by a clk_reg reset, so the access ends without an acknowledge.
  logic access_busy;

  always_ff @(posedge clk_core or negedge rst_core_test_n) begin
    if (!rst_core_test_n) begin
      access_valid      <= 1'b0;
      access_busy       <= 1'b0;
      acknowledge_level <= 1'b0;
      access_we         <= 1'b0;
      access_address    <= '0;
      access_wdata      <= '0;
    end else if (!rst_core_sync_n) begin
      access_valid      <= 1'b0;
      access_busy       <= 1'b0;
      acknowledge_level <= 1'b0;
      access_we         <= 1'b0;
      access_address    <= '0;
      access_wdata      <= '0;
    end else begin
      access_valid <= 1'b0;

      if (request_seen && !access_busy && !acknowledge_level) begin
        access_valid   <= 1'b1;
        access_busy    <= 1'b1;
        access_we      <= command_write;
        access_address <= command_address;
        access_wdata   <= command_wdata;
      end

      if (access_done) begin
        access_busy <= 1'b0;
      end

      if (access_done && request_seen) begin
        acknowledge_level <= 1'b1;
      end

      if (acknowledge_level && !request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // read data
  // Loaded only when an access ends, and no access ends while its
  // acknowledge is on its way, so clk_reg never samples it changing.
  always_ff @(posedge clk_core) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
