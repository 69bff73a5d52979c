module wr_path_line_read (
  input logic       clk,
  input logic       rst_n,
  input logic       read0_writeback,
  input logic       read1_writeback,
  input logic [8:0] line_read
);

  // RESETS OF TWO CYCLES OR MORE
  logic started    = 1'b0;
  logic low_before = 1'b0;   // rst_n low in the cycle before
  logic first_low  = 1'b0;   // that cycle was the first of a reset

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    low_before <= !rst_n;
    first_low  <= !rst_n && (!started || !low_before);
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (first_low)
      assume (!rst_n);
  end

  // COPIES MATCH A COPY WITHOUT RESET
  logic shadow;

  always_ff @(posedge clk)
    shadow <= read0_writeback || read1_writeback;

  always_comb
    if (rst_n)
      for (int s = 0; s < 9; s++)
        assert (line_read[s] == shadow);

endmodule

bind wr_path wr_path_line_read u_line_read (
  .clk             (clk),
  .rst_n           (rst_n),
  .read0_writeback (read0_writeback),
  .read1_writeback (read1_writeback),
  .line_read       (line_read)
);
