// Write-pattern selector: traffic, pattern or level per group, then the invert mask.
module tcal_write_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_async,
  input  logic [5:0]   wsel,
  input  logic [127:0] invert,

  input  logic         stream_empty,
  input  logic [127:0] stream_data,
  output logic         stream_pop,

  input  logic         pattern_empty,
  input  logic [128:0] pattern_data,
  input  logic [4:0]   pattern_count,
  output logic         pattern_pop,
  output logic         underflow_event,
  output logic         discard_event,

  output logic [1:0]   sel_valid,
  output logic [127:0] sel_data,
  output logic         sel_frame
);

  localparam logic [1:0] SRC_STREAM = 2'd0;
  localparam logic [1:0] SRC_PATTERN = 2'd1;

  logic       sweep;
  logic       playing;
  logic       head_marked;
  logic       frame_start;
  logic       discard;
  logic       launch;
  logic [7:0] words_left;
  logic [1:0] source [2];
  logic       level [2];

  tcal_sync u_sweep_sync (
    .clk (clk),
    .d   (sweep_async),
    .q   (sweep)
  );

  // PATTERN PLAY-OUT
  // A frame starts on a marked word at the head once four words are seen,
  // and then takes one word a clock for 256 clocks. An unmarked word at the
  // head between frames is discarded, and a clock of the frame that finds
  // no word sends nothing.
  assign head_marked = !pattern_empty && pattern_data[128];
  assign frame_start = !playing && head_marked && (pattern_count >= 5'd4);
  assign discard = !playing && !pattern_empty && !pattern_data[128];
  assign launch = frame_start || (playing && !pattern_empty);
  assign pattern_pop = launch || discard;
  assign stream_pop = !sweep && !stream_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      words_left <= '0;
      underflow_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      underflow_event <= playing && pattern_empty;
      discard_event <= discard;
      if (frame_start) begin
        playing <= 1'b1;
        words_left <= 8'd255;
      end else if (playing) begin
        words_left <= words_left - 1'b1;
        if (words_left == 8'd1) begin
          playing <= 1'b0;
        end
      end
    end
  end

  // SOURCE PER GROUP
  assign source[0] = sweep ? SRC_PATTERN : wsel[1:0];
  assign source[1] = sweep ? SRC_PATTERN : wsel[3:2];
  assign level[0] = wsel[4];
  assign level[1] = wsel[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= '0;
      sel_frame <= 1'b0;
      sel_data <= '0;
    end else begin
      sel_frame <= frame_start;
      for (int g = 0; g < 2; g++) begin
        sel_valid[g] <= ((source[g] == SRC_STREAM) && stream_pop) ||
                        ((source[g] == SRC_PATTERN) && launch);
        if (source[g] == SRC_STREAM) begin
          if (stream_pop) begin
            sel_data[64*g +: 64] <= stream_data[64*g +: 64] ^ invert[64*g +: 64];
          end
        end else if (source[g] == SRC_PATTERN) begin
          if (launch) begin
            sel_data[64*g +: 64] <= pattern_data[64*g +: 64] ^ invert[64*g +: 64];
          end
        end else begin
          sel_data[64*g +: 64] <= {64{level[g]}} ^ invert[64*g +: 64];
        end
      end
    end
  end

endmodule
