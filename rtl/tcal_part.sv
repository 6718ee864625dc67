// One channel of Bryony-TCAL: stream FIFOs, write launch, read capture and calibration.
module tcal_part #(
  parameter int SLICES = tcal_pkg::SLICES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ctl_wr_valid,
  output logic         ctl_wr_ready,
  input  logic [127:0] ctl_wr_data,
  output logic         ctl_rd_valid,
  input  logic         ctl_rd_ready,
  output logic [127:0] ctl_rd_data,

  input  logic         bc_w_valid,
  input  logic [127:0] bc_w_data,
  input  logic         bc_e_valid,
  input  logic [127:0] bc_e_data,
  input  logic [3:0]   bc_op,
  input  logic [15:0]  bc_arg,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [11:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [9:0]   rec_addr,
  output logic [31:0]  rec_data,
  output logic         seq_ready,
  output logic         seq_abort,
  output logic         core_phy_rst_n,   // phy_rst_n in the core domain, for the top's stream stages

  input  logic         phy_tsv_clk,
  input  logic         phy_tsv_clk_w0,   // launch clock of write group 0, fed from phy_tsv_clk's port
  input  logic         phy_tsv_clk_w1,   // launch clock of write group 1
  input  logic         phy_rst_n,
  output logic         phy_wclk0,
  output logic [63:0]  phy_wdata0,
  output logic         phy_wvalid0,
  output logic         phy_wclk1,
  output logic [63:0]  phy_wdata1,
  output logic         phy_wvalid1,

  input  logic         phy_rstrobe0,
  input  logic [63:0]  phy_rdata0,
  input  logic [63:0]  phy_redge0,
  input  logic         phy_rvalid0,
  input  logic [3:0]   phy_rseq0,
  input  logic [2:0]   phy_rdie0,
  input  logic         phy_rstrobe1,
  input  logic [63:0]  phy_rdata1,
  input  logic [63:0]  phy_redge1,
  input  logic         phy_rvalid1,
  input  logic [3:0]   phy_rseq1,
  input  logic [2:0]   phy_rdie1,

  output logic         phy_cmd_valid,
  output logic [2:0]   phy_cmd_op,
  output logic [7:0]   phy_cmd_lane,
  output logic [7:0]   phy_cmd_code
);

  // CLOCKS
  logic clk_c;
  logic clk_t;
  logic clk_w0;
  logic clk_w1;
  logic clk_s0;
  logic clk_s1;

  tcal_clk_mux u_clk_mux_core (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_c)
  );

  tcal_clk_mux u_clk_mux_tsv (
    .clk_func  (phy_tsv_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_t)
  );

  tcal_clk_mux u_clk_mux_w0 (
    .clk_func  (phy_tsv_clk_w0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_w0)
  );

  tcal_clk_mux u_clk_mux_w1 (
    .clk_func  (phy_tsv_clk_w1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_w1)
  );

  tcal_clk_mux u_clk_mux_rstb0 (
    .clk_func  (phy_rstrobe0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_s0)
  );

  tcal_clk_mux u_clk_mux_rstb1 (
    .clk_func  (phy_rstrobe1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_s1)
  );

  // The chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESETS
  // Each domain synchronizes both resets. A FIFO side is held in reset while
  // either reset is asserted, so both sides of every crossing clear together.
  logic core_rst_n;
  logic tsv_rst_n;
  logic tsv_core_rst_n;
  logic s0_rst_n;
  logic s0_core_rst_n;
  logic s1_rst_n;
  logic s1_core_rst_n;
  logic core_both_n;
  logic tsv_both_n;
  logic s0_both_n;
  logic s1_both_n;

  tcal_rst_sync u_rst_core_core (.clk(clk_c), .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  tcal_rst_sync u_rst_phy_core (.clk(clk_c), .rst_in_n(phy_rst_n), .rst_out_n(core_phy_rst_n));
  tcal_rst_sync u_rst_phy_tsv (.clk(clk_t), .rst_in_n(phy_rst_n), .rst_out_n(tsv_rst_n));
  tcal_rst_sync u_rst_core_tsv (.clk(clk_t), .rst_in_n(rst_core_n), .rst_out_n(tsv_core_rst_n));
  tcal_rst_sync u_rst_phy_rstb0 (.clk(clk_s0), .rst_in_n(phy_rst_n), .rst_out_n(s0_rst_n));
  tcal_rst_sync u_rst_core_rstb0 (.clk(clk_s0), .rst_in_n(rst_core_n), .rst_out_n(s0_core_rst_n));
  tcal_rst_sync u_rst_phy_rstb1 (.clk(clk_s1), .rst_in_n(phy_rst_n), .rst_out_n(s1_rst_n));
  tcal_rst_sync u_rst_core_rstb1 (.clk(clk_s1), .rst_in_n(rst_core_n), .rst_out_n(s1_core_rst_n));

  assign core_both_n = core_rst_n && core_phy_rst_n;
  assign tsv_both_n = tsv_rst_n && tsv_core_rst_n;
  assign s0_both_n = s0_rst_n && s0_core_rst_n;
  assign s1_both_n = s1_rst_n && s1_core_rst_n;

  // REGISTERS
  logic         track;
  logic [5:0]   wsel;
  logic [127:0] winv;
  logic [5:0]   threshold;
  logic [15:0]  dwell;
  logic [15:0]  drain_wait;
  logic [7:0]   err_limit;
  logic         reg_cmd_write;
  logic [2:0]   reg_cmd_op;
  logic [7:0]   reg_cmd_lane;
  logic [7:0]   reg_cmd_code;
  logic         reg_clear_lost;
  logic [3:0]   drop0_delta;
  logic [3:0]   drop1_delta;
  logic [1:0]   join_losses;
  logic [3:0]   nudge_drop_delta;
  logic [3:0]   nudge0_delta;
  logic [3:0]   nudge1_delta;
  logic         pattern_overflow;
  logic [3:0]   pattern_underflows;
  logic         expected_overflow;
  logic         expected_underflow;
  logic         late_beat;
  logic         aborted_event;
  logic         cmd_dropped_event;
  logic         invalid_step_event;
  logic         calibration_lost;
  logic         sweep_mode;
  logic         draining;
  logic         tsv_ready;
  logic         tsv_ready_core;

  tcal_regs #(.SLICES(SLICES)) u_regs (
    .clk                    (clk_c),
    .rst_n                  (core_rst_n),
    .cfg_req_valid          (cfg_req_valid),
    .cfg_req_write          (cfg_req_write),
    .cfg_req_addr           (cfg_req_addr),
    .cfg_req_wdata          (cfg_req_wdata),
    .cfg_rsp_valid          (cfg_rsp_valid),
    .cfg_rsp_rdata          (cfg_rsp_rdata),
    .track                  (track),
    .wsel                   (wsel),
    .winv                   (winv),
    .threshold              (threshold),
    .dwell                  (dwell),
    .drain_wait             (drain_wait),
    .err_limit              (err_limit),
    .phy_cmd_write          (reg_cmd_write),
    .phy_cmd_op             (reg_cmd_op),
    .phy_cmd_lane           (reg_cmd_lane),
    .phy_cmd_code           (reg_cmd_code),
    .clear_lost             (reg_clear_lost),
    .drop0_delta            (drop0_delta),
    .drop1_delta            (drop1_delta),
    .join_losses            (join_losses),
    .nudge_drop_delta       (nudge_drop_delta),
    .nudge0_delta           (nudge0_delta),
    .nudge1_delta           (nudge1_delta),
    .pattern_overflow       (pattern_overflow),
    .pattern_underflows     (pattern_underflows),
    .expected_overflow      (expected_overflow),
    .expected_underflow     (expected_underflow || late_beat),
    .aborted_event          (aborted_event),
    .cmd_dropped_event      (cmd_dropped_event),
    .invalid_step_event     (invalid_step_event),
    .calibration_lost_async (calibration_lost),
    .sweep_mode             (sweep_mode),
    .draining               (draining),
    .tsv_ready              (tsv_ready_core)
  );

  // BROADCAST INPUT
  logic         bc_w_valid_q;
  logic [127:0] bc_w_data_q;
  logic         bc_e_valid_q;
  logic [127:0] bc_e_data_q;
  logic [3:0]   bc_op_q;
  logic [15:0]  bc_arg_q;

  tcal_bc_input u_bc_input (
    .clk        (clk_c),
    .rst_n      (core_rst_n),
    .bc_w_valid (bc_w_valid),
    .bc_w_data  (bc_w_data),
    .bc_e_valid (bc_e_valid),
    .bc_e_data  (bc_e_data),
    .bc_op      (bc_op),
    .bc_arg     (bc_arg),
    .w_valid    (bc_w_valid_q),
    .w_data     (bc_w_data_q),
    .e_valid    (bc_e_valid_q),
    .e_data     (bc_e_data_q),
    .op         (bc_op_q),
    .arg        (bc_arg_q)
  );

  // SWEEP CONTROL
  logic         write_enable;
  logic         stop_nudges;
  logic         track_run;
  logic         write_path_empty;
  logic         read_path_empty;
  logic         read_flush;
  logic         pattern_write;
  logic         pattern_frame;
  logic         pattern_full;
  logic         expected_write;
  logic [3:0]   pattern_discards;
  logic         window_done;
  logic         frame;
  logic         step_end;
  logic         pass_start;
  logic         step_eval;
  logic         step_valid;
  logic [7:0]   sweep_code;
  logic [1:0]   window;
  logic [2:0]   die;
  logic         read_eye;
  logic         pass_invalid;
  logic         records_start;
  logic         records_abort;
  logic         records_busy;
  logic         records_cmd_valid;
  logic [7:0]   records_cmd_lane;
  logic [7:0]   records_cmd_code;
  logic         records_cmd_ready;
  logic         queue_write;
  logic [20:0]  queue_wdata;
  logic         queue_full;
  logic         queue_wr_empty;

  tcal_sweep_ctrl u_sweep (
    .clk                (clk_c),
    .rst_n              (core_rst_n),
    .phy_rst_n          (core_phy_rst_n),
    .tsv_ready_async    (tsv_ready),
    .tsv_ready          (tsv_ready_core),
    .bc_op              (bc_op_q),
    .bc_arg             (bc_arg_q),
    .bc_w_valid         (bc_w_valid_q),
    .bc_e_valid         (bc_e_valid_q),
    .track              (track),
    .drain_wait         (drain_wait),
    .write_enable       (write_enable),
    .sweep_mode         (sweep_mode),
    .draining           (draining),
    .stop_nudges        (stop_nudges),
    .track_run          (track_run),
    .seq_ready          (seq_ready),
    .seq_abort          (seq_abort),
    .aborted_event      (aborted_event),
    .cmd_dropped_event  (cmd_dropped_event),
    .invalid_step_event (invalid_step_event),
    .write_path_empty   (write_path_empty),
    .read_path_empty    (read_path_empty),
    .read_flush         (read_flush),
    .pattern_write      (pattern_write),
    .pattern_frame      (pattern_frame),
    .pattern_full       (pattern_full),
    .pattern_overflow   (pattern_overflow),
    .pattern_underflows (pattern_underflows),
    .pattern_discards   (pattern_discards),
    .expected_write     (expected_write),
    .expected_overflow  (expected_overflow),
    .expected_underflow (expected_underflow),
    .window_done        (window_done),
    .late_beat          (late_beat),
    .frame              (frame),
    .step_end           (step_end),
    .pass_start         (pass_start),
    .step_eval          (step_eval),
    .step_valid         (step_valid),
    .code               (sweep_code),
    .window             (window),
    .die                (die),
    .read_eye           (read_eye),
    .pass_invalid       (pass_invalid),
    .records_start      (records_start),
    .records_abort      (records_abort),
    .records_busy       (records_busy),
    .records_cmd_valid  (records_cmd_valid),
    .records_cmd_lane   (records_cmd_lane),
    .records_cmd_code   (records_cmd_code),
    .records_cmd_ready  (records_cmd_ready),
    .reg_cmd_write      (reg_cmd_write),
    .reg_cmd_op         (reg_cmd_op),
    .reg_cmd_lane       (reg_cmd_lane),
    .reg_cmd_code       (reg_cmd_code),
    .reg_clear_lost     (reg_clear_lost),
    .queue_write        (queue_write),
    .queue_data         (queue_wdata),
    .queue_full         (queue_full),
    .queue_empty        (queue_wr_empty)
  );

  // WRITE STREAM
  logic         wr_stage_valid;
  logic [127:0] wr_stage_data;
  logic         wr_stage_empty;
  logic         stream_full;
  logic         stream_wr_empty;
  logic         stream_empty;
  logic [127:0] stream_data;
  logic         stream_pop;

  tcal_skid #(.WIDTH(128)) u_wr_stage (
    .clk       (clk_c),
    .rst_n     (core_both_n),
    .enable    (write_enable),
    .in_valid  (ctl_wr_valid),
    .in_ready  (ctl_wr_ready),
    .in_data   (ctl_wr_data),
    .out_valid (wr_stage_valid),
    .out_ready (!stream_full),
    .out_data  (wr_stage_data),
    .empty     (wr_stage_empty)
  );

  tcal_afifo #(.WIDTH(128), .ADDR_BITS(3)) u_stream_fifo (
    .wr_clk   (clk_c),
    .wr_rst_n (core_both_n),
    .wr_en    (wr_stage_valid),
    .wr_data  (wr_stage_data),
    .wr_full  (stream_full),
    .wr_empty (stream_wr_empty),
    .rd_clk   (clk_t),
    .rd_rst_n (tsv_both_n),
    .rd_en    (stream_pop),
    .rd_data  (stream_data),
    .rd_empty (stream_empty),
    .rd_count ()
  );

  assign write_path_empty = wr_stage_empty && stream_wr_empty;

  // PATTERN STREAM
  logic         pattern_empty;
  logic [128:0] pattern_data;
  logic [4:0]   pattern_count;
  logic         pattern_pop;
  logic         underflow_event;
  logic         discard_event;

  tcal_afifo #(.WIDTH(129), .ADDR_BITS(4)) u_pattern_fifo (
    .wr_clk   (clk_c),
    .wr_rst_n (core_both_n),
    .wr_en    (pattern_write),
    .wr_data  ({pattern_frame, bc_w_data_q}),
    .wr_full  (pattern_full),
    .wr_empty (),
    .rd_clk   (clk_t),
    .rd_rst_n (tsv_both_n),
    .rd_en    (pattern_pop),
    .rd_data  (pattern_data),
    .rd_empty (pattern_empty),
    .rd_count (pattern_count)
  );

  tcal_event_cross u_underflow_cross (
    .src_clk   (clk_t),
    .src_rst_n (tsv_both_n),
    .src_event (underflow_event),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (pattern_underflows)
  );

  tcal_event_cross u_discard_cross (
    .src_clk   (clk_t),
    .src_rst_n (tsv_both_n),
    .src_event (discard_event),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (pattern_discards)
  );

  // WRITE SELECT AND LAUNCH
  logic [5:0]   wsel_tsv;
  logic [127:0] winv_tsv;
  logic [1:0]   sel_valid;
  logic [127:0] sel_data;
  logic         sel_frame;

  tcal_cfg_cross #(.WIDTH(134), .RESET('0)) u_write_cfg (
    .src_clk   (clk_c),
    .src_rst_n (core_both_n),
    .src_data  ({winv, wsel}),
    .dst_clk   (clk_t),
    .dst_rst_n (tsv_both_n),
    .dst_data  ({winv_tsv, wsel_tsv})
  );

  tcal_write_select u_select (
    .clk             (clk_t),
    .rst_n           (tsv_both_n),
    .sweep_async     (sweep_mode),
    .wsel            (wsel_tsv),
    .invert          (winv_tsv),
    .stream_empty    (stream_empty),
    .stream_data     (stream_data),
    .stream_pop      (stream_pop),
    .pattern_empty   (pattern_empty),
    .pattern_data    (pattern_data),
    .pattern_count   (pattern_count),
    .pattern_pop     (pattern_pop),
    .underflow_event (underflow_event),
    .discard_event   (discard_event),
    .sel_valid       (sel_valid),
    .sel_data        (sel_data),
    .sel_frame       (sel_frame)
  );

  tcal_write_launch u_launch0 (
    .clk_tsv     (clk_w0),
    .rst_n       (tsv_rst_n),
    .valid_rst_n (tsv_both_n),
    .sel_valid  (sel_valid[0]),
    .sel_data   (sel_data[63:0]),
    .phy_wclk   (phy_wclk0),
    .phy_wvalid (phy_wvalid0),
    .phy_wdata  (phy_wdata0)
  );

  tcal_write_launch u_launch1 (
    .clk_tsv     (clk_w1),
    .rst_n       (tsv_rst_n),
    .valid_rst_n (tsv_both_n),
    .sel_valid  (sel_valid[1]),
    .sel_data   (sel_data[127:64]),
    .phy_wclk   (phy_wclk1),
    .phy_wvalid (phy_wvalid1),
    .phy_wdata  (phy_wdata1)
  );

  // PHY COMMANDS
  logic        queue_empty;
  logic [20:0] queue_rdata;
  logic        queue_pop;
  logic        nudge0_request;
  logic [7:0]  nudge0_lane;
  logic [7:0]  nudge0_code;
  logic        nudge0_ack;
  logic        nudge1_request;
  logic [7:0]  nudge1_lane;
  logic [7:0]  nudge1_code;
  logic        nudge1_ack;
  logic        nudge0_sent;
  logic        nudge1_sent;
  logic        nudge_dropped;

  tcal_afifo #(.WIDTH(21), .ADDR_BITS(3)) u_cmd_queue (
    .wr_clk   (clk_c),
    .wr_rst_n (core_both_n),
    .wr_en    (queue_write),
    .wr_data  (queue_wdata),
    .wr_full  (queue_full),
    .wr_empty (queue_wr_empty),
    .rd_clk   (clk_t),
    .rd_rst_n (tsv_both_n),
    .rd_en    (queue_pop),
    .rd_data  (queue_rdata),
    .rd_empty (queue_empty),
    .rd_count ()
  );

  tcal_cmd_arbiter u_arbiter (
    .clk              (clk_t),
    .rst_n            (tsv_rst_n),
    .core_rst_n       (tsv_core_rst_n),
    .drain_async      (stop_nudges),
    .frame            (sel_frame),
    .queue_empty      (queue_empty),
    .queue_data       (queue_rdata),
    .queue_pop        (queue_pop),
    .nudge0_request   (nudge0_request),
    .nudge0_lane      (nudge0_lane),
    .nudge0_code      (nudge0_code),
    .nudge0_ack       (nudge0_ack),
    .nudge1_request   (nudge1_request),
    .nudge1_lane      (nudge1_lane),
    .nudge1_code      (nudge1_code),
    .nudge1_ack       (nudge1_ack),
    .phy_cmd_valid    (phy_cmd_valid),
    .phy_cmd_op       (phy_cmd_op),
    .phy_cmd_lane     (phy_cmd_lane),
    .phy_cmd_code     (phy_cmd_code),
    .ready            (tsv_ready),
    .calibration_lost (calibration_lost),
    .nudge0_sent      (nudge0_sent),
    .nudge1_sent      (nudge1_sent),
    .nudge_dropped    (nudge_dropped)
  );

  tcal_event_cross u_nudge0_cross (
    .src_clk   (clk_t),
    .src_rst_n (tsv_rst_n),
    .src_event (nudge0_sent),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (nudge0_delta)
  );

  tcal_event_cross u_nudge1_cross (
    .src_clk   (clk_t),
    .src_rst_n (tsv_rst_n),
    .src_event (nudge1_sent),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (nudge1_delta)
  );

  tcal_event_cross u_nudge_drop_cross (
    .src_clk   (clk_t),
    .src_rst_n (tsv_rst_n),
    .src_event (nudge_dropped),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (nudge_drop_delta)
  );

  // READ CAPTURE
  logic [63:0] cap0_data;
  logic [63:0] cap0_edge;
  logic        cap0_valid;
  logic [3:0]  cap0_seq;
  logic [2:0]  cap0_die;
  logic [63:0] cap1_data;
  logic [63:0] cap1_edge;
  logic        cap1_valid;
  logic [3:0]  cap1_seq;
  logic [2:0]  cap1_die;

  tcal_read_capture u_capture0 (
    .clk_strobe (clk_s0),
    .phy_rdata  (phy_rdata0),
    .phy_redge  (phy_redge0),
    .phy_rvalid (phy_rvalid0),
    .phy_rseq   (phy_rseq0),
    .phy_rdie   (phy_rdie0),
    .cap_data   (cap0_data),
    .cap_edge   (cap0_edge),
    .cap_valid  (cap0_valid),
    .cap_seq    (cap0_seq),
    .cap_die    (cap0_die)
  );

  tcal_read_capture u_capture1 (
    .clk_strobe (clk_s1),
    .phy_rdata  (phy_rdata1),
    .phy_redge  (phy_redge1),
    .phy_rvalid (phy_rvalid1),
    .phy_rseq   (phy_rseq1),
    .phy_rdie   (phy_rdie1),
    .cap_data   (cap1_data),
    .cap_edge   (cap1_edge),
    .cap_valid  (cap1_valid),
    .cap_seq    (cap1_seq),
    .cap_die    (cap1_die)
  );

  // READ FIFOS AND JOIN
  logic         drop0_event;
  logic         drop1_event;
  logic         hold;
  logic         refuse0;
  logic         refuse1;
  logic         head0_pop;
  logic         head0_valid;
  logic [3:0]   head0_seq;
  logic [63:0]  head0_data;
  logic         read0_empty;
  logic         head1_pop;
  logic         head1_valid;
  logic [3:0]   head1_seq;
  logic [63:0]  head1_data;
  logic         read1_empty;
  logic         join_valid;
  logic         join_ready;
  logic [127:0] join_data;
  logic         rd_stage_ready;
  logic         rd_stage_empty;

  tcal_read_fifo u_read_fifo0 (
    .clk_strobe   (clk_s0),
    .strobe_rst_n (s0_both_n),
    .cap_valid    (cap0_valid),
    .cap_seq      (cap0_seq),
    .cap_data     (cap0_data),
    .drop_event   (drop0_event),
    .clk_core     (clk_c),
    .core_rst_n   (core_both_n),
    .hold         (hold),
    .refuse_sync  (refuse0),
    .head_pop     (head0_pop),
    .head_valid   (head0_valid),
    .head_seq     (head0_seq),
    .head_data    (head0_data),
    .empty        (read0_empty)
  );

  tcal_read_fifo u_read_fifo1 (
    .clk_strobe   (clk_s1),
    .strobe_rst_n (s1_both_n),
    .cap_valid    (cap1_valid),
    .cap_seq      (cap1_seq),
    .cap_data     (cap1_data),
    .drop_event   (drop1_event),
    .clk_core     (clk_c),
    .core_rst_n   (core_both_n),
    .hold         (hold),
    .refuse_sync  (refuse1),
    .head_pop     (head1_pop),
    .head_valid   (head1_valid),
    .head_seq     (head1_seq),
    .head_data    (head1_data),
    .empty        (read1_empty)
  );

  tcal_event_cross u_drop0_cross (
    .src_clk   (clk_s0),
    .src_rst_n (s0_both_n),
    .src_event (drop0_event),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (drop0_delta)
  );

  tcal_event_cross u_drop1_cross (
    .src_clk   (clk_s1),
    .src_rst_n (s1_both_n),
    .src_event (drop1_event),
    .dst_clk   (clk_c),
    .dst_rst_n (core_both_n),
    .dst_delta (drop1_delta)
  );

  tcal_read_join u_join (
    .clk         (clk_c),
    .rst_n       (core_both_n),
    .out_rst_n   (core_rst_n),
    .head0_valid (head0_valid),
    .head0_seq   (head0_seq),
    .head0_data  (head0_data),
    .head0_pop   (head0_pop),
    .empty0      (read0_empty),
    .refuse0     (refuse0),
    .head1_valid (head1_valid),
    .head1_seq   (head1_seq),
    .head1_data  (head1_data),
    .head1_pop   (head1_pop),
    .empty1      (read1_empty),
    .refuse1     (refuse1),
    .flush       (read_flush),
    .hold        (hold),
    .loss_count  (join_losses),
    .out_valid   (join_valid),
    .out_ready   (join_ready),
    .out_data    (join_data)
  );

  // In a sweep every joined beat goes to the checker, which never stalls.
  // Joined beats stay through a PHY-side reset, because a beat offered on
  // ctl_rd_valid is never withdrawn.
  // A looped beat can still sit in the join when an abort ends the sweep, so
  // beats are swallowed after a sweep until the join is empty and the PHY side
  // is out of reset; traffic cannot return before then.
  logic read_swallow;

  always_ff @(posedge clk_c) begin
    if (!core_rst_n) begin
      read_swallow <= 1'b0;
    end else if (sweep_mode) begin
      read_swallow <= 1'b1;
    end else if (!join_valid && core_phy_rst_n) begin
      read_swallow <= 1'b0;
    end
  end

  assign join_ready = sweep_mode || read_swallow || rd_stage_ready;

  tcal_skid #(.WIDTH(128)) u_rd_stage (
    .clk       (clk_c),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (join_valid && !sweep_mode && !read_swallow),
    .in_ready  (rd_stage_ready),
    .in_data   (join_data),
    .out_valid (ctl_rd_valid),
    .out_ready (ctl_rd_ready),
    .out_data  (ctl_rd_data),
    .empty     (rd_stage_empty)
  );

  assign read_path_empty = read0_empty && read1_empty && !join_valid && rd_stage_empty;

  // DRIFT TRACKERS
  logic [5:0]  threshold_s0;
  logic [15:0] dwell_s0;
  logic [5:0]  threshold_s1;
  logic [15:0] dwell_s1;

  tcal_cfg_cross #(.WIDTH(22), .RESET({16'd1024, 6'd16})) u_track_cfg0 (
    .src_clk   (clk_c),
    .src_rst_n (core_both_n),
    .src_data  ({dwell, threshold}),
    .dst_clk   (clk_s0),
    .dst_rst_n (s0_both_n),
    .dst_data  ({dwell_s0, threshold_s0})
  );

  tcal_cfg_cross #(.WIDTH(22), .RESET({16'd1024, 6'd16})) u_track_cfg1 (
    .src_clk   (clk_c),
    .src_rst_n (core_both_n),
    .src_data  ({dwell, threshold}),
    .dst_clk   (clk_s1),
    .dst_rst_n (s1_both_n),
    .dst_data  ({dwell_s1, threshold_s1})
  );

  tcal_drift_tracker #(.GROUP(0)) u_tracker0 (
    .clk           (clk_s0),
    .rst_n         (s0_rst_n),
    .run_async     (track_run),
    .threshold     (threshold_s0),
    .dwell         (dwell_s0),
    .cap_valid     (cap0_valid),
    .cap_die       (cap0_die),
    .cap_edge      (cap0_edge),
    .nudge_request (nudge0_request),
    .nudge_lane    (nudge0_lane),
    .nudge_code    (nudge0_code),
    .nudge_ack     (nudge0_ack)
  );

  tcal_drift_tracker #(.GROUP(1)) u_tracker1 (
    .clk           (clk_s1),
    .rst_n         (s1_rst_n),
    .run_async     (track_run),
    .threshold     (threshold_s1),
    .dwell         (dwell_s1),
    .cap_valid     (cap1_valid),
    .cap_die       (cap1_die),
    .cap_edge      (cap1_edge),
    .nudge_request (nudge1_request),
    .nudge_lane    (nudge1_lane),
    .nudge_code    (nudge1_code),
    .nudge_ack     (nudge1_ack)
  );

  // CHECKER
  logic [127:0] expected_data;
  logic         expected_pop;
  logic         err_valid;
  logic [127:0] err;

  tcal_expected_fifo #(.WIDTH(128), .DEPTH(8)) u_expected (
    .clk       (clk_c),
    .rst_n     (core_rst_n),
    .clear     (frame),
    .wr_en     (expected_write),
    .wr_data   (bc_e_data_q),
    .rd_en     (expected_pop),
    .rd_data   (expected_data),
    .overflow  (expected_overflow),
    .underflow (expected_underflow)
  );

  tcal_check_compare u_compare (
    .clk          (clk_c),
    .rst_n        (core_rst_n),
    .frame        (frame),
    .step_end     (step_end),
    .beat_valid   (join_valid && sweep_mode),
    .beat_data    (join_data),
    .expected     (expected_data),
    .invert       (winv),
    .expected_pop (expected_pop),
    .err_valid    (err_valid),
    .err          (err),
    .window_done  (window_done),
    .late_beat    (late_beat)
  );

  logic [SLICES-1:0] read_next;
  logic [7:0] read_low [SLICES];
  logic [7:0] read_high [SLICES];
  logic       read_none [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tcal_checker_slice #(.SLICES(SLICES), .INDEX(s)) u_slice (
      .clk        (clk_c),
      .rst_n      (core_rst_n),
      .window     (window),
      .err_valid  (err_valid),
      .err        (err),
      .frame      (frame),
      .pass_start (pass_start),
      .step_eval  (step_eval),
      .step_valid (step_valid),
      .code       (sweep_code),
      .err_limit  (err_limit),
      .read_next  (read_next[s]),
      .read_low   (read_low[s]),
      .read_high  (read_high[s]),
      .read_none  (read_none[s])
    );
  end

  tcal_record_writer #(.SLICES(SLICES)) u_records (
    .clk          (clk_c),
    .rst_n        (core_rst_n),
    .start        (records_start),
    .abort        (records_abort),
    .window       (window),
    .die          (die),
    .read_eye     (read_eye),
    .pass_invalid (pass_invalid),
    .busy         (records_busy),
    .read_next    (read_next),
    .read_low     (read_low),
    .read_high    (read_high),
    .read_none    (read_none),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .cmd_valid    (records_cmd_valid),
    .cmd_ready    (records_cmd_ready),
    .cmd_lane     (records_cmd_lane),
    .cmd_code     (records_cmd_code)
  );

endmodule
