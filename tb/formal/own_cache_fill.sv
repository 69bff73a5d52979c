module own_cache_fill (
  input logic        clk,
  input logic        rst_n,
  input logic        lookup_valid,
  input logic        s2_read,
  input logic        s2_hit,
  input logic [28:0] s2_addr,
  input logic [63:0] ram_read
);

  // RESET FIRST
  // The lookup comes from the port register, which the same reset clears.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (!rst_n)
      assume (!lookup_valid);
  end

  // WAY-1 MATCH DECIDES NO FILL
  // A lookup that reads its set either hits, and the fill takes its way from
  // the hit, or matches neither way.
  always_comb
    if (started && rst_n && s2_read && !s2_hit)
      assert (!(ram_read[63] && ram_read[55:35] == s2_addr[28:8]));

endmodule

bind own_cache own_cache_fill u_fill (
  .clk          (clk),
  .rst_n        (rst_n),
  .lookup_valid (lookup_valid),
  .s2_read      (s2_read),
  .s2_hit       (s2_hit),
  .s2_addr      (s2_addr),
  .ram_read     (ram_read)
);
