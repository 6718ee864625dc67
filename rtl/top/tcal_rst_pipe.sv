// Register stages that carry a synchronized reset to one region of the top.
module tcal_rst_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
