// Compare stage: each swept read beat against the next expected word.
module tcal_check_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [127:0] expected,
  input  logic [127:0] invert,
  output logic         expected_pop,
  output logic         err_valid,
  output logic [127:0] err,
  output logic [8:0]   beat_count
);

  // The invert mask was applied to the launched pattern, so it applies to
  // the expected word too.
  assign expected_pop = beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      err_valid <= beat_valid;
      if (frame) begin
        beat_count <= '0;
      end else if (beat_valid && !beat_count[8]) begin
        beat_count <= beat_count + 1'b1;
      end else if (beat_valid) begin
        beat_count <= 9'h1FF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      err <= beat_data ^ expected ^ invert;
    end
  end

endmodule
