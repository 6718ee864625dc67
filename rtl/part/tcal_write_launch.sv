// Launch flops of one write group and its forwarded clock.
module tcal_write_launch (
  input  logic        clk_tsv,
  input  logic        rst_n,
  input  logic        valid_rst_n,     // also asserted by the core reset
  input  logic        sel_valid,
  input  logic [63:0] sel_data,
  output logic        phy_wclk,
  output logic        phy_wvalid,
  output logic [63:0] phy_wdata
);

  // The core reset sends loopback off on its first TSV edge, so no beat may leave on that edge:
  // the PHY would write a pattern beat into the die.
  always_ff @(posedge clk_tsv) begin
    if (!valid_rst_n) begin
      phy_wvalid <= 1'b0;
    end else begin
      phy_wvalid <= sel_valid;
    end
  end

  always_ff @(posedge clk_tsv) begin
    if (!rst_n) begin
      phy_wdata <= '0;
    end else begin
      phy_wdata <= sel_data;
    end
  end

  tcal_clk_fwd u_clk_fwd (
    .clk_in  (clk_tsv),
    .clk_out (phy_wclk)
  );

endmodule
