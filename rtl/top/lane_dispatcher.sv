// =====================================================================
// lane_dispatcher.sv   round-robin lane buses with credit counters
// =====================================================================

module lane_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  // reset port, read by the checks alone
  input  logic             rst_async_n,
  output logic             advance,

  // stage 6 words
  input  logic             main_valid,
  input  logic [63:0]      main_data,
  input  logic             main_first,
  input  logic             main_last,
  input  logic [1:0]       main_lane,
  input  logic [31:0]      main_descriptor,
  input  logic [3:0]       main_scale,
  input  logic             late_valid,
  input  logic [63:0]      late_data,
  input  logic [1:0]       late_lane,
  input  logic [31:0]      late_descriptor,
  input  logic [3:0]       late_scale,
  input  logic [3:0]       lane_request,

  // lane buses
  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_first,
  output logic [3:0]       lane_last,
  output logic [3:0][63:0] lane_data,
  output logic [3:0][31:0] lane_descriptor,
  output logic [3:0][3:0]  lane_scale,
  input  logic [3:0]       lane_credit,

  // events
  output logic             event_codeword
);

  // =====================================================================
  // Credits
  // =====================================================================

  logic [3:0]      credit_return;
  logic [3:0][4:0] credit_count;
  logic [3:0]      credit_ready;
  logic [3:0]      send;

  assign advance = ~|(lane_request & ~credit_ready);
  assign send    = lane_request & {4{advance}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      credit_count  <= '0;
      credit_ready  <= 4'd0;
    end else begin
      credit_return <= lane_credit;
      for (int n = 0; n < 4; n++) begin
        credit_count[n] <= credit_count[n] + {4'd0, credit_return[n]} - {4'd0, send[n]};
        credit_ready[n] <= (credit_count[n] + {4'd0, credit_return[n]} - {4'd0, send[n]}) != 5'd0;
      end
    end
  end

  // =====================================================================
  // Lane output registers
  // =====================================================================

  logic [3:0] take_main;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      take_main[n] = main_valid & (main_lane == 2'(n));
    end
  end

  // The lanes capture the flags and the descriptor in every cycle and
  // check the codeword length before the word is valid, so these start
  // from reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid      <= 4'd0;
      lane_first      <= 4'd0;
      lane_last       <= 4'd0;
      lane_descriptor <= '0;
      event_codeword  <= 1'b0;
    end else begin
      lane_valid     <= send;
      event_codeword <= advance & main_valid & main_first;
      for (int n = 0; n < 4; n++) begin
        if (send[n] && take_main[n]) begin
          lane_first[n]      <= main_first;
          lane_last[n]       <= main_last;
          lane_descriptor[n] <= main_descriptor;
        end else if (send[n]) begin
          lane_first[n]      <= 1'b0;
          lane_last[n]       <= 1'b1;
          lane_descriptor[n] <= late_descriptor;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (send[n] && take_main[n]) begin
        lane_data[n]  <= main_data;
        lane_scale[n] <= main_scale;
      end else if (send[n]) begin
        lane_data[n]  <= late_data;
        lane_scale[n] <= late_scale;
      end
    end
  end

  // =====================================================================
  // Codeword order checks
  // =====================================================================

  logic [3:0]       codeword_open;
  logic [3:0][10:0] codeword_words;
  logic [1:0]       first_lane_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_open       <= 4'd0;
      codeword_words      <= '0;
      first_lane_expected <= 2'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (lane_valid[n]) begin
          if (lane_first[n]) begin
            assert (!rst_async_n || !codeword_open[n])
              else $error("lane_dispatcher: lane %0d first word inside a codeword", n);
            assert (!rst_async_n || first_lane_expected == 2'(n))
              else $error("lane_dispatcher: codeword on lane %0d out of turn", n);
            first_lane_expected <= 2'(n + 1);
          end else begin
            assert (!rst_async_n || codeword_open[n])
              else $error("lane_dispatcher: lane %0d word outside a codeword", n);
          end
          if (lane_last[n]) begin
            assert (!rst_async_n || codeword_words[n] + 11'd1 == 11'((lane_descriptor[n][29:16] + 14'd15) >> 4))
              else $error("lane_dispatcher: lane %0d codeword of wrong word count", n);
            codeword_open[n]  <= 1'b0;
            codeword_words[n] <= 11'd0;
          end else begin
            codeword_open[n]  <= 1'b1;
            codeword_words[n] <= (lane_first[n] ? 11'd0 : codeword_words[n]) + 11'd1;
          end
        end
        assert (!rst_async_n || !(send[n] && credit_count[n] == 5'd0))
          else $error("lane_dispatcher: lane %0d word sent without a credit", n);
        assert (!rst_async_n || !(credit_return[n] && !send[n] && credit_count[n] == 5'd31))
          else $error("lane_dispatcher: lane %0d credit counter overflow", n);
        assert (!rst_async_n || !(send[n] && !take_main[n]) || (late_valid && late_lane == 2'(n)))
          else $error("lane_dispatcher: lane %0d request without a word", n);
      end
    end
  end

endmodule
