// Registered adder lane whose sum register sits behind a clock gate, with one combinational path from pass_in to pass_out.
module flat_block (
  input  wire       clk,
  input  wire       test_mode,
  input  wire       hold,
  input  wire [7:0] a,
  input  wire [7:0] b,
  input  wire [7:0] pass_in,
  output wire [7:0] pass_out,
  output reg  [7:0] sum
);

  reg  [7:0] a_q;
  reg  [7:0] b_q;
  wire       sum_clk;

  // test_mode holds the gate open
  ICGx1_ASAP7_75t_R u_sum_gate (
    .CLK(clk), .ENA(!hold | test_mode), .SE(1'b0), .GCLK(sum_clk)
  );

  always @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  always @(posedge sum_clk) begin
    sum <= a_q + b_q;
  end

  assign pass_out = pass_in ^ a_q;

endmodule
