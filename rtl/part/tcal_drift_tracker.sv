// Drift tracker of one read group: per-lane early/late votes and nudge requests.
module tcal_drift_tracker #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_async,
  input  logic [5:0]  threshold,
  input  logic [15:0] dwell,
  input  logic        cap_valid,
  input  logic [2:0]  cap_die,
  input  logic [63:0] cap_edge,
  output logic        nudge_request,
  output logic [7:0]  nudge_lane,
  output logic [7:0]  nudge_code,
  input  logic        nudge_ack
);

  logic              run;
  logic              ack_sync;
  logic [2:0]        die;
  logic [15:0]       dwell_count;
  logic              vote_valid;
  logic              beat_valid;
  logic [63:0]       vote_edge;
  logic [5:0]        threshold_seen;
  logic signed [6:0] high_mark;
  logic signed [6:0] low_mark;
  logic              clear_all;
  logic              dwell_done;

  logic signed [6:0] count [64];
  logic [63:0]       at_high;
  logic [63:0]       at_low;

  logic [7:0]        part_any;
  logic [2:0]        part_index [8];
  logic [7:0]        part_up;
  logic              pick_valid;
  logic [5:0]        pick_lane;
  logic              pick_up;

  logic              waiting;
  logic              nudge_done;
  logic              clear_sent;
  logic [5:0]        sent_lane;
  logic [3:0]        quiet;

  tcal_sync u_run_sync (
    .clk (clk),
    .d   (run_async),
    .q   (run)
  );

  tcal_sync u_ack_sync (
    .clk (clk),
    .d   (nudge_ack),
    .q   (ack_sync)
  );

  // VOTE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      vote_valid <= cap_valid && run && (cap_die == die);
      beat_valid <= cap_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      vote_edge <= cap_edge;
    end
  end

  // A threshold of 0 behaves as 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_seen <= 6'd16;
      high_mark <= 7'sd15;
      low_mark <= -7'sd15;
    end else begin
      threshold_seen <= threshold;
      high_mark <= (threshold == 6'd0) ? 7'sd0 : $signed({1'b0, threshold - 6'd1});
      low_mark <= (threshold == 6'd0) ? 7'sd0 : -$signed({1'b0, threshold - 6'd1});
    end
  end

  // DIE ROTATION
  assign dwell_done = beat_valid && (dwell_count + 1'b1 == dwell);
  assign clear_all = !run || dwell_done || (threshold_seen != threshold);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      die <= '0;
      dwell_count <= '0;
    end else if (dwell_done) begin
      die <= die + 1'b1;
      dwell_count <= '0;
    end else if (beat_valid) begin
      dwell_count <= dwell_count + 1'b1;
    end
  end

  // VOTE COUNTS
  // A count that reaches its mark holds there until its nudge is taken.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n || clear_all || (clear_sent && (sent_lane == 6'(i)))) begin
        count[i] <= '0;
        at_high[i] <= 1'b0;
        at_low[i] <= 1'b0;
      end else if (vote_valid && !at_high[i] && !at_low[i]) begin
        if (vote_edge[i]) begin
          count[i] <= count[i] + 7'sd1;
          at_high[i] <= (count[i] == high_mark);
        end else begin
          count[i] <= count[i] - 7'sd1;
          at_low[i] <= (count[i] == low_mark);
        end
      end
    end
  end

  // LOWEST LANE, IN TWO STAGES
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      part_any[p] <= |(at_high[8*p +: 8] | at_low[8*p +: 8]);
      part_index[p] <= '0;
      part_up[p] <= 1'b0;
      for (int i = 7; i >= 0; i--) begin
        if (at_high[8*p+i] || at_low[8*p+i]) begin
          part_index[p] <= 3'(i);
          part_up[p] <= at_high[8*p+i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |part_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_lane <= '0;
    pick_up <= 1'b0;
    for (int p = 7; p >= 0; p--) begin
      if (part_any[p]) begin
        pick_lane <= {3'(p), part_index[p]};
        pick_up <= part_up[p];
      end
    end
  end

  // NUDGE HANDSHAKE
  // The request is a level that the arbiter answers with a level. A die
  // switch withdraws a waiting request, and the arbiter may still take it
  // on its way out, so no new request is raised for 8 clocks, which covers
  // an acknowledge still in the synchronizers. The same wait also covers
  // the two encoder stages, which still show a count just cleared.
  assign nudge_done = waiting && ack_sync;
  assign clear_sent = nudge_done && (nudge_code[7:5] == die);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      nudge_request <= 1'b0;
      quiet <= 4'd8;
      sent_lane <= '0;
      nudge_lane <= '0;
      nudge_code <= '0;
    end else begin
      if (nudge_done || clear_all) begin
        quiet <= 4'd8;
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
      if (nudge_done || (waiting && dwell_done)) begin
        waiting <= 1'b0;
        nudge_request <= 1'b0;
      end else if (!waiting && !ack_sync && pick_valid && (quiet == '0) && run) begin
        waiting <= 1'b1;
        nudge_request <= 1'b1;
        sent_lane <= pick_lane;
        nudge_lane <= {1'b0, 1'(GROUP), pick_lane};
        nudge_code <= {die, 4'd0, pick_up};
      end
    end
  end

endmodule
