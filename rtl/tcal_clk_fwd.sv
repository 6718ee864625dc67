// Forwarded write clock, launched from the same tree leaf as its data.
module tcal_clk_fwd (
  input  logic clk_in,
  output logic clk_out
);

  // A kit buffer keeps a real cell on the forwarded clock. The layout moves it onto the
  // group's launch spine and pads it to the launch flops' clock-to-output.
  BUFx2_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
