package tcal_ref_pkg;

  // PARTITION REGISTERS
  localparam logic [11:0] PREG_CAP        = 12'h000;
  localparam logic [11:0] PREG_CTRL       = 12'h004;
  localparam logic [11:0] PREG_STATUS     = 12'h008;
  localparam logic [11:0] PREG_DROPS      = 12'h00C;
  localparam logic [11:0] PREG_LOSSES     = 12'h010;
  localparam logic [11:0] PREG_NUDGES     = 12'h014;
  localparam logic [11:0] PREG_WSEL       = 12'h018;
  localparam logic [11:0] PREG_WINV0      = 12'h020;
  localparam logic [11:0] PREG_TRACK      = 12'h030;
  localparam logic [11:0] PREG_DRAIN_WAIT = 12'h034;
  localparam logic [11:0] PREG_ERR_LIMIT  = 12'h038;
  localparam logic [11:0] PREG_PHY_CMD    = 12'h03C;

  // STATUS BITS
  localparam int ST_DROP0        = 0;
  localparam int ST_DROP1        = 1;
  localparam int ST_JOIN_LOSS    = 2;
  localparam int ST_PAT_OVER     = 3;
  localparam int ST_PAT_UNDER    = 4;
  localparam int ST_EXP_OVER     = 5;
  localparam int ST_EXP_UNDER    = 6;
  localparam int ST_CAL_LOST     = 7;
  localparam int ST_ABORTED      = 8;
  localparam int ST_CMD_DROPPED  = 9;
  localparam int ST_INVALID_STEP = 10;
  localparam int ST_SWEEP_MODE   = 16;
  localparam int ST_DRAINING     = 17;
  localparam int ST_TSV_READY    = 18;

  // TOP REGISTERS
  localparam logic [11:0] TREG_CAP        = 12'h000;
  localparam logic [11:0] TREG_SWEEP_CTRL = 12'h004;
  localparam logic [11:0] TREG_SWEEP_MASK = 12'h008;
  localparam logic [11:0] TREG_SWEEP_DIES = 12'h00C;
  localparam logic [11:0] TREG_SWEEP_DIRS = 12'h010;
  localparam logic [11:0] TREG_CODES      = 12'h014;
  localparam logic [11:0] TREG_TIMING     = 12'h018;
  localparam logic [11:0] TREG_READ_LAT0  = 12'h020;
  localparam logic [11:0] TREG_STEPS      = 12'h040;

  // PACKETS
  localparam logic [3:0] OP_REG_WR = 4'd0;
  localparam logic [3:0] OP_REG_RD = 4'd1;
  localparam logic [3:0] OP_PAT_WR = 4'd2;
  localparam logic [3:0] OP_PAT_RD = 4'd3;
  localparam logic [3:0] OP_EYE_RD = 4'd4;

  localparam logic [3:0] PKT_DONE    = 4'd0;
  localparam logic [3:0] PKT_REFUSED = 4'd1;
  localparam logic [3:0] PKT_BAD     = 4'd2;

  localparam logic [3:0] TARGET_TOP = 4'd8;

  // PHY COMMANDS
  localparam logic [2:0] CMD_SET_ALL_W = 3'd0;
  localparam logic [2:0] CMD_SET_ALL_R = 3'd1;
  localparam logic [2:0] CMD_SET_LANE  = 3'd2;
  localparam logic [2:0] CMD_NUDGE     = 3'd3;
  localparam logic [2:0] CMD_DIE       = 3'd4;
  localparam logic [2:0] CMD_LOOP      = 3'd5;
  localparam logic [2:0] CMD_FRAME     = 3'd6;

  localparam int BEATS = 256;

  typedef struct packed {
    logic [2:0] op;
    logic [7:0] lane;
    logic [7:0] code;
  } phy_cmd_t;

  typedef struct packed {
    logic       written;
    logic       invalid;
    logic       no_eye;
    logic       read_eye;
    logic [3:0] unused;
    logic [7:0] centre;
    logic [7:0] high;
    logic [7:0] low;
  } eye_record_t;

  typedef struct packed {
    logic [3:0]  op;
    logic [3:0]  target;
    logic [7:0]  tag;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  function automatic phy_cmd_t phy_cmd(logic [2:0] op, logic [7:0] lane, logic [7:0] code);
    phy_cmd_t cmd;
    cmd.op = op;
    cmd.lane = lane;
    cmd.code = code;
    return cmd;
  endfunction

  function automatic string phy_cmd_text(phy_cmd_t cmd);
    string names[8] = '{"SET_ALL_W", "SET_ALL_R", "SET_LANE", "NUDGE", "DIE", "LOOP", "FRAME", "OP7"};
    return $sformatf("%s lane %0d code %0d", names[cmd.op], cmd.lane, cmd.code);
  endfunction

  // SLICES AND PASSES
  function automatic int passes_of(int slices);
    return (4 + slices - 1) / slices;
  endfunction

  // Lanes covered by one pass, in lane order.
  function automatic void window_lanes(int slices, int window, ref int lanes[$]);
    lanes.delete();
    for (int s = 0; s < slices; s++) begin
      for (int i = 0; i < 32; i++) begin
        int lane;
        lane = 32 * (slices * window + s) + i;
        if (lane < 128) begin
          lanes.push_back(lane);
        end
      end
    end
  endfunction

  // READ JOIN
  typedef enum int {JOIN_PAIR, JOIN_DROP0, JOIN_DROP1, JOIN_DROP_BOTH} join_action_t;

  // Which head the join discards, from the two heads' beat numbers.
  function automatic join_action_t join_decide(logic [3:0] seq0, logic [3:0] seq1);
    logic [3:0] ahead;
    ahead = seq1 - seq0;
    if (ahead == 4'd0) begin
      return JOIN_PAIR;
    end
    if (ahead == 4'd8) begin
      return JOIN_DROP_BOTH;
    end
    if (ahead < 4'd8) begin
      return JOIN_DROP0;
    end
    return JOIN_DROP1;
  endfunction

  // Read stream reference: the beats the PHY returned, in order. A delivered
  // word must be one whole returned beat, later than the last one delivered.
  class read_ref;
    logic [127:0] beats[$];
    logic [127:0] spare[$];
    int lost;
    int delivered;

    function void push(logic [127:0] beat);
      beats.push_back(beat);
    endfunction

    // A beat that may be lost to a reset.
    function void push_optional(logic [127:0] beat);
      if (beats.size() == 0) begin
        spare.push_back(beat);
      end else begin
        beats.push_back(beat);
      end
    endfunction

    // Beats already sent but no longer owed, after a reset or in a lossy phase.
    function void make_optional();
      foreach (beats[i]) begin
        spare.push_back(beats[i]);
      end
      beats.delete();
    endfunction

    function int pending();
      return beats.size();
    endfunction

    // Returns "" when the word is accepted, else the reason.
    function string deliver(logic [127:0] word, bit allow_loss);
      int found;
      delivered++;
      if (beats.size() > 0 && beats[0] == word) begin
        void'(beats.pop_front());
        spare.delete();
        return "";
      end
      found = -1;
      foreach (spare[i]) begin
        if (spare[i] == word) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i <= found; i++) begin
          void'(spare.pop_front());
        end
        return "";
      end
      spare.delete();
      if (allow_loss) begin
        foreach (beats[i]) begin
          if (beats[i] == word) begin
            found = i;
            break;
          end
        end
        if (found >= 0) begin
          lost += found;
          for (int i = 0; i <= found; i++) begin
            void'(beats.pop_front());
          end
          return "";
        end
      end
      foreach (beats[i]) begin
        if (beats[i][63:0] == word[63:0] || beats[i][127:64] == word[127:64]) begin
          return $sformatf("word %032h mixes halves of different beats (expected %032h)", word,
                           beats.size() > 0 ? beats[0] : 128'h0);
        end
      end
      if (beats.size() == 0) begin
        return $sformatf("word %032h delivered with no beat owed", word);
      end
      return $sformatf("word %032h, expected %032h", word, beats[0]);
    endfunction
  endclass

  // EYE EDGE FINDER
  // Widest run of passing codes, the earliest on a tie, centre the floor of the mean of its ends.
  function automatic eye_record_t eye_find(int codes[$], bit pass[$], bit read_eye, bit invalid);
    eye_record_t rec;
    int best_start;
    int best_len;
    int run_start;
    int run_len;
    best_start = -1;
    best_len = 0;
    run_start = 0;
    run_len = 0;
    foreach (codes[i]) begin
      if (pass[i]) begin
        if (run_len == 0) begin
          run_start = i;
        end
        run_len++;
        if (run_len > best_len) begin
          best_len = run_len;
          best_start = run_start;
        end
      end else begin
        run_len = 0;
      end
    end
    rec = '0;
    rec.written = 1'b1;
    rec.invalid = invalid;
    rec.read_eye = read_eye;
    if (best_len == 0) begin
      rec.no_eye = 1'b1;
    end else begin
      rec.low = 8'(codes[best_start]);
      rec.high = 8'(codes[best_start + best_len - 1]);
      rec.centre = 8'((codes[best_start] + codes[best_start + best_len - 1]) / 2);
    end
    return rec;
  endfunction

  // Codes of one pass: from start while not above stop.
  function automatic void sweep_codes(int start, int stop, int step, ref int codes[$]);
    int code;
    codes.delete();
    if (step == 0) begin
      step = 1;
    end
    code = start;
    while (code <= stop) begin
      codes.push_back(code);
      code += step;
    end
  endfunction

  // EYE SRAM
  function automatic int eye_sram(int lane);
    return lane / 64;
  endfunction

  function automatic logic [7:0] eye_word(bit read_eye, int die, int lane);
    logic [6:0] l;
    l = 7'(lane);
    return {read_eye, 3'(die), l[5:2]};
  endfunction

  function automatic logic [15:0] eye_packet_addr(bit read_eye, int die, int lane);
    logic [6:0] l;
    l = 7'(lane);
    return {6'd0, eye_word(read_eye, die, lane), l[1:0]};
  endfunction

  // Eye store image: what every eye SRAM must hold after the records so far.
  class eye_store_ref;
    logic [127:0] words[16][256];
    bit written[16][256];
    eye_record_t partial[16][256][4];
    bit have[16][256][4];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (words[s, w]) begin
        words[s][w] = '0;
        written[s][w] = 1'b0;
        for (int r = 0; r < 4; r++) begin
          have[s][w][r] = 1'b0;
          partial[s][w][r] = '0;
        end
      end
    endfunction

    // One record of partition part; the word is written when its fourth record arrives.
    function void record(int part, int die, int lane, eye_record_t rec);
      int sram;
      int word;
      int slot;
      sram = 2 * part + eye_sram(lane);
      word = eye_word(rec.read_eye, die, lane);
      slot = lane % 4;
      partial[sram][word][slot] = rec;
      have[sram][word][slot] = 1'b1;
      if (have[sram][word][0] && have[sram][word][1] && have[sram][word][2] && have[sram][word][3]) begin
        for (int r = 0; r < 4; r++) begin
          words[sram][word][32 * r +: 32] = partial[sram][word][r];
          have[sram][word][r] = 1'b0;
        end
        written[sram][word] = 1'b1;
      end
    endfunction

    function logic [31:0] read(int sram, int word, int slot);
      return words[sram][word][32 * slot +: 32];
    endfunction
  endclass

  // DRIFT THRESHOLD
  // After a nudge is taken the tracker clears the lane's count while one beat read with the old
  // code can still be in its vote stages. Below 3 that stale vote, with at most one more from a
  // lane now on its target, reaches the threshold again and nudges the lane twice for one crossing.
  localparam int TRACK_THRESHOLD_MIN = 3;
  localparam int TRACK_THRESHOLD_MAX = 63;

  function automatic string track_refusal(logic [31:0] data);
    if (int'(data[5:0]) < TRACK_THRESHOLD_MIN) begin
      return $sformatf("TRACK.threshold %0d refused: the legal range is %0d to %0d", data[5:0], TRACK_THRESHOLD_MIN,
                       TRACK_THRESHOLD_MAX);
    end
    return "";
  endfunction

  // PARTITION REGISTER MAP
  class part_regs_ref;
    int slices;
    bit track;
    logic [5:0] wsel;
    logic [31:0] winv[4];
    logic [5:0] threshold;
    logic [15:0] dwell;
    logic [15:0] drain_wait;
    logic [7:0] err_limit;

    function new(int slices_in);
      slices = slices_in;
      reset();
    endfunction

    function void reset();
      track = 1'b1;
      wsel = '0;
      foreach (winv[i]) begin
        winv[i] = '0;
      end
      threshold = 6'd16;
      dwell = 16'd1024;
      drain_wait = 16'd64;
      err_limit = 8'd0;
    endfunction

    function logic [127:0] winv_lanes();
      return {winv[3], winv[2], winv[1], winv[0]};
    endfunction

    function int source(int group);
      return group == 0 ? int'(wsel[1:0]) : int'(wsel[3:2]);
    endfunction

    function bit level(int group);
      return group == 0 ? wsel[4] : wsel[5];
    endfunction

    // Returns "" when the write is taken, else why the model refuses it; a refused write changes nothing.
    function string write(logic [11:0] addr, logic [31:0] data);
      if (addr == PREG_TRACK && track_refusal(data) != "") begin
        return track_refusal(data);
      end
      case (addr)
        PREG_CTRL: track = data[0];
        PREG_WSEL: wsel = data[5:0];
        12'h020: winv[0] = data;
        12'h024: winv[1] = data;
        12'h028: winv[2] = data;
        12'h02C: winv[3] = data;
        PREG_TRACK: begin
          threshold = data[5:0];
          dwell = data[31:16];
        end
        PREG_DRAIN_WAIT: drain_wait = data[15:0];
        PREG_ERR_LIMIT: err_limit = data[7:0];
        default: ;
      endcase
      return "";
    endfunction

    // Expected read value, and the bits of it that the model knows.
    function void read(logic [11:0] addr, output logic [31:0] data, output logic [31:0] mask);
      data = '0;
      mask = '1;
      case (addr)
        PREG_CAP: data = {16'h7CA1, 9'd0, 3'(passes_of(slices)), 1'b0, 3'(slices)};
        PREG_CTRL: data = {31'd0, track};
        PREG_STATUS: mask = '0;
        PREG_DROPS: mask = '0;
        PREG_LOSSES: mask = '0;
        PREG_NUDGES: mask = '0;
        PREG_WSEL: data = {26'd0, wsel};
        12'h020: data = winv[0];
        12'h024: data = winv[1];
        12'h028: data = winv[2];
        12'h02C: data = winv[3];
        PREG_TRACK: data = {dwell, 10'd0, threshold};
        PREG_DRAIN_WAIT: data = {16'd0, drain_wait};
        PREG_ERR_LIMIT: data = {24'd0, err_limit};
        default: data = '0;
      endcase
    endfunction
  endclass

  // TOP REGISTER MAP
  class top_regs_ref;
    int slices;
    logic [7:0] mask;
    logic [2:0] first_die;
    logic [2:0] last_die;
    logic [1:0] dirs;
    logic [7:0] code_start;
    logic [7:0] code_stop;
    logic [7:0] code_step;
    logic [7:0] settle;
    logic [7:0] tail;
    logic [7:0] read_lat[8];

    function new(int slices_in);
      slices = slices_in;
      reset();
    endfunction

    function void reset();
      mask = '0;
      first_die = 3'd0;
      last_die = 3'd7;
      dirs = 2'b11;
      code_start = 8'd0;
      code_stop = 8'd255;
      code_step = 8'd1;
      settle = 8'd12;
      tail = 8'd12;
      foreach (read_lat[i]) begin
        read_lat[i] = 8'd20;
      end
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        TREG_SWEEP_MASK: mask = data[7:0];
        TREG_SWEEP_DIES: begin
          first_die = data[2:0];
          last_die = data[6:4];
        end
        TREG_SWEEP_DIRS: dirs = data[1:0];
        TREG_CODES: begin
          code_start = data[7:0];
          code_stop = data[15:8];
          code_step = data[23:16] == 8'd0 ? 8'd1 : data[23:16];
        end
        TREG_TIMING: begin
          settle = data[7:0];
          tail = data[15:8];
        end
        default: begin
          if (addr >= TREG_READ_LAT0 && addr <= 12'h03C && addr[1:0] == 2'b00) begin
            read_lat[(addr - TREG_READ_LAT0) / 4] = data[7:0];
          end
        end
      endcase
    endfunction

    function void read(logic [11:0] addr, output logic [31:0] data, output logic [31:0] dmask);
      data = '0;
      dmask = '1;
      case (addr)
        TREG_CAP: data = {16'h7CA0, 4'd0, 4'd8, 5'd0, 3'(slices)};
        TREG_SWEEP_CTRL: dmask = '0;
        TREG_SWEEP_MASK: data = {24'd0, mask};
        TREG_SWEEP_DIES: data = {25'd0, last_die, 1'b0, first_die};
        TREG_SWEEP_DIRS: data = {30'd0, dirs};
        TREG_CODES: data = {8'd0, code_step, code_stop, code_start};
        TREG_TIMING: data = {16'd0, tail, settle};
        TREG_STEPS: dmask = '0;
        default: begin
          if (addr >= TREG_READ_LAT0 && addr <= 12'h03C && addr[1:0] == 2'b00) begin
            data = {24'd0, read_lat[(addr - TREG_READ_LAT0) / 4]};
          end
        end
      endcase
    endfunction

    function int dies();
      return last_die >= first_die ? int'(last_die) - int'(first_die) + 1 : 0;
    endfunction

    function int directions();
      return int'(dirs[0]) + int'(dirs[1]);
    endfunction

    function int steps();
      int codes[$];
      sweep_codes(code_start, code_stop, code_step, codes);
      return dies() * directions() * passes_of(slices) * codes.size();
    endfunction
  endclass

  // PATTERN SRAMS AND PAT_WR STAGING
  class pattern_ref;
    logic [127:0] sram[2][256];
    bit known[2][256];
    logic [31:0] staged[3];
    bit staged_known[3];

    function new();
      foreach (known[t, w]) begin
        known[t][w] = 1'b0;
        sram[t][w] = '0;
      end
      foreach (staged[i]) begin
        staged[i] = '0;
        staged_known[i] = 1'b0;
      end
    endfunction

    function logic [3:0] write(logic [3:0] target, logic [15:0] addr, logic [31:0] data, bit sweeping);
      int part;
      int word;
      if (target > 4'd1) begin
        return PKT_BAD;
      end
      if (sweeping) begin
        return PKT_REFUSED;
      end
      part = addr[1:0];
      word = addr[9:2];
      if (part < 3) begin
        staged[part] = data;
        staged_known[part] = 1'b1;
      end else begin
        sram[target][word] = {data, staged[2], staged[1], staged[0]};
        known[target][word] = staged_known[0] && staged_known[1] && staged_known[2];
      end
      return PKT_DONE;
    endfunction

    function logic [3:0] read(logic [3:0] target, logic [15:0] addr, bit sweeping, output logic [31:0] data,
                              output bit data_known);
      data = '0;
      data_known = 1'b1;
      if (target > 4'd1) begin
        return PKT_BAD;
      end
      if (sweeping) begin
        return PKT_REFUSED;
      end
      data = sram[target][addr[9:2]][32 * addr[1:0] +: 32];
      data_known = known[target][addr[9:2]];
      return PKT_DONE;
    endfunction
  endclass

  // PACKET STATUS
  // The status a packet gets when nothing meets it; refusals are for the caller to add.
  function automatic logic [3:0] packet_status(logic [3:0] op, logic [3:0] target);
    case (op)
      OP_REG_WR, OP_REG_RD: return target <= TARGET_TOP ? PKT_DONE : PKT_BAD;
      OP_PAT_WR, OP_PAT_RD: return target <= 4'd1 ? PKT_DONE : PKT_BAD;
      OP_EYE_RD: return PKT_DONE;
      default: return PKT_BAD;
    endcase
  endfunction

  function automatic logic [63:0] packet(logic [3:0] op, logic [3:0] target, logic [7:0] tag, logic [15:0] addr,
                                         logic [31:0] data);
    packet_t pkt;
    pkt.op = op;
    pkt.target = target;
    pkt.tag = tag;
    pkt.addr = addr;
    pkt.data = data;
    return pkt;
  endfunction

  // SWEEP STEP RESULTS
  // What the PHY saw and returned in one framed step.
  class step_result;
    int code;
    int die;
    bit read_eye;
    bit valid;
    longint frame_cycle;
    int err[128];
  endclass

  // A lane's error count saturates at 255.
  function automatic int error_count(int errors);
    return errors > 255 ? 255 : errors;
  endfunction

  // Records, centre commands and final tables of one partition's sweep, from its steps.
  class sweep_ref;
    int slices;
    int first_die;
    int last_die;
    bit dir_write;
    bit dir_read;
    int codes[$];
    int err_limit;

    function new(int slices_in, top_regs_ref top, int err_limit_in);
      slices = slices_in;
      first_die = top.first_die;
      last_die = top.last_die;
      dir_write = top.dirs[0];
      dir_read = top.dirs[1];
      sweep_codes(top.code_start, top.code_stop, top.code_step, codes);
      err_limit = err_limit_in;
    endfunction

    function int steps_per_pass();
      return codes.size();
    endfunction

    // Commands expected on phy_cmd_* from the first sweep command to the end.
    // Centre commands are left out here: pass_records gives them.
    function void head_commands(int die, bit read_eye, bit first_dir, int window, ref phy_cmd_t cmds[$]);
      cmds.delete();
      if (first_dir && window == 0) begin
        cmds.push_back(phy_cmd(CMD_DIE, 8'd0, 8'(die)));
      end
      if (window == 0) begin
        cmds.push_back(phy_cmd(CMD_LOOP, 8'd0, {6'd0, read_eye, 1'b1}));
      end
      foreach (codes[i]) begin
        cmds.push_back(phy_cmd(read_eye ? CMD_SET_ALL_R : CMD_SET_ALL_W, 8'd0, 8'(codes[i])));
        cmds.push_back(phy_cmd(CMD_FRAME, 8'd0, 8'd0));
      end
    endfunction

    // Records of one pass, in lane order, and the centre commands it must send.
    function void pass_records(int window, bit read_eye, step_result steps[$], ref int lanes[$],
                               ref eye_record_t recs[$], ref phy_cmd_t centres[$]);
      bit invalid;
      window_lanes(slices, window, lanes);
      recs.delete();
      centres.delete();
      invalid = 1'b0;
      foreach (steps[k]) begin
        if (!steps[k].valid) begin
          invalid = 1'b1;
        end
      end
      foreach (lanes[n]) begin
        bit pass[$];
        eye_record_t rec;
        foreach (steps[k]) begin
          pass.push_back(steps[k].valid && error_count(steps[k].err[lanes[n]]) <= err_limit);
        end
        rec = eye_find(codes, pass, read_eye, invalid);
        recs.push_back(rec);
        if (!rec.no_eye) begin
          centres.push_back(phy_cmd(CMD_SET_LANE, {!read_eye, 7'(lanes[n])}, rec.centre));
        end
      end
    endfunction
  endclass

endpackage
