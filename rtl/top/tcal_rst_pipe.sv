// Register stages that carry the core reset's release to one region of the top.
module tcal_rst_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,   // port reset, clears every stage at once
  input  logic release_n,     // synchronized reset, shifted in behind the port reset
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  // The port reset's release meets only zeros, because release_n is still low for two edges, so its
  // timing is free. The release itself travels as data, one hop a stage, and reaches every region on
  // the same edge.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], release_n};
    end
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
