// Compare stage: each read beat of a step's window against the next expected word.
module tcal_check_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame,
  input  logic         step_end,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [127:0] expected,
  input  logic [127:0] invert,
  output logic         expected_pop,
  output logic         err_valid,
  output logic [127:0] err,
  output logic         window_done,
  output logic         late_beat
);

  logic       window_open;
  logic [7:0] beat_count;

  assign expected_pop = beat_valid && window_open;

  // WINDOW
  // The window opens at the frame and closes at its 256th pop, or early at
  // the step end, which leaves window_done low and the step invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_done <= 1'b0;
      beat_count <= '0;
      err_valid <= 1'b0;
      late_beat <= 1'b0;
    end else begin
      err_valid <= expected_pop;
      late_beat <= beat_valid && !window_open;
      if (frame) begin
        window_open <= 1'b1;
        window_done <= 1'b0;
        beat_count <= '0;
      end else begin
        if (expected_pop) begin
          beat_count <= beat_count + 1'b1;
        end
        if (expected_pop && (beat_count == 8'd255)) begin
          window_open <= 1'b0;
          window_done <= 1'b1;
        end else if (step_end) begin
          window_open <= 1'b0;
        end
      end
    end
  end

  // ERRORS
  // The invert mask was applied to the launched pattern, so it applies to
  // the received word too.
  always_ff @(posedge clk) begin
    if (expected_pop) begin
      err <= beat_data ^ expected ^ invert;
    end
  end

endmodule
