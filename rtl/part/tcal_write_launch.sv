// Launch flops of one write group and its forwarded clock.
module tcal_write_launch (
  input  logic        clk_tsv,
  input  logic        rst_n,
  input  logic        sel_valid,
  input  logic [63:0] sel_data,
  output logic        phy_wclk,
  output logic        phy_wvalid,
  output logic [63:0] phy_wdata
);

  always_ff @(posedge clk_tsv) begin
    if (!rst_n) begin
      phy_wvalid <= 1'b0;
      phy_wdata <= '0;
    end else begin
      phy_wvalid <= sel_valid;
      phy_wdata <= sel_data;
    end
  end

  tcal_clk_fwd u_clk_fwd (
    .clk_in  (clk_tsv),
    .clk_out (phy_wclk)
  );

endmodule
