// Capture flops of one read group, clocked by its strobe.
module tcal_read_capture (
  input  logic        clk_strobe,
  input  logic [63:0] phy_rdata,
  input  logic [63:0] phy_redge,
  input  logic        phy_rvalid,
  input  logic [3:0]  phy_rseq,
  input  logic [2:0]  phy_rdie,
  output logic [63:0] cap_data,
  output logic [63:0] cap_edge,
  output logic        cap_valid,
  output logic [3:0]  cap_seq,
  output logic [2:0]  cap_die
);

  // No reset here: the capture column stays a plain row of flops, and the
  // write stage behind it qualifies the valid bit with the domain reset.
  always_ff @(posedge clk_strobe) begin
    cap_data <= phy_rdata;
    cap_edge <= phy_redge;
    cap_valid <= phy_rvalid;
    cap_seq <= phy_rseq;
    cap_die <= phy_rdie;
  end

endmodule
