module tcal_ctl_model #(
  parameter int PART = 0
) (
  input  logic         clk,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data
);

  import tcal_ref_pkg::*;
  import tcal_bench_pkg::*;

  logic [127:0] last_beat = '0;
  int stall_left = 0;
  int ready_left = 0;
  int stalled = 0;

  initial begin
    wr_valid = 1'b0;
    wr_data = '0;
    rd_ready = 1'b0;
  end

  // Serial number in both halves, so that a mixed or repeated word shows.
  function automatic logic [127:0] next_beat();
    ctl_cfg cfg;
    logic [127:0] beat;
    cfg = ctl[PART];
    if (cfg.serial > 0 && chance(cfg.repeat_pct)) begin
      return last_beat;
    end
    cfg.serial++;
    beat = {4'(PART), 28'(cfg.serial), rand32(), 4'(PART), 28'(cfg.serial), rand32()};
    last_beat = beat;
    return beat;
  endfunction

  // A new beat in the first cycle after a reset ends, whatever the gap setting.
  task automatic kick();
    if (!wr_valid) begin
      wr_valid <= 1'b1;
      wr_data <= next_beat();
    end
  endtask

  // WRITE STREAM
  always @(posedge clk) begin
    ctl_cfg cfg;
    bit taken;
    cfg = ctl[PART];
    taken = wr_valid === 1'b1 && wr_ready === 1'b1;
    if (taken) begin
      if (core_reset_active || phy_reset_active[PART]) begin
        wref[PART].accept_optional(wr_data, preg[PART].winv_lanes(), preg[PART].source(0) == 0, preg[PART].source(1) == 0);
      end else begin
        wref[PART].accept(wr_data, preg[PART].winv_lanes(), preg[PART].source(0) == 0, preg[PART].source(1) == 0);
      end
      cfg.accepted++;
    end
    if (!wr_valid || taken) begin
      if (cfg.wr_enable && !chance(cfg.gap_pct)) begin
        wr_valid <= 1'b1;
        wr_data <= next_beat();
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // READ STREAM
  always @(posedge clk) begin
    ctl_cfg cfg;
    cfg = ctl[PART];
    if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
      string msg;
      msg = rref[PART].deliver(rd_data, cfg.allow_loss);
      cfg.delivered++;
      if (msg != "") begin
        for (int w = 0; w < 256; w++) begin
          if (pat.known[0][w] && (rd_data[63:0] == pat.sram[0][w][63:0] || rd_data[63:0] == ~pat.sram[0][w][63:0]
                                  || rd_data[127:64] == pat.sram[0][w][127:64] || rd_data[127:64] == ~pat.sram[0][w][127:64])) begin
            msg = $sformatf("%s, a looped half of pattern word %0d", msg, w);
            break;
          end
        end
        fail($sformatf("ctl%0d: %s", PART, msg));
      end
    end
    if (rd_ready) begin
      stalled = 0;
    end else begin
      stalled++;
      if (stalled > cfg.longest_stall) begin
        cfg.longest_stall = stalled;
      end
    end
    rd_ready <= next_ready(cfg);
  end

  // Stalls of up to 8 cycles keep at least twice as many ready cycles after them,
  // since equal runs would return less than the beats arriving at one a nanosecond.
  function automatic bit next_ready(ctl_cfg cfg);
    if (cfg.hold_ready) begin
      return 1'b0;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (ready_left > 0) begin
      ready_left--;
      return 1'b1;
    end
    case (cfg.stall_mode)
      1: begin
        if (chance(40)) begin
          stall_left = rand_range(1, 8);
          ready_left = 2 * stall_left + rand_range(0, 6);
          stall_left--;
          return 1'b0;
        end
        ready_left = rand_range(0, 8);
        return 1'b1;
      end
      2: begin
        if (chance(30)) begin
          stall_left = rand_range(20, 160);
          ready_left = rand_range(4, 60);
          stall_left--;
          return 1'b0;
        end
        ready_left = rand_range(0, 30);
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

endmodule
