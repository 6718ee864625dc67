// Drain and sweep control of the core domain, and the command queue writer.
module tcal_sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phy_rst_n,
  input  logic        tsv_ready_async,
  output logic        tsv_ready,

  input  logic [3:0]  bc_op,
  input  logic [15:0] bc_arg,
  input  logic        bc_w_valid,
  input  logic        bc_e_valid,

  input  logic        track,
  input  logic [15:0] drain_wait,
  output logic        write_enable,
  output logic        sweep_mode,
  output logic        draining,
  output logic        stop_nudges,
  output logic        track_run,
  output logic        seq_ready,
  output logic        seq_abort,
  output logic        aborted_event,
  output logic        cmd_dropped_event,
  output logic        invalid_step_event,

  input  logic        write_path_empty,
  input  logic        read_path_empty,
  output logic        read_flush,

  output logic        pattern_write,
  output logic        pattern_frame,
  input  logic        pattern_full,
  output logic        pattern_overflow,
  input  logic [3:0]  pattern_underflows,
  input  logic [3:0]  pattern_discards,
  output logic        expected_write,
  input  logic        expected_overflow,
  input  logic        expected_underflow,
  input  logic        window_done,
  input  logic        late_beat,

  output logic        frame,
  output logic        step_end,
  output logic        pass_start,
  output logic        step_eval,
  output logic        step_valid,
  output logic [7:0]  code,
  output logic [1:0]  window,
  output logic [2:0]  die,
  output logic        read_eye,
  output logic        pass_invalid,

  output logic        records_start,
  output logic        records_abort,
  input  logic        records_busy,
  input  logic        records_cmd_valid,
  input  logic [7:0]  records_cmd_lane,
  input  logic [7:0]  records_cmd_code,
  output logic        records_cmd_ready,

  input  logic        reg_cmd_write,
  input  logic [2:0]  reg_cmd_op,
  input  logic [7:0]  reg_cmd_lane,
  input  logic [7:0]  reg_cmd_code,
  input  logic        reg_clear_lost,

  output logic        queue_write,
  output logic [20:0] queue_data,
  input  logic        queue_full,
  input  logic        queue_empty
);

  import tcal_pkg::*;

  typedef enum logic [3:0] {
    TRAFFIC,
    DRAIN_START,
    DRAIN_WRITE,
    DRAIN_WAIT,
    DRAIN_READ,
    SWEEP,
    PASS_SETTLE,
    PASS_RECORDS,
    PASS_FLUSH,
    END_SEND,
    END_FLUSH
  } sweep_state_t;

  sweep_state_t state;
  logic [15:0]  wait_count;
  logic         step_error;
  logic [3:0]   step_end_delay;
  logic         in_sweep;
  logic         queue_accept;
  logic         phy_reset_seen;      // PHY-side reset on the last edge
  logic         queue_held;          // command queue held an entry on the last edge
  logic         bc_push;
  logic [20:0]  bc_entry;
  logic         bc_wants_queue;
  logic         end_push;
  logic         records_push;
  logic         reg_pending;
  logic [20:0]  reg_entry;
  logic         reg_push;
  logic         lost_pending;
  logic         lost_push;
  logic         leave;
  logic         phy_down;
  logic         sweep_entry;
  logic [7:0]   step_code;

  tcal_sync u_tsv_ready_sync (
    .clk (clk),
    .d   (tsv_ready_async),
    .q   (tsv_ready)
  );

  // A PHY-side reset, or a TSV side that is not ready, ends the drain or
  // sweep for as long as it lasts.
  assign in_sweep = (state == SWEEP);
  assign phy_down = !phy_rst_n || !tsv_ready;
  assign leave = (state != TRAFFIC) && phy_down;
  assign sweep_entry = (state == DRAIN_READ) && read_path_empty;
  // Once DRAIN_WAIT has passed, a read half whose partner has not come is
  // left over from a group that started a beat before the other: the join
  // discards it, so that the read path can empty.
  assign read_flush = (state == DRAIN_READ);

  // MODE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      sweep_mode <= 1'b0;
      draining <= 1'b0;
      stop_nudges <= 1'b0;
      track_run <= 1'b0;
    end else begin
      write_enable <= (state == TRAFFIC) && phy_rst_n && tsv_ready;
      sweep_mode <= ((state >= SWEEP) || sweep_entry) && !leave;
      draining <= (state >= DRAIN_START) && (state <= DRAIN_READ) && !leave;
      stop_nudges <= (state != TRAFFIC) && !leave;
      track_run <= (state == TRAFFIC) && track;
    end
  end

  // BROADCAST DECODE
  always_comb begin
    bc_wants_queue = 1'b0;
    bc_entry = '0;
    if (in_sweep) begin
      case (bc_op)
        BC_DIE: begin
          bc_wants_queue = 1'b1;
          bc_entry = {2'b00, PHY_DIE, 8'd0, 5'd0, bc_arg[2:0]};
        end
        BC_LOOP: begin
          bc_wants_queue = 1'b1;
          bc_entry = {2'b00, PHY_LOOP, 8'd0, 6'd0, bc_arg[0], 1'b1};
        end
        BC_CODE: begin
          bc_wants_queue = 1'b1;
          bc_entry = {2'b00, read_eye ? PHY_SET_ALL_R : PHY_SET_ALL_W, 8'd0, bc_arg[7:0]};
        end
        default: begin
          bc_wants_queue = 1'b0;
        end
      endcase
    end
    if (state == END_SEND) begin
      bc_entry = {2'b01, PHY_LOOP, 8'd0, 8'd0};
    end
  end

  // COMMAND QUEUE WRITER
  // Sweep commands come first, then centre codes, then register commands.
  // The sequencer never sends a command while centre codes are queued.
  assign queue_accept = tsv_ready && !queue_full;
  assign end_push = (state == END_SEND) && queue_accept;
  assign bc_push = bc_wants_queue && queue_accept;
  assign records_push = records_cmd_valid && queue_accept && !bc_wants_queue && !end_push;
  assign records_cmd_ready = records_push;
  assign reg_push = reg_pending && queue_accept && !bc_wants_queue && !end_push && !records_cmd_valid;
  assign lost_push = lost_pending && queue_accept && !bc_wants_queue && !end_push &&
                     !records_cmd_valid && !reg_pending;

  always_comb begin
    queue_write = bc_push || end_push || records_push || reg_push || lost_push;
    if (bc_push || end_push) begin
      queue_data = bc_entry;
    end else if (records_push) begin
      queue_data = {2'b00, PHY_SET_LANE, records_cmd_lane, records_cmd_code};
    end else if (reg_push) begin
      queue_data = reg_entry;
    end else begin
      queue_data = {2'b11, 3'd7, 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_entry <= '0;
      lost_pending <= 1'b0;
      cmd_dropped_event <= 1'b0;
      phy_reset_seen <= 1'b0;
      queue_held <= 1'b0;
    end else begin
      phy_reset_seen <= !phy_rst_n;
      queue_held <= !queue_empty;

      // A PHY-side reset empties the command queue, so entries not yet sent are lost.
      cmd_dropped_event <= (!phy_rst_n && !phy_reset_seen && queue_held) ||
                           (bc_wants_queue && !queue_accept) ||
                           (reg_cmd_write && (!tsv_ready || (reg_pending && !reg_push))) ||
                           (reg_pending && !tsv_ready) ||
                           (reg_clear_lost && !tsv_ready) ||
                           (lost_pending && !tsv_ready);
      if (reg_cmd_write && tsv_ready && (!reg_pending || reg_push)) begin
        reg_pending <= 1'b1;
        reg_entry <= {2'b00, reg_cmd_op, reg_cmd_lane, reg_cmd_code};
      end else if (reg_push || !tsv_ready) begin
        reg_pending <= 1'b0;
      end
      if (reg_clear_lost && tsv_ready) begin
        lost_pending <= 1'b1;
      end else if (lost_push || !tsv_ready) begin
        lost_pending <= 1'b0;
      end
    end
  end

  // SWEEP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TRAFFIC;
      wait_count <= '0;
      seq_ready <= 1'b0;
      seq_abort <= 1'b0;
      aborted_event <= 1'b0;
      records_start <= 1'b0;
      records_abort <= 1'b0;
      window <= '0;
      die <= '0;
      read_eye <= 1'b0;
      code <= '0;
      step_code <= '0;
    end else begin
      aborted_event <= 1'b0;
      records_start <= 1'b0;
      records_abort <= 1'b0;
      if (leave) begin
        state <= TRAFFIC;
        seq_ready <= 1'b0;
        seq_abort <= 1'b1;
        aborted_event <= 1'b1;
        records_abort <= 1'b1;
      end else begin
        case (state)
          TRAFFIC: begin
            if ((bc_op == BC_DRAIN) && phy_down) begin
              seq_abort <= 1'b1;
              aborted_event <= 1'b1;
            end else if (bc_op == BC_DRAIN) begin
              state <= DRAIN_START;
              seq_abort <= 1'b0;
              wait_count <= 16'd3;
            end
          end
          DRAIN_START: begin
            // the stream stage still takes a beat in the first cycle
            wait_count <= wait_count - 1'b1;
            if (wait_count == '0) begin
              state <= DRAIN_WRITE;
            end
          end
          DRAIN_WRITE: begin
            if (write_path_empty) begin
              state <= DRAIN_WAIT;
              wait_count <= drain_wait;
            end
          end
          DRAIN_WAIT: begin
            wait_count <= wait_count - 1'b1;
            if (wait_count == '0) begin
              state <= DRAIN_READ;
            end
          end
          DRAIN_READ: begin
            if (read_path_empty) begin
              state <= SWEEP;
              seq_ready <= 1'b1;
            end
          end
          SWEEP: begin
            case (bc_op)
              BC_DIE: begin
                die <= bc_arg[2:0];
              end
              BC_LOOP: begin
                read_eye <= bc_arg[0];
              end
              BC_PASS: begin
                window <= bc_arg[1:0];
              end
              BC_CODE: begin
                step_code <= bc_arg[7:0];
              end
              BC_STEP_END: begin
                code <= step_code;
              end
              BC_PASS_END: begin
                state <= PASS_SETTLE;
                seq_ready <= 1'b0;
                wait_count <= 16'd40;
              end
              BC_SWEEP_END: begin
                state <= END_SEND;
                seq_ready <= 1'b0;
              end
              default: begin
                state <= SWEEP;
              end
            endcase
          end
          PASS_SETTLE: begin
            // the slices rotate their 32 lanes through the edge update after
            // the last step
            wait_count <= wait_count - 1'b1;
            if (wait_count == '0) begin
              state <= PASS_RECORDS;
              records_start <= 1'b1;
              wait_count <= 16'd2;
            end
          end
          PASS_RECORDS: begin
            if (wait_count != '0) begin
              wait_count <= wait_count - 1'b1;
            end else if (!records_busy) begin
              state <= PASS_FLUSH;
              wait_count <= 16'd3;
            end
          end
          PASS_FLUSH: begin
            // the queue's read pointer shows the last pop a few cycles late
            if (wait_count != '0) begin
              wait_count <= wait_count - 1'b1;
            end else if (queue_empty) begin
              state <= SWEEP;
              seq_ready <= 1'b1;
            end
          end
          END_SEND: begin
            if (end_push) begin
              state <= END_FLUSH;
              wait_count <= 16'd3;
            end
          end
          default: begin
            if (wait_count != '0) begin
              wait_count <= wait_count - 1'b1;
            end else if (queue_empty) begin
              state <= TRAFFIC;
            end
          end
        endcase
      end
    end
  end

  // STEP CHECK
  // The code of a step is taken with its STEP_END, since the next CODE can
  // follow at once. The edge update waits past the compare, select and count
  // stages, so that the last beat of the step has been counted.
  assign pattern_write = in_sweep && bc_w_valid;
  assign pattern_frame = (bc_op == BC_FRAME);
  assign expected_write = in_sweep && bc_e_valid;
  assign frame = in_sweep && (bc_op == BC_FRAME);
  assign step_end = in_sweep && (bc_op == BC_STEP_END);
  assign pass_start = in_sweep && (bc_op == BC_PASS);
  assign step_eval = step_end_delay[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_end_delay <= '0;
      step_error <= 1'b0;
      step_valid <= 1'b0;
      pattern_overflow <= 1'b0;
      pass_invalid <= 1'b0;
      invalid_step_event <= 1'b0;
    end else begin
      step_end_delay <= {step_end_delay[2:0], step_end};
      pattern_overflow <= (pattern_write && pattern_full) || (pattern_discards != '0);
      step_error <= (step_error && !frame) || pattern_overflow || (pattern_underflows != '0) ||
                    expected_overflow || expected_underflow;
      step_valid <= window_done && !step_error;
      invalid_step_event <= step_eval && !step_valid;
      if (pass_start) begin
        pass_invalid <= 1'b0;
      end else if ((step_eval && !step_valid) || late_beat) begin
        pass_invalid <= 1'b1;
      end
    end
  end

endmodule
