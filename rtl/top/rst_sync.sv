// Reset synchronizers for the mc_clk and hclk domains and the partition resets.
module rst_sync (
  input  logic       mc_clk,
  input  logic       hclk,
  input  logic       mc_rst_n,
  input  logic       hresetn,
  output logic       mc_reset_n,
  output logic       h_reset_n,
  output logic [3:0] ch_rst_n
);

  // SYNCHRONIZERS
  // The stages clear as soon as a raw reset is asserted and release it on the second clock edge.
  // Only these flops see the raw resets, because the ASAP7 scan flops have no asynchronous reset.
  logic [1:0] mc_stages;
  logic [1:0] h_stages;

  always_ff @(posedge mc_clk or negedge mc_rst_n) begin
    if (!mc_rst_n) begin
      mc_stages <= '0;
    end else begin
      mc_stages <= {mc_stages[0], 1'b1};
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_stages <= '0;
    end else begin
      h_stages <= {h_stages[0], 1'b1};
    end
  end

  assign mc_reset_n = mc_stages[1];
  assign h_reset_n  = h_stages[1];

  // PARTITION RESETS
  always_ff @(posedge mc_clk) begin
    ch_rst_n <= {4{mc_reset_n}};
  end

  // The unit proof of wr_path's line_read copies takes every partition reset as two
  // cycles or more, which the release through both stages and this register gives.
  always_ff @(posedge mc_clk)
    for (int c = 0; c < 4; c++)
      assert (!$past(ch_rst_n[c], 2) || $past(ch_rst_n[c]) || !ch_rst_n[c])
        else $error("partition %0d reset shorter than two cycles", c);

endmodule
