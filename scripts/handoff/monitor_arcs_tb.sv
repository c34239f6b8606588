// =====================================================================
// monitor_arcs_tb.sv   input to output edges of the monitor model
// =====================================================================

module monitor_arcs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        gate;
  logic        enable;
  logic [15:0] count;
  logic        done;

  process_monitor u_monitor (
    .gate   (gate),
    .enable (enable),
    .count  (count),
    .done   (done)
  );

  // last input edge, to which every output edge is charged
  string       last_input;
  string       last_edge;
  logic [15:0] count_before;
  logic        done_before;

  initial begin
    last_input   = "";
    last_edge    = "";
    gate         = 1'b0;
    enable       = 1'b0;
    count_before = '0;
    done_before  = 1'b0;
  end

  // The inputs settle from X at time 0, which is no edge of theirs.
  always @(gate) begin
    if ($realtime > 0) begin
      last_input = "gate";
      last_edge  = gate ? "rise" : "fall";
    end
  end

  always @(enable) begin
    if ($realtime > 0) begin
      last_input = "enable";
      last_edge  = enable ? "rise" : "fall";
    end
  end

  // output edges
  always @(done) begin
    if (last_input != "") begin
      $display("EDGE %s %s done %s", last_input, last_edge, done ? "rise" : "fall");
    end
    done_before = done;
  end

  always @(count) begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (count[bit_index] !== count_before[bit_index] && last_input != "") begin
        $display("EDGE %s %s count %s", last_input, last_edge, count[bit_index] ? "rise" : "fall");
      end
    end
    count_before = count;
  end

  // Two measurements in the controller's order, with windows of 100 ns
  // and 3 us, so that the count carries into its upper bits.
  task automatic measure(input realtime window);
    #100 enable = 1'b1;
    #200 gate   = 1'b1;
    #(window) gate = 1'b0;
    #300 enable = 1'b0;
    #200;
  endtask

  initial begin
    measure(100.0);
    measure(3000.0);
    $display("DONE");
    $finish;
  end

endmodule
