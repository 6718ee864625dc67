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

  output logic [1:0]   sel_valid,
  output logic [127:0] sel_data,
  output logic         sel_frame
);

  localparam logic [1:0] SRC_STREAM = 2'd0;
  localparam logic [1:0] SRC_PATTERN = 2'd1;

  logic       sweep;
  logic       playing;
  logic       framed;
  logic [8:0] played;
  logic [1:0] source [2];
  logic       level [2];

  tcal_sync u_sweep_sync (
    .clk (clk),
    .d   (sweep_async),
    .q   (sweep)
  );

  // PATTERN PLAY-OUT
  // Play-out starts once four words are held and stops after the 256th word
  // of a step. Running dry before that is an underflow.
  assign pattern_pop = playing && !pattern_empty;
  assign stream_pop = !sweep && !stream_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      framed <= 1'b0;
      played <= '0;
      underflow_event <= 1'b0;
    end else begin
      underflow_event <= playing && pattern_empty && framed;
      if (!playing) begin
        playing <= (pattern_count >= 5'd4);
      end else if (pattern_empty) begin
        playing <= 1'b0;
        framed <= 1'b0;
      end else begin
        if (pattern_data[128]) begin
          played <= 9'd1;
          framed <= 1'b1;
        end else begin
          played <= played + 1'b1;
        end
        if (framed && !pattern_data[128] && (played == 9'd255)) begin
          playing <= 1'b0;
          framed <= 1'b0;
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
      sel_frame <= pattern_pop && pattern_data[128];
      for (int g = 0; g < 2; g++) begin
        sel_valid[g] <= ((source[g] == SRC_STREAM) && stream_pop) ||
                        ((source[g] == SRC_PATTERN) && pattern_pop);
        if (source[g] == SRC_STREAM) begin
          if (stream_pop) begin
            sel_data[64*g +: 64] <= stream_data[64*g +: 64] ^ invert[64*g +: 64];
          end
        end else if (source[g] == SRC_PATTERN) begin
          if (pattern_pop) begin
            sel_data[64*g +: 64] <= pattern_data[64*g +: 64] ^ invert[64*g +: 64];
          end
        end else begin
          sel_data[64*g +: 64] <= {64{level[g]}} ^ invert[64*g +: 64];
        end
      end
    end
  end

endmodule
