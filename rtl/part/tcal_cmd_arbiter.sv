// PHY command arbiter: loopback-off after resets, frames, queued commands, nudges.
module tcal_cmd_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        drain_async,
  input  logic        frame,

  input  logic        queue_empty,
  input  logic [20:0] queue_data,
  output logic        queue_pop,

  input  logic        nudge0_request,
  input  logic [7:0]  nudge0_lane,
  input  logic [7:0]  nudge0_code,
  output logic        nudge0_ack,
  input  logic        nudge1_request,
  input  logic [7:0]  nudge1_lane,
  input  logic [7:0]  nudge1_code,
  output logic        nudge1_ack,

  output logic        phy_cmd_valid,
  output logic [2:0]  phy_cmd_op,
  output logic [7:0]  phy_cmd_lane,
  output logic [7:0]  phy_cmd_code,

  output logic        ready,
  output logic        calibration_lost,
  output logic        nudge0_sent,
  output logic        nudge1_sent,
  output logic        nudge_dropped
);

  import tcal_pkg::*;

  logic       drain;
  logic       request0;
  logic       request1;
  logic       pending0;
  logic       pending1;
  logic       loop_off_due;
  logic       sweep_active;
  logic       core_reset_hit;
  logic       queue_no_send;
  logic       queue_clear_lost;
  logic [2:0] queue_op;
  logic [7:0] queue_lane;
  logic [7:0] queue_code;
  logic       take_queue;
  logic       send_nudge0;
  logic       send_nudge1;
  logic       drop_nudge0;
  logic       drop_nudge1;

  tcal_sync u_drain_sync (
    .clk (clk),
    .d   (drain_async),
    .q   (drain)
  );

  tcal_sync u_request0_sync (
    .clk (clk),
    .d   (nudge0_request),
    .q   (request0)
  );

  tcal_sync u_request1_sync (
    .clk (clk),
    .d   (nudge1_request),
    .q   (request1)
  );

  assign {queue_no_send, queue_clear_lost, queue_op, queue_lane, queue_code} = queue_data;
  assign pending0 = request0 && !nudge0_ack;
  assign pending1 = request1 && !nudge1_ack;
  assign core_reset_hit = !core_rst_n && sweep_active;

  // PRIORITY
  always_comb begin
    take_queue = 1'b0;
    send_nudge0 = 1'b0;
    send_nudge1 = 1'b0;
    if (!loop_off_due && !core_reset_hit && !frame) begin
      if (!queue_empty) begin
        take_queue = 1'b1;
      end else if (pending0 && !drain) begin
        send_nudge0 = 1'b1;
      end else if (pending1 && !drain) begin
        send_nudge1 = 1'b1;
      end
    end
  end

  // A nudge still waiting when the drain begins is dropped, one a clock.
  assign drop_nudge0 = drain && pending0;
  assign drop_nudge1 = drain && pending1 && !pending0;
  assign queue_pop = take_queue;

  // COMMAND OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_cmd_valid <= 1'b0;
      phy_cmd_op <= '0;
      phy_cmd_lane <= '0;
      phy_cmd_code <= '0;
    end else begin
      phy_cmd_valid <= 1'b0;
      if (loop_off_due || core_reset_hit) begin
        phy_cmd_valid <= 1'b1;
        phy_cmd_op <= PHY_LOOP;
        phy_cmd_lane <= '0;
        phy_cmd_code <= '0;
      end else if (frame) begin
        phy_cmd_valid <= 1'b1;
        phy_cmd_op <= PHY_FRAME;
        phy_cmd_lane <= '0;
        phy_cmd_code <= '0;
      end else if (take_queue) begin
        phy_cmd_valid <= !queue_no_send;
        phy_cmd_op <= queue_op;
        phy_cmd_lane <= queue_lane;
        phy_cmd_code <= queue_code;
      end else if (send_nudge0) begin
        phy_cmd_valid <= 1'b1;
        phy_cmd_op <= PHY_NUDGE;
        phy_cmd_lane <= nudge0_lane;
        phy_cmd_code <= nudge0_code;
      end else if (send_nudge1) begin
        phy_cmd_valid <= 1'b1;
        phy_cmd_op <= PHY_NUDGE;
        phy_cmd_lane <= nudge1_lane;
        phy_cmd_code <= nudge1_code;
      end
    end
  end

  // STATE FLAGS
  // The loopback-off command is due after every PHY-side reset, and when the
  // core reset arrives while a sweep holds the PHY in loopback.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_off_due <= 1'b1;
      sweep_active <= 1'b0;
      calibration_lost <= 1'b1;
      ready <= 1'b0;
    end else begin
      ready <= core_rst_n && !loop_off_due && !core_reset_hit;
      if (loop_off_due || core_reset_hit) begin
        loop_off_due <= 1'b0;
        sweep_active <= 1'b0;
        if (core_reset_hit) begin
          calibration_lost <= 1'b1;
        end
      end else if (take_queue) begin
        if (!queue_no_send && (queue_op == PHY_LOOP)) begin
          sweep_active <= queue_code[0];
        end
        if (queue_clear_lost) begin
          calibration_lost <= 1'b0;
        end
      end
    end
  end

  // NUDGE ACKNOWLEDGE AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nudge0_ack <= 1'b0;
      nudge1_ack <= 1'b0;
      nudge0_sent <= 1'b0;
      nudge1_sent <= 1'b0;
      nudge_dropped <= 1'b0;
    end else begin
      nudge0_sent <= send_nudge0;
      nudge1_sent <= send_nudge1;
      nudge_dropped <= drop_nudge0 || drop_nudge1;
      if (send_nudge0 || drop_nudge0) begin
        nudge0_ack <= 1'b1;
      end else if (!request0) begin
        nudge0_ack <= 1'b0;
      end
      if (send_nudge1 || drop_nudge1) begin
        nudge1_ack <= 1'b1;
      end else if (!request1) begin
        nudge1_ack <= 1'b0;
      end
    end
  end

endmodule
