// Partition registers on the configuration bus.
module tcal_regs #(
  parameter int SLICES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [11:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,

  output logic         track,
  output logic [5:0]   wsel,
  output logic [127:0] winv,
  output logic [5:0]   threshold,
  output logic [15:0]  dwell,
  output logic [15:0]  drain_wait,
  output logic [7:0]   err_limit,
  output logic         phy_cmd_write,
  output logic [2:0]   phy_cmd_op,
  output logic [7:0]   phy_cmd_lane,
  output logic [7:0]   phy_cmd_code,
  output logic         clear_lost,

  input  logic [3:0]   drop0_delta,
  input  logic [3:0]   drop1_delta,
  input  logic [1:0]   join_losses,
  input  logic [3:0]   nudge_drop_delta,
  input  logic [3:0]   nudge0_delta,
  input  logic [3:0]   nudge1_delta,
  input  logic         pattern_overflow,
  input  logic [3:0]   pattern_underflows,
  input  logic         expected_overflow,
  input  logic         expected_underflow,
  input  logic         aborted_event,
  input  logic         cmd_dropped_event,
  input  logic         invalid_step_event,
  input  logic         calibration_lost_async,
  input  logic         sweep_mode,
  input  logic         draining,
  input  logic         tsv_ready
);

  import tcal_pkg::*;

  localparam int PASS_COUNT = (4 + SLICES - 1) / SLICES;

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        write_hit;
  logic        calibration_lost;
  logic [10:0] sticky;
  logic [10:0] sticky_set;
  logic        clear_counts;
  logic [15:0] drops0;
  logic [15:0] drops1;
  logic [15:0] losses;
  logic [15:0] nudge_drops;
  logic [15:0] nudges0;
  logic [15:0] nudges1;
  logic [31:0] read_value;

  function automatic logic [15:0] add_saturating(input logic [15:0] value, input logic [3:0] delta);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, delta};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  tcal_sync u_lost_sync (
    .clk (clk),
    .d   (calibration_lost_async),
    .q   (calibration_lost)
  );

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_write <= cfg_req_write;
    req_addr <= cfg_req_addr;
    req_wdata <= cfg_req_wdata;
  end

  assign write_hit = req_valid && req_write;
  assign clear_counts = write_hit && (req_addr == REG_CTRL) && req_wdata[1];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= 1'b1;
      wsel <= '0;
      winv <= '0;
      threshold <= 6'd16;
      dwell <= 16'd1024;
      drain_wait <= 16'd64;
      err_limit <= '0;
    end else if (write_hit) begin
      case (req_addr)
        REG_CTRL: track <= req_wdata[0];
        REG_WSEL: wsel <= req_wdata[5:0];
        REG_WINV0: winv[31:0] <= req_wdata;
        REG_WINV1: winv[63:32] <= req_wdata;
        REG_WINV2: winv[95:64] <= req_wdata;
        REG_WINV3: winv[127:96] <= req_wdata;
        REG_TRACK: begin
          threshold <= req_wdata[5:0];
          dwell <= req_wdata[31:16];
        end
        REG_DRAIN_WAIT: drain_wait <= req_wdata[15:0];
        REG_ERR_LIMIT: err_limit <= req_wdata[7:0];
        default: begin
          track <= track;
        end
      endcase
    end
  end

  // COMMAND WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_cmd_write <= 1'b0;
      clear_lost <= 1'b0;
    end else begin
      phy_cmd_write <= write_hit && (req_addr == REG_PHY_CMD);
      clear_lost <= write_hit && (req_addr == REG_STATUS) && req_wdata[7];
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit && (req_addr == REG_PHY_CMD)) begin
      phy_cmd_op <= req_wdata[2:0];
      phy_cmd_lane <= req_wdata[15:8];
      phy_cmd_code <= req_wdata[23:16];
    end
  end

  // STICKY STATUS
  // A bit that hardware sets in the cycle of a clearing write stays set.
  assign sticky_set = {invalid_step_event, cmd_dropped_event, aborted_event, 1'b0,
                       expected_underflow, expected_overflow, (pattern_underflows != '0),
                       pattern_overflow, (join_losses != '0), (drop1_delta != '0),
                       (drop0_delta != '0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_hit && (req_addr == REG_STATUS)) begin
      sticky <= (sticky & ~req_wdata[10:0]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counts) begin
      drops0 <= '0;
      drops1 <= '0;
      losses <= '0;
      nudge_drops <= '0;
      nudges0 <= '0;
      nudges1 <= '0;
    end else begin
      drops0 <= add_saturating(drops0, drop0_delta);
      drops1 <= add_saturating(drops1, drop1_delta);
      losses <= add_saturating(losses, {2'b00, join_losses});
      nudge_drops <= add_saturating(nudge_drops, nudge_drop_delta);
      nudges0 <= add_saturating(nudges0, nudge0_delta);
      nudges1 <= add_saturating(nudges1, nudge1_delta);
    end
  end

  // READ AND RESPONSE
  always_comb begin
    case (req_addr)
      REG_CAP: read_value = {16'h7CA1, 9'd0, 3'(PASS_COUNT), 1'b0, 3'(SLICES)};
      REG_CTRL: read_value = {31'd0, track};
      REG_STATUS: read_value = {13'd0, tsv_ready, draining, sweep_mode, 5'd0,
                                sticky[10:8], calibration_lost, sticky[6:0]};
      REG_DROPS: read_value = {drops1, drops0};
      REG_LOSSES: read_value = {nudge_drops, losses};
      REG_NUDGES: read_value = {nudges1, nudges0};
      REG_WSEL: read_value = {26'd0, wsel};
      REG_WINV0: read_value = winv[31:0];
      REG_WINV1: read_value = winv[63:32];
      REG_WINV2: read_value = winv[95:64];
      REG_WINV3: read_value = winv[127:96];
      REG_TRACK: read_value = {dwell, 10'd0, threshold};
      REG_DRAIN_WAIT: read_value = {16'd0, drain_wait};
      REG_ERR_LIMIT: read_value = {24'd0, err_limit};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= req_valid;
      cfg_rsp_rdata <= req_valid && !req_write ? read_value : '0;
    end
  end

endmodule
