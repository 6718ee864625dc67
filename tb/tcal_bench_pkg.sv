package tcal_bench_pkg;

  import tcal_ref_pkg::*;

  // RUN STATE
  int errors = 0;
  string first_error = "";
  longint rng_state = 64'h9E37_79B9_7F4A_7C15;
  int seed = 1;
  string test_name = "workload";
  int core_ps = 666;
  int tsv_ps = 999;
  int slices = 4;
  bit sweeping = 1'b0;
  bit trace = 1'b0;
  bit started = 1'b0;
  bit core_reset_active = 1'b0;
  bit phy_reset_active[8] = '{8{1'b0}};
  realtime optional_until[8] = '{8{0.0}};

  // Set before the reset is driven, so that a clock edge in the same instant is never counted.
  realtime core_reset_time = 0.0;
  realtime phy_reset_time[8] = '{8{0.0}};

  // Ports are judged during a reset only once the design has left its power-on reset,
  // because from a random start the regional reset flops need a few edges to clear.
  bit core_was_out = 1'b0;
  bit phy_was_out[8] = '{8{1'b0}};

  function automatic void fail(string what);
    errors++;
    if (errors == 1) begin
      first_error = what;
    end
    if (errors <= 40) begin
      $display("%t: check failed: %s", $realtime, what);
    end
  endfunction

  function automatic void seed_random(int value);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  // xorshift64*, so that runs repeat in every simulator
  function automatic int unsigned rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'(64'(rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic int unsigned hash(int a, int b, int c, int d);
    int unsigned x;
    x = 32'(seed) * 32'h9E37_79B1 ^ 32'(a) * 32'h85EB_CA6B ^ 32'(b) * 32'hC2B2_AE35 ^ 32'(c) * 32'h27D4_EB2F ^ 32'(d) * 32'h1656_67B1;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // WRITE STREAM REFERENCE
  // Accepted beats must leave in order on each group, each exactly once.
  class write_ref;
    logic [63:0] owed[2][$];
    logic [63:0] spare[2][$];
    int launched[2];

    function void accept(logic [127:0] data, logic [127:0] winv, bit send0, bit send1);
      logic [127:0] wire_data;
      wire_data = data ^ winv;
      if (send0) begin
        owed[0].push_back(wire_data[63:0]);
      end
      if (send1) begin
        owed[1].push_back(wire_data[127:64]);
      end
    endfunction

    // A beat taken while a reset is asserted may be lost with it.
    function void accept_optional(logic [127:0] data, logic [127:0] winv, bit send0, bit send1);
      logic [127:0] wire_data;
      wire_data = data ^ winv;
      for (int g = 0; g < 2; g++) begin
        if (g == 0 ? send0 : send1) begin
          if (owed[g].size() == 0) begin
            spare[g].push_back(wire_data[64 * g +: 64]);
          end else begin
            owed[g].push_back(wire_data[64 * g +: 64]);
          end
        end
      end
    endfunction

    function void make_optional();
      for (int g = 0; g < 2; g++) begin
        for (int i = 0; i < owed[g].size(); i++) begin
          spare[g].push_back(owed[g][i]);
        end
        owed[g].delete();
      end
    endfunction

    function int pending();
      return owed[0].size() + owed[1].size();
    endfunction

    function string launch(int group, logic [63:0] data);
      int found;
      launched[group]++;
      if (owed[group].size() > 0 && owed[group][0] == data) begin
        void'(owed[group].pop_front());
        spare[group].delete();
        return "";
      end
      found = -1;
      for (int i = 0; i < spare[group].size(); i++) begin
        if (spare[group][i] == data) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i <= found; i++) begin
          void'(spare[group].pop_front());
        end
        return "";
      end
      if (owed[group].size() == 0) begin
        return $sformatf("group %0d launched %016h with no beat owed", group, data);
      end
      // after a miss, line up on the launched beat so that one fault is reported once
      for (int i = 0; i < owed[group].size(); i++) begin
        if (owed[group][i] == data) begin
          found = i;
          break;
        end
      end
      if (found > 0) begin
        string msg;
        msg = $sformatf("group %0d launched %016h, expected %016h: %0d beats lost", group, data, owed[group][0], found);
        for (int i = 0; i <= found; i++) begin
          void'(owed[group].pop_front());
        end
        return msg;
      end
      return $sformatf("group %0d launched %016h, expected %016h", group, data, owed[group][0]);
    endfunction
  endclass

  // READ STREAM ACROSS A PHY RESET
  // A PHY reset keeps the beats that the join has taken and clears the read FIFOs behind them. The
  // bench sees neither, so a beat counts as joined once both halves have been on the strobes for
  // join_ns and it has been among the four oldest owed beats, which the two two-entry stages hold,
  // for settle_ns. The other beats inside the partition may be lost, but only from some beat on,
  // because the read path keeps its order.
  typedef enum {HELD_JOINED, HELD_ORDERED, HELD_LOOSE} held_kind_t;

  typedef struct {
    logic [127:0] word;
    longint       serial;
    bit           owed;
    realtime      half_time[2];
    realtime      front_time;
  } sent_beat_t;

  typedef struct {
    logic [127:0] word;
    held_kind_t   kind;
  } held_beat_t;

  class read_watch extends read_ref;
    sent_beat_t sent[$];          // echoed and not yet delivered, oldest first
    held_beat_t held[$];          // inside the partition at the last PHY reset, oldest first
    longint pushed = 0;
    longint driven[2] = '{0, 0};
    int stage_places = 4;
    int joined_at_reset = 0;
    realtime join_ns;
    realtime settle_ns;

    // Capture and the FIFO write take two strobe periods, the pointer synchronizer hides up to three
    // beats at one a nanosecond, and the join takes two core periods. A place freed at the port
    // takes a few core periods to reach the join, and six are allowed.
    function new();
      super.new();
      join_ns = (5 * tsv_ps + 2 * core_ps) / 1000.0;
      settle_ns = 6 * core_ps / 1000.0;
    endfunction

    function void note(logic [127:0] beat, bit owed);
      sent_beat_t entry;
      entry.word = beat;
      entry.serial = pushed;
      entry.owed = owed;
      entry.half_time[0] = -1.0;
      entry.half_time[1] = -1.0;
      entry.front_time = -1.0;
      sent.push_back(entry);
      pushed++;
      mark_front();
    endfunction

    function void mark_front();
      for (int i = 0; i < sent.size() && i < stage_places; i++) begin
        if (sent[i].front_time < 0.0) begin
          sent[i].front_time = $realtime;
        end
      end
    endfunction

    function void push(logic [127:0] beat);
      super.push(beat);
      note(beat, 1'b1);
    endfunction

    function void push_optional(logic [127:0] beat);
      super.push_optional(beat);
      note(beat, 1'b0);
    endfunction

    // The next traffic half of strobe g has left the PHY.
    function void strobe_sent(int g);
      longint index;
      sent_beat_t entry;
      if (sent.size() > 0) begin
        index = driven[g] - sent[0].serial;
        if (index >= 0 && index < sent.size()) begin
          entry = sent[index];
          entry.half_time[g] = $realtime;
          sent[index] = entry;
        end
      end
      driven[g]++;
    endfunction

    function bit on_strobes(int i);
      return sent[i].half_time[0] >= 0.0 && sent[i].half_time[1] >= 0.0;
    endfunction

    function bit surely_joined(int i, realtime now);
      realtime last_half;
      if (!on_strobes(i) || sent[i].front_time < 0.0) begin
        return 1'b0;
      end
      last_half = sent[i].half_time[0] > sent[i].half_time[1] ? sent[i].half_time[0] : sent[i].half_time[1];
      return last_half + join_ns <= now && sent[i].front_time + settle_ns <= now;
    endfunction

    // Oldest beats that are surely past the join now.
    function int joined(realtime now);
      int count;
      count = 0;
      while (count < sent.size() && surely_joined(count, now)) begin
        count++;
      end
      return count;
    endfunction

    // At the assertion of phy_rst_n. The PHY drops what it has not sent, so only beats already on
    // both strobes are inside the partition. With lossy set (a core reset, or drops allowed) none
    // is required.
    function void phy_reset(bit lossy);
      realtime now;
      now = $realtime;
      held.delete();
      joined_at_reset = 0;
      for (int i = 0; i < sent.size() && on_strobes(i); i++) begin
        held_beat_t beat;
        beat.word = sent[i].word;
        if (!lossy && sent[i].owed && surely_joined(i, now)) begin
          beat.kind = HELD_JOINED;
          joined_at_reset++;
        end else if (!lossy && sent[i].owed) begin
          beat.kind = HELD_ORDERED;
          sent[i].owed = 1'b0;
        end else begin
          beat.kind = HELD_LOOSE;
        end
        held.push_back(beat);
      end
      while (sent.size() > held.size()) begin
        void'(sent.pop_back());
      end
      driven[0] = pushed;
      driven[1] = pushed;
      super.make_optional();
    endfunction

    function void make_optional();
      super.make_optional();
      held.delete();
      foreach (sent[i]) begin
        sent[i].owed = 1'b0;
      end
    endfunction

    function int held_left();
      int count;
      count = 0;
      foreach (held[i]) begin
        if (held[i].kind == HELD_JOINED) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pending();
      return super.pending() + held_left();
    endfunction

    function string deliver(logic [127:0] word, bit allow_loss);
      string msg;
      string base;
      int found;
      msg = "";
      found = -1;
      foreach (held[i]) begin
        if (held[i].word == word) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i < found && msg == ""; i++) begin
          if (held[i].kind != HELD_LOOSE) begin
            msg = $sformatf("GAP at the PHY reset: word %032h delivered, %032h before it lost", word, held[i].word);
          end
        end
        for (int i = 0; i <= found; i++) begin
          void'(held.pop_front());
        end
      end else begin
        foreach (held[i]) begin
          if (held[i].kind == HELD_JOINED) begin
            msg = $sformatf("word %032h delivered while %032h, joined before the PHY reset, is owed", word, held[i].word);
            break;
          end
        end
        held.delete();
      end

      found = -1;
      foreach (sent[i]) begin
        if (sent[i].word == word) begin
          found = i;
          break;
        end
      end
      for (int i = 0; i <= found; i++) begin
        void'(sent.pop_front());
      end
      mark_front();

      base = super.deliver(word, allow_loss);
      return msg != "" ? msg : base;
    endfunction
  endclass

  // CONTROLLER SETTINGS
  class ctl_cfg;
    bit wr_enable = 1'b0;
    int gap_pct = 30;
    int repeat_pct = 0;
    int stall_mode = 0;    // 0 never, 1 within the stated limit, 2 long
    bit allow_loss = 1'b0;
    bit hold_ready = 1'b0;
    longint serial = 0;
    int longest_stall = 0;
    longint accepted = 0;
    longint delivered = 0;
  endclass

  ctl_cfg ctl[8];
  write_ref wref[8];
  read_watch rref[8];
  part_regs_ref preg[8];
  top_regs_ref treg;
  pattern_ref pat;
  eye_store_ref eye;
  bit eye_stale[16][256];

  typedef struct {
    logic [63:0] data;
    logic [63:0] edges;
    logic [3:0]  seq;
    logic [2:0]  die;
    bit          toggle;
    bit          loop;
    realtime     due;
  } read_beat_t;

  typedef struct {
    phy_cmd_t cmd;
    longint   cycle;
  } cmd_entry_t;

  // PHY MODEL STATE
  class phy_state;
    int part;

    // code tables and hidden eyes, [die][0 write, 1 read][lane]
    logic [7:0] table_code[8][2][128];
    logic [7:0] table_init[8][2][128];
    logic [7:0] table_before[8][2][128];
    logic [7:0] table_after[8][2][128];
    logic [7:0] table_expect[8][2][128];
    logic [7:0] table_saved[8][2][128];
    logic [7:0] eye_low[8][2][128];
    logic [7:0] eye_high[8][2][128];
    logic [7:0] eye2_low[8][2][128];
    logic [7:0] eye2_high[8][2][128];
    bit eye_none[8][2][128];
    bit eye2_on[8][2][128];
    int margin_width = 6;
    int margin_err = 2;
    bit perfect = 1'b0;              // every lane returns what it was sent, whatever its codes

    // drift targets of the read lanes, and the edge votes they give
    logic [7:0] target[8][128];
    logic [127:0] late[8];
    logic [127:0] tie[8];
    bit toggle[8];
    int tie_beats[8];
    int tie_run = 1;                 // beats a lane on its target votes one way before it turns

    // command state
    int sel_die = 0;
    bit loop_on = 1'b0;
    bit loop_read = 1'b0;
    logic [7:0] sweep_code[2];
    longint cycle = 0;
    cmd_entry_t log[$];
    phy_cmd_t expected[$];
    phy_cmd_t maybe[$];
    longint grace_until = 0;
    bit need_loop_off = 1'b0;
    int loop_offs = 0;
    int nudges[2];
    int nudge_errors = 0;
    bit expect_sweep = 1'b0;
    bit in_sweep = 1'b0;
    int sweep_start = 0;
    bit sweep_ended = 1'b0;

    // loopback and traffic echo
    int loop_latency[8];
    int echo_latency = 20;
    int echo_dies[$];
    int echo_burst = 8;
    int echo_index = 0;
    int echo_left = 0;
    read_beat_t outq[2][$];
    logic [3:0] seq[2];
    int frame_left[2];
    int frame_beat[2];
    step_result steps[$];
    step_result current;
    int drop_step = -1;
    int drop_beat = 0;
    int flip_err[128];               // the PHY's own errors in the current step
    realtime stream_words[logic [127:0]];   // reads with no write behind them, by due time
    int pattern_errors = 0;

    // write lanes
    logic [63:0] last_wdata[2];
    longint quiet_until = 0;
    bit in_reset = 1'b0;

    function new(int part_in);
      part = part_in;
      for (int d = 0; d < 8; d++) begin
        loop_latency[d] = 8 - (3 * d) % 4;
        for (int dir = 0; dir < 2; dir++) begin
          for (int i = 0; i < 128; i++) begin
            make_eye(d, dir, i);
          end
        end
        for (int i = 0; i < 128; i++) begin
          target[d][i] = table_init[d][1][i];
        end
      end
      for (int e = 0; e < 8; e++) begin
        echo_dies.push_back(e);
      end
      power_up();
    endfunction

    // Eye of one lane: a main run, sometimes a second run past a gap, a few lanes with none.
    function void make_eye(int d, int dir, int i);
      int unsigned h;
      int width;
      int low;
      int gap;
      int width2;
      h = hash(part, d, dir, i);
      eye_none[d][dir][i] = (h % 97) == 5;
      width = 40 + int'((h >> 8) % 90);
      low = 10 + int'((h >> 16) % 32'(236 - width - 10));
      eye_low[d][dir][i] = 8'(low);
      eye_high[d][dir][i] = 8'(low + width);
      gap = 18 + int'((h >> 4) % 14);
      width2 = int'((h >> 12) % 5) == 0 ? width : 16 + int'((h >> 20) % 40);
      eye2_on[d][dir][i] = ((h >> 24) % 6) == 1 && low + width + gap + 16 <= 255;
      if (eye2_on[d][dir][i]) begin
        eye2_low[d][dir][i] = 8'(low + width + gap);
        eye2_high[d][dir][i] = 8'(low + width + gap + width2 > 255 ? 255 : low + width + gap + width2);
      end else begin
        eye2_low[d][dir][i] = 8'd255;
        eye2_high[d][dir][i] = 8'd0;
      end
      table_init[d][dir][i] = 8'(low + width / 2 - width / 4 + int'((h >> 3) % 32'(width / 2 + 1)));
    endfunction

    // Whole-table copies go element by element, since array assignments unroll.
    function void copy_table(int what);
      for (int d = 0; d < 8; d++) begin
        for (int dir = 0; dir < 2; dir++) begin
          for (int i = 0; i < 128; i++) begin
            case (what)
              0: table_code[d][dir][i] = table_init[d][dir][i];
              1: table_before[d][dir][i] = table_code[d][dir][i];
              2: table_after[d][dir][i] = table_code[d][dir][i];
              3: table_expect[d][dir][i] = table_before[d][dir][i];
              default: table_saved[d][dir][i] = table_code[d][dir][i];
            endcase
          end
        end
      end
    endfunction

    function void power_up();
      copy_table(0);
      sel_die = 0;
      loop_on = 1'b0;
      loop_read = 1'b0;
      sweep_code[0] = '0;
      sweep_code[1] = '0;
      seq[0] = '0;
      seq[1] = '0;
      frame_left[0] = 0;
      frame_left[1] = 0;
      outq[0].delete();
      outq[1].delete();
      last_wdata[0] = '0;
      last_wdata[1] = '0;
      echo_index = 0;
      echo_left = echo_burst;
      for (int d = 0; d < 8; d++) begin
        refresh_votes(d);
      end
    endfunction

    // PHY reset: loopback off, no frame, nothing in flight returns, and the power-up codes back.
    function void reset_assert();
      in_reset = 1'b1;
      need_loop_off = 1'b1;
      power_up();
      expected.delete();
      if (in_sweep || expect_sweep) begin
        in_sweep = 1'b0;
        expect_sweep = 1'b0;
      end
    endfunction

    function void reset_release();
      in_reset = 1'b0;
    endfunction

    function int eye_err(int d, int dir, int i, int code);
      int distance;
      if (eye_none[d][dir][i]) begin
        return 256;
      end
      if (code >= eye_low[d][dir][i] && code <= eye_high[d][dir][i]) begin
        return 0;
      end
      if (eye2_on[d][dir][i] && code >= eye2_low[d][dir][i] && code <= eye2_high[d][dir][i]) begin
        return 0;
      end
      distance = code < eye_low[d][dir][i] ? int'(eye_low[d][dir][i]) - code : code - int'(eye_high[d][dir][i]);
      if (eye2_on[d][dir][i]) begin
        int distance2;
        distance2 = code < eye2_low[d][dir][i] ? int'(eye2_low[d][dir][i]) - code : code - int'(eye2_high[d][dir][i]);
        if (distance2 < distance) begin
          distance = distance2;
        end
      end
      return distance <= margin_width ? margin_err : 256;
    endfunction

    // Errors of lane i in a looped beat, with the codes in force now.
    function int lane_err(int d, int i);
      int write_err;
      int read_err;
      if (perfect) begin
        return 0;
      end
      write_err = eye_err(d, 0, i, loop_on && !loop_read ? int'(sweep_code[0]) : int'(table_code[d][0][i]));
      read_err = eye_err(d, 1, i, loop_on && loop_read ? int'(sweep_code[1]) : int'(table_code[d][1][i]));
      return write_err > read_err ? write_err : read_err;
    endfunction

    // Inside the span of the lane's passing codes; a sweep step wider than a gap joins two runs.
    function bit inside_eye(int d, int dir, int i, int code);
      int high;
      high = eye2_on[d][dir][i] ? int'(eye2_high[d][dir][i]) : int'(eye_high[d][dir][i]);
      return code >= int'(eye_low[d][dir][i]) - margin_width && code <= high + margin_width;
    endfunction

    function void refresh_votes(int d);
      for (int i = 0; i < 128; i++) begin
        late[d][i] = table_code[d][1][i] < target[d][i];
        tie[d][i] = table_code[d][1][i] == target[d][i];
      end
    endfunction

    // COMMANDS
    function void command(phy_cmd_t cmd);
      string text;
      text = phy_cmd_text(cmd);
      log.push_back('{cmd, cycle});
      if (trace) begin
        $display("%t: phy%0d cycle %0d: %s", $realtime, part, cycle, text);
      end
      if (need_loop_off) begin
        if (cmd.op == CMD_LOOP && cmd.code == 8'd0 && cmd.lane == 8'd0) begin
          need_loop_off = 1'b0;
        end else if (cycle >= grace_until) begin
          fail($sformatf("phy%0d: first command after reset is %s, not LOOP off", part, text));
          need_loop_off = 1'b0;
        end
      end
      case (cmd.op)
        CMD_SET_ALL_W, CMD_SET_ALL_R: begin
          int dir;
          dir = cmd.op == CMD_SET_ALL_W ? 0 : 1;
          if (cmd.lane != 8'd0) begin
            fail($sformatf("phy%0d: %s with a lane", part, text));
          end
          if (loop_on) begin
            sweep_code[dir] = cmd.code;
          end else begin
            for (int i = 0; i < 128; i++) begin
              table_code[sel_die][dir][i] = cmd.code;
            end
            refresh_votes(sel_die);
          end
        end
        CMD_SET_LANE: begin
          int dir;
          dir = cmd.lane[7] ? 0 : 1;
          table_code[sel_die][dir][cmd.lane[6:0]] = cmd.code;
          refresh_votes(sel_die);
        end
        CMD_NUDGE: nudge(cmd);
        CMD_DIE: begin
          if (cmd.lane != 8'd0 || cmd.code[7:3] != 5'd0) begin
            fail($sformatf("phy%0d: malformed %s", part, text));
          end
          sel_die = cmd.code[2:0];
        end
        CMD_LOOP: begin
          if (cmd.lane != 8'd0 || cmd.code[7:2] != 6'd0) begin
            fail($sformatf("phy%0d: malformed %s", part, text));
          end
          loop_on = cmd.code[0];
          loop_read = cmd.code[1];
          if (!loop_on) begin
            loop_offs++;
            frame_left[0] = 0;
            frame_left[1] = 0;
          end
        end
        CMD_FRAME: begin
          if (cmd.lane != 8'd0 || cmd.code != 8'd0) begin
            fail($sformatf("phy%0d: malformed %s", part, text));
          end
          if (!loop_on) begin
            fail($sformatf("phy%0d: FRAME outside loopback", part));
          end
          frame_start();
        end
        default: fail($sformatf("phy%0d: command op 7", part));
      endcase
      expectation(cmd, text);
    endfunction

    // What the bench allows on phy_cmd_* in traffic and in a sweep.
    function void expectation(phy_cmd_t cmd, string text);
      if (cycle < grace_until) begin
        return;
      end
      if (in_sweep) begin
        if (cmd.op == CMD_NUDGE) begin
          fail($sformatf("phy%0d: NUDGE during a sweep", part));
        end
        if (cmd.op == CMD_LOOP && cmd.code == 8'd0) begin
          in_sweep = 1'b0;
          sweep_ended = 1'b1;
          copy_table(2);
        end
        return;
      end
      if (expected.size() > 0 && expected[0] == cmd) begin
        void'(expected.pop_front());
        return;
      end
      foreach (maybe[i]) begin
        if (maybe[i] == cmd) begin
          maybe.delete(i);
          return;
        end
      end
      if (cmd.op == CMD_NUDGE || (cmd.op == CMD_LOOP && cmd.code == 8'd0)) begin
        return;
      end
      if (expect_sweep && cmd.op == CMD_DIE) begin
        expect_sweep = 1'b0;
        in_sweep = 1'b1;
        sweep_ended = 1'b0;
        sweep_start = log.size() - 1;
        copy_table(1);
        if (wref[part].pending() != 0) begin
          fail($sformatf("phy%0d: %0d accepted write halves not launched old_code the first sweep command", part,
                         wref[part].pending()));
        end
        if (rref[part].pending() != 0) begin
          fail($sformatf("phy%0d: %0d returned read beats not delivered old_code the first sweep command", part,
                         rref[part].pending()));
        end
        return;
      end
      fail($sformatf("phy%0d: unexpected %s in traffic", part, text));
    endfunction

    function void nudge(phy_cmd_t cmd);
      int d;
      int i;
      int old_code;
      int after;
      d = cmd.code[7:5];
      i = cmd.lane[6:0];
      if (cmd.lane[7] || cmd.code[4:1] != 4'd0) begin
        fail($sformatf("phy%0d: malformed NUDGE lane %0d code %0d", part, cmd.lane, cmd.code));
      end
      old_code = table_code[d][1][i];
      after = cmd.code[0] ? old_code + 1 : old_code - 1;
      if (after > 255) begin
        after = 255;
      end
      if (after < 0) begin
        after = 0;
      end
      table_code[d][1][i] = 8'(after);
      refresh_votes(d);
      nudges[i / 64]++;
      if (absolute(after - int'(target[d][i])) > absolute(old_code - int'(target[d][i])) && absolute(after - int'(target[d][i])) > 1) begin
        nudge_errors++;
        fail($sformatf("phy%0d: NUDGE %s of die %0d lane %0d moves code %0d away from %0d", part, cmd.code[0] ? "up" : "down",
                       d, i, old_code, target[d][i]));
      end
    endfunction

    function void frame_start();
      current = new();
      current.code = sweep_code[loop_read];
      current.die = sel_die;
      current.read_eye = loop_read;
      current.valid = 1'b1;
      current.frame_cycle = cycle;
      for (int i = 0; i < 128; i++) begin
        flip_err[i] = lane_err(sel_die, i);
        current.err[i] = flip_err[i];
      end
      checked_errors();
      steps.push_back(current);
      frame_left[0] = BEATS;
      frame_left[1] = BEATS;
      frame_beat[0] = 0;
      frame_beat[1] = 0;
    endfunction

    function bit flip(int lane, int beat);
      int k;
      k = flip_err[lane];
      if (k >= 256) begin
        return 1'b1;
      end
      return k > 0 && int'((beat * 53 + lane * 97 + current.code * 31) & 255) < k;
    endfunction

    function logic [63:0] flips(int group, int beat);
      logic [63:0] mask;
      for (int n = 0; n < 64; n++) begin
        mask[n] = flip(64 * group + n, beat);
      end
      return mask;
    endfunction

    // Where pat_e differs from pat_w, the checker counts a lane's beats in which its flip and
    // the difference disagree.
    function void checked_errors();
      logic [127:0] diff[BEATS];
      bit differs;
      differs = 1'b0;
      for (int w = 0; w < BEATS; w++) begin
        diff[w] = pat.sram[0][w] ^ pat.sram[1][w];
        if (diff[w] != '0) begin
          differs = 1'b1;
        end
      end
      if (!differs) begin
        return;
      end
      for (int i = 0; i < 128; i++) begin
        int count;
        count = 0;
        for (int w = 0; w < BEATS; w++) begin
          if (flip(i, w) != diff[w][i]) begin
            count++;
          end
        end
        current.err[i] = count;
      end
    endfunction

    function logic [2:0] next_echo_die();
      // a random die a burst, since a fixed cycle can keep a die out of every tracker window
      if (echo_left <= 0) begin
        echo_index = rand_range(0, echo_dies.size() - 1);
        echo_left = echo_burst;
      end
      echo_left--;
      return 3'(echo_dies[echo_index]);
    endfunction

    // One TSV clock: the command sampled on this edge, then the beats captured on it.
    function void tick(bit rst_low, bit cmd_valid, phy_cmd_t cmd, bit valid[2], logic [63:0] data[2], bit clocked[2],
                       realtime now);
      cycle++;
      if (rst_low || in_reset) begin
        last_wdata[0] = '0;
        last_wdata[1] = '0;
        return;
      end
      if (cmd_valid) begin
        command(cmd);
      end
      for (int g = 0; g < 2; g++) begin
        if (!clocked[g]) begin
          fail($sformatf("phy%0d: no rising edge on phy_wclk%0d with the TSV clock", part, g));
        end
      end
      if (loop_on || frame_left[0] > 0 || frame_left[1] > 0) begin
        for (int g = 0; g < 2; g++) begin
          if (valid[g]) begin
            loop_beat(g, data[g], now);
          end
        end
      end else begin
        traffic(valid, data, now);
      end
      if (cycle >= quiet_until) begin
        for (int g = 0; g < 2; g++) begin
          if (!loop_on && !sweeping_part() && preg[part].source(g) == 0 && !valid[g] && data[g] != last_wdata[g]) begin
            fail($sformatf("phy%0d: write lanes of group %0d changed with phy_wvalid%0d at 0", part, g, g));
          end
          if (!loop_on && !sweeping_part() && preg[part].source(g) == 2) begin
            logic [63:0] level;
            level = {64{preg[part].level(g)}} ^ preg[part].winv_lanes()[64 * g +: 64];
            if (valid[g] || data[g] != level) begin
              fail($sformatf("phy%0d: group %0d at a fixed level shows valid %0b data %016h, expected %016h", part, g,
                             valid[g], data[g], level));
            end
          end
          if (!loop_on && !sweeping_part() && preg[part].source(g) == 1 && valid[g]) begin
            fail($sformatf("phy%0d: group %0d set to the pattern stream sends a beat in traffic", part, g));
          end
        end
      end
      if (trace && (data[0] != last_wdata[0] || data[1] != last_wdata[1]) && !valid[0] && !valid[1]) begin
        $display("%t: phy%0d cycle %0d: idle lanes change to %016h %016h", $realtime, part, cycle, data[1], data[0]);
      end
      last_wdata[0] = data[0];
      last_wdata[1] = data[1];
    endfunction

    function bit sweeping_part();
      return in_sweep || expect_sweep;
    endfunction

    function void loop_beat(int g, logic [63:0] data, realtime now);
      int b;
      logic [63:0] want;
      read_beat_t beat;
      if (frame_left[g] == 0) begin
        fail($sformatf("phy%0d: write beat on group %0d in loopback outside a frame", part, g));
        return;
      end
      b = frame_beat[g];
      want = pat.sram[0][b][64 * g +: 64] ^ preg[part].winv_lanes()[64 * g +: 64];
      if (pat.known[0][b] && data != want) begin
        pattern_errors++;
        if (pattern_errors <= 4) begin
          fail($sformatf("phy%0d: pattern beat %0d on group %0d is %016h, expected %016h", part, b, g, data, want));
        end
      end
      frame_beat[g]++;
      frame_left[g]--;
      if (drop_step == steps.size() - 1 && drop_beat == b && g == 0) begin
        current.valid = 1'b0;
        seq[g]++;
        return;
      end
      beat.data = data ^ flips(g, b);
      beat.edges = '0;
      beat.toggle = toggle[sel_die];
      beat.loop = 1'b1;
      beat.seq = seq[g];
      beat.die = 3'(sel_die);
      beat.due = now + (loop_latency[sel_die] - 1.75) * tsv_ps / 1000.0 + 0.001;
      seq[g]++;
      outq[g].push_back(beat);
    endfunction

    function void traffic(bit valid[2], logic [63:0] data[2], realtime now);
      logic [127:0] word;
      logic [2:0] die;
      read_beat_t beat;
      for (int g = 0; g < 2; g++) begin
        if (valid[g]) begin
          string msg;
          msg = wref[part].launch(g, data[g]);
          if (msg != "") begin
            fail($sformatf("phy%0d: %s", part, msg));
          end
        end
      end
      if (!valid[0] && !valid[1]) begin
        return;
      end
      die = next_echo_die();
      word[63:0] = valid[0] ? data[0] : {rand32(), rand32()};
      word[127:64] = valid[1] ? data[1] : {rand32(), rand32()};
      for (int g = 0; g < 2; g++) begin
        beat.data = word[64 * g +: 64];
        beat.edges = '0;
        beat.toggle = toggle[die];
        beat.loop = 1'b0;
        beat.seq = seq[g];
        beat.die = die;
        beat.due = now + (echo_latency - 1.75) * tsv_ps / 1000.0 + 0.001;
        seq[g]++;
        outq[g].push_back(beat);
      end
      tie_beats[die]++;
      if (tie_beats[die] >= tie_run) begin
        toggle[die] = !toggle[die];
        tie_beats[die] = 0;
      end
      if (beat.due < optional_until[part]) begin
        rref[part].push_optional(word);
      end else begin
        rref[part].push(word);
      end
    endfunction

    // A read with no write behind it, due now on both strobes. The PHY returns none in its own reset.
    function void stream_beat(realtime now);
      split_beat(now, now);
    endfunction

    // A read with no write behind it, its group 0 half due now and its group 1 half at due1.
    function void split_beat(realtime now, realtime due1);
      logic [127:0] word;
      read_beat_t beat;
      if (in_reset) begin
        return;
      end
      word = rand128();
      for (int g = 0; g < 2; g++) begin
        beat.data = word[64 * g +: 64];
        beat.edges = '0;
        beat.toggle = 1'b0;
        beat.loop = 1'b0;
        beat.seq = seq[g];
        beat.die = 3'd0;
        beat.due = g ? due1 : now;
        seq[g]++;
        outq[g].push_back(beat);
      end
      stream_words[word] = now;
      rref[part].push_optional(word);
    endfunction

    // Next beat for strobe g, if one is due. Edge samples follow the codes at the time of the read.
    function bit next_beat(int g, realtime now, output read_beat_t beat);
      if (outq[g].size() > 0 && outq[g][0].due <= now) begin
        beat = outq[g].pop_front();
        beat.edges = tie[beat.die][64 * g +: 64] & {64{beat.toggle}};
        if (!beat.loop) begin
          beat.edges |= late[beat.die][64 * g +: 64];
          rref[part].strobe_sent(g);
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Read lanes that drift: their votes push the tracker toward target.
    function void set_drift(int d, int i, int offset);
      int t;
      t = int'(table_code[d][1][i]) + offset;
      target[d][i] = 8'(t < 0 ? 0 : (t > 255 ? 255 : t));
      refresh_votes(d);
    endfunction

    function void step_window(int first, ref step_result out[$], input int count);
      out.delete();
      for (int k = first; k < first + count && k < steps.size(); k++) begin
        out.push_back(steps[k]);
      end
    endfunction
  endclass

  // SHARED OBJECTS
  phy_state phy[8];

  function automatic void create_objects();
    for (int p = 0; p < 8; p++) begin
      phy[p] = new(p);
      ctl[p] = new();
      wref[p] = new();
      rref[p] = new();
      preg[p] = new(4);
    end
    treg = new(4);
    pat = new();
    eye = new();
    foreach (eye_stale[s, w]) begin
      eye_stale[s][w] = 1'b0;
    end
  endfunction

  function automatic void set_slices(int value);
    slices = value;
    for (int p = 0; p < 8; p++) begin
      preg[p].slices = value;
    end
    treg.slices = value;
  endfunction

endpackage
