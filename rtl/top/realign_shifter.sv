// =====================================================================
// realign_shifter.sv   codeword word rotation, split and padding
// =====================================================================

module realign_shifter (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  input  logic        advance,

  // stage 5 word and cut
  input  logic        stage5_valid,
  input  logic [63:0] stage5_data,
  input  logic        main_valid,
  input  logic [3:0]  main_rotation,
  input  logic [4:0]  main_count,
  input  logic        main_first,
  input  logic        main_last,
  input  logic [1:0]  main_lane,
  input  logic [31:0] main_descriptor,
  input  logic [3:0]  main_scale,
  input  logic        late_valid,
  input  logic [3:0]  late_rotation,
  input  logic [4:0]  late_count,
  input  logic [1:0]  late_lane,
  input  logic [31:0] late_descriptor,
  input  logic [3:0]  late_scale,

  // stage 6 words
  output logic        out_main_valid,
  output logic [63:0] out_main_data,
  output logic        out_main_first,
  output logic        out_main_last,
  output logic [1:0]  out_main_lane,
  output logic [31:0] out_main_descriptor,
  output logic [3:0]  out_main_scale,
  output logic        out_late_valid,
  output logic [63:0] out_late_data,
  output logic [1:0]  out_late_lane,
  output logic [31:0] out_late_descriptor,
  output logic [3:0]  out_late_scale,
  output logic [3:0]  lane_request
);

  function automatic logic [63:0] count_mask(input logic [4:0] count);
    logic [63:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[4*i +: 4] = {4{5'(i) < count}};
    end
    return mask;
  endfunction

  // previous input word
  logic [63:0] previous;

  always_ff @(posedge clk) begin
    if (advance && stage5_valid) begin
      previous <= stage5_data;
    end
  end

  // main word from the two-word window
  logic [63:0]  window_low;
  logic [127:0] window;
  logic [63:0]  main_data;

  assign window_low = (main_rotation == 4'd0) ? stage5_data : previous;
  assign window     = {stage5_data, window_low};
  assign main_data  = 64'(window >> {main_rotation, 2'b00}) & count_mask(main_count);

  // late last word lies wholly in the previous word
  logic [63:0] late_data;

  assign late_data = (previous >> {late_rotation, 2'b00}) & count_mask(late_count);

  // lane requests, decoded with their valid bits so that an idle lane
  // field never reaches the stall
  logic [3:0] request_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      request_next[n] = (main_valid && main_lane == 2'(n)) || (late_valid && late_lane == 2'(n));
    end
  end

  // stage 6 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_main_valid <= 1'b0;
      out_late_valid <= 1'b0;
      lane_request   <= 4'd0;
    end else if (advance) begin
      out_main_valid <= main_valid;
      out_late_valid <= late_valid;
      lane_request   <= request_next;
      assert (!rst_async_n || !(main_valid && late_valid && main_lane == late_lane))
        else $error("realign_shifter: two words for lane %0d in one cycle", main_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_main_data       <= main_data;
      out_main_first      <= main_first;
      out_main_last       <= main_last;
      out_main_lane       <= main_lane;
      out_main_descriptor <= main_descriptor;
      out_main_scale      <= main_scale;
      out_late_data       <= late_data;
      out_late_lane       <= late_lane;
      out_late_descriptor <= late_descriptor;
      out_late_scale      <= late_scale;
    end
  end

endmodule
