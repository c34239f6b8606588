// =====================================================================
// monitor_control.sv   process monitor measurement sequence
// =====================================================================

module monitor_control (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [7:0]  settle,
  input  logic [15:0] window,
  output logic        busy,
  output logic        result_valid,
  output logic [15:0] result_count,
  output logic        monitor_enable,
  output logic        monitor_gate,
  input  logic        monitor_done,
  input  logic [15:0] monitor_count
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_GATE,
    STATE_WAIT_DONE,
    STATE_RELEASE
  } state_t;

  // done into clk_core
  logic done_seen;

  bit_synchronizer u_done_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (monitor_done),
    .q     (done_seen)
  );

  // measurement sequence
  state_t      state;
  logic [15:0] cycle_count;
  logic        enable_flop;
  logic        gate_flop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state        <= STATE_IDLE;
      cycle_count  <= '0;
      enable_flop  <= 1'b0;
      gate_flop    <= 1'b0;
      result_valid <= 1'b0;
      result_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && window != 16'd0) begin
            enable_flop  <= 1'b1;
            result_valid <= 1'b0;
            if (settle == 8'd0) begin
              gate_flop   <= 1'b1;
              cycle_count <= window - 16'd1;
              state       <= STATE_GATE;
            end else begin
              cycle_count <= {8'd0, settle} - 16'd1;
              state       <= STATE_SETTLE;
            end
          end
        end

        STATE_SETTLE: begin
          if (cycle_count == 16'd0) begin
            gate_flop   <= 1'b1;
            cycle_count <= window - 16'd1;
            state       <= STATE_GATE;
          end else begin
            cycle_count <= cycle_count - 16'd1;
          end
        end

        STATE_GATE: begin
          if (cycle_count == 16'd0) begin
            gate_flop <= 1'b0;
            state     <= STATE_WAIT_DONE;
          end else begin
            cycle_count <= cycle_count - 16'd1;
          end
        end

        STATE_WAIT_DONE: begin
          if (done_seen) begin
            result_count <= monitor_count;
            result_valid <= 1'b1;
            enable_flop  <= 1'b0;
            state        <= STATE_RELEASE;
          end
        end

        // wait for done to fall, so that the next measurement cannot
        // take the old done for its own
        STATE_RELEASE: begin
          if (!done_seen) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // monitor inputs held low in test mode
  assign monitor_enable = enable_flop & ~test_mode;
  assign monitor_gate   = gate_flop & ~test_mode;

endmodule
