// Two flat_block lanes between the top's own input and output registers.
module flat_top (
  input  wire       clk,
  input  wire       test_mode,
  input  wire       hold,
  input  wire [7:0] din,
  output reg  [7:0] dout
);

  reg  [7:0] x_q;
  reg  [7:0] y_q;
  wire [7:0] sum0;
  wire [7:0] sum1;
  wire [7:0] pass0;
  wire [7:0] pass1;

  always @(posedge clk) begin
    x_q  <= din;
    y_q  <= din ^ {din[3:0], din[7:4]};
    dout <= sum0 ^ sum1 ^ pass1;
  end

  flat_block u_blk0 (
    .clk(clk), .test_mode(test_mode), .hold(hold),
    .a(x_q), .b(y_q), .pass_in(x_q), .pass_out(pass0), .sum(sum0)
  );

  flat_block u_blk1 (
    .clk(clk), .test_mode(test_mode), .hold(hold),
    .a(sum0), .b(pass0), .pass_in(y_q ^ sum0), .pass_out(pass1), .sum(sum1)
  );

endmodule
