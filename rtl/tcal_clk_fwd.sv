// Forwarded write clock, launched from the same tree leaf as its data.
module tcal_clk_fwd (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
