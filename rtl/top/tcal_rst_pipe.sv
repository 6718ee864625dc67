// Register stages that carry a synchronized reset to one region of the top.
module tcal_rst_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  // Assertion passes through at once, so every region is in reset from the first edge.
  // Release follows rst_in_n by STAGES edges in every region alike.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
