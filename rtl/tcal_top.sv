// Top level of Bryony-TCAL: eight channel partitions with the shared sweep, pattern, eye and packet logic.
module tcal_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,       // bits 35:32 feed the top's own chains after stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,

  // PACKETS
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [63:0]  pkt_in_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic [63:0]  pkt_out_data,

  // CONTROLLER 0
  input  logic         ctl0_wr_valid,
  output logic         ctl0_wr_ready,
  input  logic [127:0] ctl0_wr_data,
  output logic         ctl0_rd_valid,
  input  logic         ctl0_rd_ready,
  output logic [127:0] ctl0_rd_data,

  // CONTROLLER 1
  input  logic         ctl1_wr_valid,
  output logic         ctl1_wr_ready,
  input  logic [127:0] ctl1_wr_data,
  output logic         ctl1_rd_valid,
  input  logic         ctl1_rd_ready,
  output logic [127:0] ctl1_rd_data,

  // CONTROLLER 2
  input  logic         ctl2_wr_valid,
  output logic         ctl2_wr_ready,
  input  logic [127:0] ctl2_wr_data,
  output logic         ctl2_rd_valid,
  input  logic         ctl2_rd_ready,
  output logic [127:0] ctl2_rd_data,

  // CONTROLLER 3
  input  logic         ctl3_wr_valid,
  output logic         ctl3_wr_ready,
  input  logic [127:0] ctl3_wr_data,
  output logic         ctl3_rd_valid,
  input  logic         ctl3_rd_ready,
  output logic [127:0] ctl3_rd_data,

  // CONTROLLER 4
  input  logic         ctl4_wr_valid,
  output logic         ctl4_wr_ready,
  input  logic [127:0] ctl4_wr_data,
  output logic         ctl4_rd_valid,
  input  logic         ctl4_rd_ready,
  output logic [127:0] ctl4_rd_data,

  // CONTROLLER 5
  input  logic         ctl5_wr_valid,
  output logic         ctl5_wr_ready,
  input  logic [127:0] ctl5_wr_data,
  output logic         ctl5_rd_valid,
  input  logic         ctl5_rd_ready,
  output logic [127:0] ctl5_rd_data,

  // CONTROLLER 6
  input  logic         ctl6_wr_valid,
  output logic         ctl6_wr_ready,
  input  logic [127:0] ctl6_wr_data,
  output logic         ctl6_rd_valid,
  input  logic         ctl6_rd_ready,
  output logic [127:0] ctl6_rd_data,

  // CONTROLLER 7
  input  logic         ctl7_wr_valid,
  output logic         ctl7_wr_ready,
  input  logic [127:0] ctl7_wr_data,
  output logic         ctl7_rd_valid,
  input  logic         ctl7_rd_ready,
  output logic [127:0] ctl7_rd_data,

  // PHY 0
  input  logic         phy0_tsv_clk,
  input  logic         phy0_rst_n,
  output logic         phy0_wclk0,
  output logic [63:0]  phy0_wdata0,
  output logic         phy0_wvalid0,
  output logic         phy0_wclk1,
  output logic [63:0]  phy0_wdata1,
  output logic         phy0_wvalid1,
  input  logic         phy0_rstrobe0,
  input  logic [63:0]  phy0_rdata0,
  input  logic [63:0]  phy0_redge0,
  input  logic         phy0_rvalid0,
  input  logic [3:0]   phy0_rseq0,
  input  logic [2:0]   phy0_rdie0,
  input  logic         phy0_rstrobe1,
  input  logic [63:0]  phy0_rdata1,
  input  logic [63:0]  phy0_redge1,
  input  logic         phy0_rvalid1,
  input  logic [3:0]   phy0_rseq1,
  input  logic [2:0]   phy0_rdie1,
  output logic         phy0_cmd_valid,
  output logic [2:0]   phy0_cmd_op,
  output logic [7:0]   phy0_cmd_lane,
  output logic [7:0]   phy0_cmd_code,

  // PHY 1
  input  logic         phy1_tsv_clk,
  input  logic         phy1_rst_n,
  output logic         phy1_wclk0,
  output logic [63:0]  phy1_wdata0,
  output logic         phy1_wvalid0,
  output logic         phy1_wclk1,
  output logic [63:0]  phy1_wdata1,
  output logic         phy1_wvalid1,
  input  logic         phy1_rstrobe0,
  input  logic [63:0]  phy1_rdata0,
  input  logic [63:0]  phy1_redge0,
  input  logic         phy1_rvalid0,
  input  logic [3:0]   phy1_rseq0,
  input  logic [2:0]   phy1_rdie0,
  input  logic         phy1_rstrobe1,
  input  logic [63:0]  phy1_rdata1,
  input  logic [63:0]  phy1_redge1,
  input  logic         phy1_rvalid1,
  input  logic [3:0]   phy1_rseq1,
  input  logic [2:0]   phy1_rdie1,
  output logic         phy1_cmd_valid,
  output logic [2:0]   phy1_cmd_op,
  output logic [7:0]   phy1_cmd_lane,
  output logic [7:0]   phy1_cmd_code,

  // PHY 2
  input  logic         phy2_tsv_clk,
  input  logic         phy2_rst_n,
  output logic         phy2_wclk0,
  output logic [63:0]  phy2_wdata0,
  output logic         phy2_wvalid0,
  output logic         phy2_wclk1,
  output logic [63:0]  phy2_wdata1,
  output logic         phy2_wvalid1,
  input  logic         phy2_rstrobe0,
  input  logic [63:0]  phy2_rdata0,
  input  logic [63:0]  phy2_redge0,
  input  logic         phy2_rvalid0,
  input  logic [3:0]   phy2_rseq0,
  input  logic [2:0]   phy2_rdie0,
  input  logic         phy2_rstrobe1,
  input  logic [63:0]  phy2_rdata1,
  input  logic [63:0]  phy2_redge1,
  input  logic         phy2_rvalid1,
  input  logic [3:0]   phy2_rseq1,
  input  logic [2:0]   phy2_rdie1,
  output logic         phy2_cmd_valid,
  output logic [2:0]   phy2_cmd_op,
  output logic [7:0]   phy2_cmd_lane,
  output logic [7:0]   phy2_cmd_code,

  // PHY 3
  input  logic         phy3_tsv_clk,
  input  logic         phy3_rst_n,
  output logic         phy3_wclk0,
  output logic [63:0]  phy3_wdata0,
  output logic         phy3_wvalid0,
  output logic         phy3_wclk1,
  output logic [63:0]  phy3_wdata1,
  output logic         phy3_wvalid1,
  input  logic         phy3_rstrobe0,
  input  logic [63:0]  phy3_rdata0,
  input  logic [63:0]  phy3_redge0,
  input  logic         phy3_rvalid0,
  input  logic [3:0]   phy3_rseq0,
  input  logic [2:0]   phy3_rdie0,
  input  logic         phy3_rstrobe1,
  input  logic [63:0]  phy3_rdata1,
  input  logic [63:0]  phy3_redge1,
  input  logic         phy3_rvalid1,
  input  logic [3:0]   phy3_rseq1,
  input  logic [2:0]   phy3_rdie1,
  output logic         phy3_cmd_valid,
  output logic [2:0]   phy3_cmd_op,
  output logic [7:0]   phy3_cmd_lane,
  output logic [7:0]   phy3_cmd_code,

  // PHY 4
  input  logic         phy4_tsv_clk,
  input  logic         phy4_rst_n,
  output logic         phy4_wclk0,
  output logic [63:0]  phy4_wdata0,
  output logic         phy4_wvalid0,
  output logic         phy4_wclk1,
  output logic [63:0]  phy4_wdata1,
  output logic         phy4_wvalid1,
  input  logic         phy4_rstrobe0,
  input  logic [63:0]  phy4_rdata0,
  input  logic [63:0]  phy4_redge0,
  input  logic         phy4_rvalid0,
  input  logic [3:0]   phy4_rseq0,
  input  logic [2:0]   phy4_rdie0,
  input  logic         phy4_rstrobe1,
  input  logic [63:0]  phy4_rdata1,
  input  logic [63:0]  phy4_redge1,
  input  logic         phy4_rvalid1,
  input  logic [3:0]   phy4_rseq1,
  input  logic [2:0]   phy4_rdie1,
  output logic         phy4_cmd_valid,
  output logic [2:0]   phy4_cmd_op,
  output logic [7:0]   phy4_cmd_lane,
  output logic [7:0]   phy4_cmd_code,

  // PHY 5
  input  logic         phy5_tsv_clk,
  input  logic         phy5_rst_n,
  output logic         phy5_wclk0,
  output logic [63:0]  phy5_wdata0,
  output logic         phy5_wvalid0,
  output logic         phy5_wclk1,
  output logic [63:0]  phy5_wdata1,
  output logic         phy5_wvalid1,
  input  logic         phy5_rstrobe0,
  input  logic [63:0]  phy5_rdata0,
  input  logic [63:0]  phy5_redge0,
  input  logic         phy5_rvalid0,
  input  logic [3:0]   phy5_rseq0,
  input  logic [2:0]   phy5_rdie0,
  input  logic         phy5_rstrobe1,
  input  logic [63:0]  phy5_rdata1,
  input  logic [63:0]  phy5_redge1,
  input  logic         phy5_rvalid1,
  input  logic [3:0]   phy5_rseq1,
  input  logic [2:0]   phy5_rdie1,
  output logic         phy5_cmd_valid,
  output logic [2:0]   phy5_cmd_op,
  output logic [7:0]   phy5_cmd_lane,
  output logic [7:0]   phy5_cmd_code,

  // PHY 6
  input  logic         phy6_tsv_clk,
  input  logic         phy6_rst_n,
  output logic         phy6_wclk0,
  output logic [63:0]  phy6_wdata0,
  output logic         phy6_wvalid0,
  output logic         phy6_wclk1,
  output logic [63:0]  phy6_wdata1,
  output logic         phy6_wvalid1,
  input  logic         phy6_rstrobe0,
  input  logic [63:0]  phy6_rdata0,
  input  logic [63:0]  phy6_redge0,
  input  logic         phy6_rvalid0,
  input  logic [3:0]   phy6_rseq0,
  input  logic [2:0]   phy6_rdie0,
  input  logic         phy6_rstrobe1,
  input  logic [63:0]  phy6_rdata1,
  input  logic [63:0]  phy6_redge1,
  input  logic         phy6_rvalid1,
  input  logic [3:0]   phy6_rseq1,
  input  logic [2:0]   phy6_rdie1,
  output logic         phy6_cmd_valid,
  output logic [2:0]   phy6_cmd_op,
  output logic [7:0]   phy6_cmd_lane,
  output logic [7:0]   phy6_cmd_code,

  // PHY 7
  input  logic         phy7_tsv_clk,
  input  logic         phy7_rst_n,
  output logic         phy7_wclk0,
  output logic [63:0]  phy7_wdata0,
  output logic         phy7_wvalid0,
  output logic         phy7_wclk1,
  output logic [63:0]  phy7_wdata1,
  output logic         phy7_wvalid1,
  input  logic         phy7_rstrobe0,
  input  logic [63:0]  phy7_rdata0,
  input  logic [63:0]  phy7_redge0,
  input  logic         phy7_rvalid0,
  input  logic [3:0]   phy7_rseq0,
  input  logic [2:0]   phy7_rdie0,
  input  logic         phy7_rstrobe1,
  input  logic [63:0]  phy7_rdata1,
  input  logic [63:0]  phy7_redge1,
  input  logic         phy7_rvalid1,
  input  logic [3:0]   phy7_rseq1,
  input  logic [2:0]   phy7_rdie1,
  output logic         phy7_cmd_valid,
  output logic [2:0]   phy7_cmd_op,
  output logic [7:0]   phy7_cmd_lane,
  output logic [7:0]   phy7_cmd_code
);

  logic                   clk;
  logic                   rst_n;
  logic                   rst_mid_n;        // decoder, registers, sequencer, pattern store
  logic [1:0]             rst_hub_n;        // west and east broadcast hubs
  logic [7:0]             rst_part_n;       // stream stages and eye writer of partition p
  logic [7:0]             phy_rst_core_n;   // phy<p>_rst_n in the core domain
  logic [7:0]             stage_rst_n;

  // controller streams
  logic [7:0]             ctl_wr_valid;
  logic [7:0]             ctl_wr_ready;
  logic [7:0][127:0]      ctl_wr_data;
  logic [7:0]             ctl_rd_valid;
  logic [7:0]             ctl_rd_ready;
  logic [7:0][127:0]      ctl_rd_data;
  logic [7:0]             part_wr_valid;
  logic [7:0]             part_wr_ready;
  logic [7:0][127:0]      part_wr_data;
  logic [7:0]             part_rd_valid;
  logic [7:0]             part_rd_ready;
  logic [7:0][127:0]      part_rd_data;
  logic [7:0]             wr_empty;
  logic [7:0]             rd_empty;

  // broadcast
  logic [3:0]             seq_op;
  logic [15:0]            seq_arg;
  logic                   seq_w_valid;
  logic [7:0]             seq_w_addr;
  logic                   seq_e_valid;
  logic [7:0]             seq_e_addr;
  logic [3:0]             pat_op;
  logic [15:0]            pat_arg;
  logic                   pat_w_valid;
  logic [127:0]           pat_w_data;
  logic                   pat_e_valid;
  logic [127:0]           pat_e_data;
  logic [1:0][3:0]        hub_w_valid;
  logic [1:0][127:0]      hub_w_data;
  logic [1:0][3:0]        hub_e_valid;
  logic [1:0][127:0]      hub_e_data;
  logic [1:0][15:0]       hub_arg;
  logic [7:0][3:0]        hub_op;
  logic [7:0]             sweep_active;
  logic [7:0]             sweep_hold;

  // configuration bus
  logic                   dec_cfg_valid;
  logic                   dec_cfg_eye;
  logic                   dec_cfg_write;
  logic [2:0]             dec_cfg_part;
  logic [11:0]            dec_cfg_addr;
  logic [31:0]            dec_cfg_wdata;
  logic                   cfg_rsp_valid;
  logic [31:0]            cfg_rsp_data;
  logic [7:0]             cfg_part_valid;
  logic [7:0]             cfg_eye_valid;
  logic [1:0]             cfg_write;
  logic [1:0][11:0]       cfg_addr;
  logic [1:0][31:0]       cfg_wdata;
  logic [7:0]             part_rsp_valid;
  logic [7:0][31:0]       part_rsp_data;
  logic [7:0]             eye_rsp_valid;
  logic [7:0][31:0]       eye_rsp_data;
  logic [7:0]             seq_ready;
  logic [7:0]             seq_abort;
  logic [7:0]             seq_ready_hub;
  logic [7:0]             seq_abort_hub;

  // eye records
  logic [7:0]             rec_valid;
  logic [7:0]             rec_ready;
  logic [7:0][9:0]        rec_addr;
  logic [7:0][31:0]       rec_data;
  logic [7:0]             eye_ready;
  logic                   init_done;

  // top registers
  logic                   reg_write;
  logic [11:0]            reg_addr;
  logic [23:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   start;
  logic [7:0]             mask;
  logic [2:0]             die_first;
  logic [2:0]             die_last;
  logic [1:0]             dirs;
  logic [7:0]             code_start;
  logic [7:0]             code_stop;
  logic [7:0]             code_step;
  logic [7:0]             settle;
  logic [7:0]             tail;
  logic [7:0][7:0]        read_lat;
  logic                   busy;
  logic                   done;
  logic [7:0]             aborted;
  logic [15:0]            steps;

  // packet access to the pattern SRAMs
  logic                   dec_pat_w_valid;
  logic                   dec_pat_e_valid;
  logic                   dec_pat_write;
  logic [7:0]             dec_pat_addr;
  logic [127:0]           dec_pat_wdata;

  // CLOCK AND RESETS
  tcal_clk_mux u_clk_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  tcal_rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  // The write stages at both levels leave a PHY reset on the same edge, because they take it from one
  // synchronizer, the partition's own. The read stage keeps its beats across a PHY reset and takes the
  // core reset alone.
  for (genvar p = 0; p < 8; p++) begin : gen_stage_rst
    assign stage_rst_n[p] = rst_part_n[p] & phy_rst_core_n[p];
  end

  // RESET DISTRIBUTION
  // One synchronizer cannot release every register of a 1.2 mm strip in one cycle. The port reset
  // clears each region's stages directly, and the release is shifted through them as data, so the
  // long wire to the far regions is split into register hops and all regions leave reset together.
  tcal_rst_pipe u_rst_mid (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .release_n   (rst_n),
    .rst_out_n   (rst_mid_n)
  );

  for (genvar h = 0; h < 2; h++) begin : gen_hub_rst
    tcal_rst_pipe u_rst_hub (
      .clk         (clk),
      .rst_async_n (rst_core_n),
      .release_n   (rst_n),
      .rst_out_n   (rst_hub_n[h])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : gen_part_rst
    tcal_rst_pipe u_rst_part (
      .clk         (clk),
      .rst_async_n (rst_core_n),
      .release_n   (rst_n),
      .rst_out_n   (rst_part_n[p])
    );
  end

  // SCAN
  // The partitions carry chains 0 to 31; the top's own four are stitched after placement.
  assign scan_out[35:32] = 4'd0;

  // CONTROLLER PORTS
  assign ctl_wr_valid[0] = ctl0_wr_valid;
  assign ctl_wr_data[0] = ctl0_wr_data;
  assign ctl0_wr_ready = ctl_wr_ready[0];
  assign ctl0_rd_valid = ctl_rd_valid[0];
  assign ctl_rd_ready[0] = ctl0_rd_ready;
  assign ctl0_rd_data = ctl_rd_data[0];

  assign ctl_wr_valid[1] = ctl1_wr_valid;
  assign ctl_wr_data[1] = ctl1_wr_data;
  assign ctl1_wr_ready = ctl_wr_ready[1];
  assign ctl1_rd_valid = ctl_rd_valid[1];
  assign ctl_rd_ready[1] = ctl1_rd_ready;
  assign ctl1_rd_data = ctl_rd_data[1];

  assign ctl_wr_valid[2] = ctl2_wr_valid;
  assign ctl_wr_data[2] = ctl2_wr_data;
  assign ctl2_wr_ready = ctl_wr_ready[2];
  assign ctl2_rd_valid = ctl_rd_valid[2];
  assign ctl_rd_ready[2] = ctl2_rd_ready;
  assign ctl2_rd_data = ctl_rd_data[2];

  assign ctl_wr_valid[3] = ctl3_wr_valid;
  assign ctl_wr_data[3] = ctl3_wr_data;
  assign ctl3_wr_ready = ctl_wr_ready[3];
  assign ctl3_rd_valid = ctl_rd_valid[3];
  assign ctl_rd_ready[3] = ctl3_rd_ready;
  assign ctl3_rd_data = ctl_rd_data[3];

  assign ctl_wr_valid[4] = ctl4_wr_valid;
  assign ctl_wr_data[4] = ctl4_wr_data;
  assign ctl4_wr_ready = ctl_wr_ready[4];
  assign ctl4_rd_valid = ctl_rd_valid[4];
  assign ctl_rd_ready[4] = ctl4_rd_ready;
  assign ctl4_rd_data = ctl_rd_data[4];

  assign ctl_wr_valid[5] = ctl5_wr_valid;
  assign ctl_wr_data[5] = ctl5_wr_data;
  assign ctl5_wr_ready = ctl_wr_ready[5];
  assign ctl5_rd_valid = ctl_rd_valid[5];
  assign ctl_rd_ready[5] = ctl5_rd_ready;
  assign ctl5_rd_data = ctl_rd_data[5];

  assign ctl_wr_valid[6] = ctl6_wr_valid;
  assign ctl_wr_data[6] = ctl6_wr_data;
  assign ctl6_wr_ready = ctl_wr_ready[6];
  assign ctl6_rd_valid = ctl_rd_valid[6];
  assign ctl_rd_ready[6] = ctl6_rd_ready;
  assign ctl6_rd_data = ctl_rd_data[6];

  assign ctl_wr_valid[7] = ctl7_wr_valid;
  assign ctl_wr_data[7] = ctl7_wr_data;
  assign ctl7_wr_ready = ctl_wr_ready[7];
  assign ctl7_rd_valid = ctl_rd_valid[7];
  assign ctl_rd_ready[7] = ctl7_rd_ready;
  assign ctl7_rd_data = ctl_rd_data[7];

  // CONTROLLER STREAM STAGES
  for (genvar p = 0; p < 8; p++) begin : gen_stage
    tcal_top_stage #(.WIDTH(128)) u_wr_stage (
      .clk       (clk),
      .rst_n     (stage_rst_n[p]),
      .allow     (part_wr_ready[p] & !sweep_hold[p]),
      .in_valid  (ctl_wr_valid[p]),
      .in_ready  (ctl_wr_ready[p]),
      .in_data   (ctl_wr_data[p]),
      .out_valid (part_wr_valid[p]),
      .out_ready (part_wr_ready[p]),
      .out_data  (part_wr_data[p]),
      .empty     (wr_empty[p])
    );

    tcal_top_read_stage #(.WIDTH(128)) u_rd_stage (
      .clk       (clk),
      .rst_n     (rst_part_n[p]),
      .in_valid  (part_rd_valid[p]),
      .in_ready  (part_rd_ready[p]),
      .in_data   (part_rd_data[p]),
      .out_valid (ctl_rd_valid[p]),
      .out_ready (ctl_rd_ready[p]),
      .out_data  (ctl_rd_data[p]),
      .empty     (rd_empty[p])
    );
  end

  // PACKETS AND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &eye_ready;
    end
  end

  tcal_pkt_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_mid_n),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .init_done     (init_done),
    .sweep_busy    (busy),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .pat_w_valid   (dec_pat_w_valid),
    .pat_e_valid   (dec_pat_e_valid),
    .pat_write     (dec_pat_write),
    .pat_addr      (dec_pat_addr),
    .pat_wdata     (dec_pat_wdata),
    .pat_w_rdata   (pat_w_data),
    .pat_e_rdata   (pat_e_data),
    .cfg_valid     (dec_cfg_valid),
    .cfg_eye       (dec_cfg_eye),
    .cfg_write     (dec_cfg_write),
    .cfg_part      (dec_cfg_part),
    .cfg_addr      (dec_cfg_addr),
    .cfg_wdata     (dec_cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  tcal_top_regs u_regs (
    .clk        (clk),
    .rst_n      (rst_mid_n),
    .write      (reg_write),
    .addr       (reg_addr),
    .wdata      (reg_wdata),
    .rdata      (reg_rdata),
    .start      (start),
    .mask       (mask),
    .die_first  (die_first),
    .die_last   (die_last),
    .dirs       (dirs),
    .code_start (code_start),
    .code_stop  (code_stop),
    .code_step  (code_step),
    .settle     (settle),
    .tail       (tail),
    .read_lat   (read_lat),
    .busy       (busy),
    .done       (done),
    .aborted    (aborted),
    .steps      (steps)
  );

  tcal_cfg_bus u_cfg_bus (
    .clk            (clk),
    .rst_n          (rst_mid_n),
    .req_valid      (dec_cfg_valid),
    .req_eye        (dec_cfg_eye),
    .req_write      (dec_cfg_write),
    .req_part       (dec_cfg_part),
    .req_addr       (dec_cfg_addr),
    .req_wdata      (dec_cfg_wdata),
    .rsp_valid      (cfg_rsp_valid),
    .rsp_data       (cfg_rsp_data),
    .part_valid     (cfg_part_valid),
    .eye_valid      (cfg_eye_valid),
    .hub_write      (cfg_write),
    .hub_addr       (cfg_addr),
    .hub_wdata      (cfg_wdata),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_data  (part_rsp_data),
    .eye_rsp_valid  (eye_rsp_valid),
    .eye_rsp_data   (eye_rsp_data),
    .seq_ready_in   (seq_ready),
    .seq_abort_in   (seq_abort),
    .seq_ready      (seq_ready_hub),
    .seq_abort      (seq_abort_hub)
  );

  // SWEEP SEQUENCER
  tcal_sweep_seq u_seq (
    .clk        (clk),
    .rst_n      (rst_mid_n),
    .start      (start),
    .mask       (mask),
    .die_first  (die_first),
    .die_last   (die_last),
    .dirs       (dirs),
    .code_start (code_start),
    .code_stop  (code_stop),
    .code_step  (code_step),
    .settle     (settle),
    .tail       (tail),
    .read_lat   (read_lat),
    .seq_ready  (seq_ready_hub),
    .seq_abort  (seq_abort_hub),
    .wr_empty   (wr_empty),
    .rd_empty   (rd_empty),
    .busy       (busy),
    .done       (done),
    .aborted    (aborted),
    .steps      (steps),
    .hold       (sweep_hold),
    .active     (sweep_active),
    .op         (seq_op),
    .arg        (seq_arg),
    .w_valid    (seq_w_valid),
    .w_addr     (seq_w_addr),
    .e_valid    (seq_e_valid),
    .e_addr     (seq_e_addr)
  );

  // PATTERN BROADCAST
  // SRAM output, the stage beside the SRAMs, the hub and the partition's input register
  // make four cycles from the read, the same for every partition.
  tcal_pat_store u_pattern (
    .clk         (clk),
    .rst_n       (rst_mid_n),
    .seq_op      (seq_op),
    .seq_arg     (seq_arg),
    .seq_w_valid (seq_w_valid),
    .seq_w_addr  (seq_w_addr),
    .seq_e_valid (seq_e_valid),
    .seq_e_addr  (seq_e_addr),
    .pkt_w_valid (dec_pat_w_valid),
    .pkt_e_valid (dec_pat_e_valid),
    .pkt_write   (dec_pat_write),
    .pkt_addr    (dec_pat_addr),
    .pkt_wdata   (dec_pat_wdata),
    .bc_op       (pat_op),
    .bc_arg      (pat_arg),
    .bc_w_valid  (pat_w_valid),
    .bc_w_data   (pat_w_data),
    .bc_e_valid  (pat_e_valid),
    .bc_e_data   (pat_e_data)
  );

  tcal_bc_hub u_bc_hub_w (
    .clk        (clk),
    .rst_n      (rst_hub_n[0]),
    .mask       (sweep_active[3:0]),
    .in_w_valid (pat_w_valid),
    .in_w_data  (pat_w_data),
    .in_e_valid (pat_e_valid),
    .in_e_data  (pat_e_data),
    .in_op      (pat_op),
    .in_arg     (pat_arg),
    .w_valid    (hub_w_valid[0]),
    .w_data     (hub_w_data[0]),
    .e_valid    (hub_e_valid[0]),
    .e_data     (hub_e_data[0]),
    .op         (hub_op[3:0]),
    .arg        (hub_arg[0])
  );

  tcal_bc_hub u_bc_hub_e (
    .clk        (clk),
    .rst_n      (rst_hub_n[1]),
    .mask       (sweep_active[7:4]),
    .in_w_valid (pat_w_valid),
    .in_w_data  (pat_w_data),
    .in_e_valid (pat_e_valid),
    .in_e_data  (pat_e_data),
    .in_op      (pat_op),
    .in_arg     (pat_arg),
    .w_valid    (hub_w_valid[1]),
    .w_data     (hub_w_data[1]),
    .e_valid    (hub_e_valid[1]),
    .e_data     (hub_e_data[1]),
    .op         (hub_op[7:4]),
    .arg        (hub_arg[1])
  );

  // PARTITIONS
  // Each partition's core clock is taken after the root mux, so that its pin hangs on the registers'
  // tree. In shift mode the partition clocks its flops from its own scan_clk pin.

  tcal_part u_part_0 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .ctl_wr_valid  (part_wr_valid[0]),
    .ctl_wr_ready  (part_wr_ready[0]),
    .ctl_wr_data   (part_wr_data[0]),
    .ctl_rd_valid  (part_rd_valid[0]),
    .ctl_rd_ready  (part_rd_ready[0]),
    .ctl_rd_data   (part_rd_data[0]),
    .bc_w_valid    (hub_w_valid[0][0]),
    .bc_w_data     (hub_w_data[0]),
    .bc_e_valid    (hub_e_valid[0][0]),
    .bc_e_data     (hub_e_data[0]),
    .bc_op         (hub_op[0]),
    .bc_arg        (hub_arg[0]),
    .cfg_req_valid (cfg_part_valid[0]),
    .cfg_req_write (cfg_write[0]),
    .cfg_req_addr  (cfg_addr[0]),
    .cfg_req_wdata (cfg_wdata[0]),
    .cfg_rsp_valid (part_rsp_valid[0]),
    .cfg_rsp_rdata (part_rsp_data[0]),
    .rec_valid     (rec_valid[0]),
    .rec_ready     (rec_ready[0]),
    .rec_addr      (rec_addr[0]),
    .rec_data      (rec_data[0]),
    .seq_ready     (seq_ready[0]),
    .seq_abort     (seq_abort[0]),
    .core_phy_rst_n (phy_rst_core_n[0]),
    .phy_tsv_clk   (phy0_tsv_clk),
    .phy_tsv_clk_w0 (phy0_tsv_clk),
    .phy_tsv_clk_w1 (phy0_tsv_clk),
    .phy_rst_n     (phy0_rst_n),
    .phy_wclk0     (phy0_wclk0),
    .phy_wdata0    (phy0_wdata0),
    .phy_wvalid0   (phy0_wvalid0),
    .phy_wclk1     (phy0_wclk1),
    .phy_wdata1    (phy0_wdata1),
    .phy_wvalid1   (phy0_wvalid1),
    .phy_rstrobe0  (phy0_rstrobe0),
    .phy_rdata0    (phy0_rdata0),
    .phy_redge0    (phy0_redge0),
    .phy_rvalid0   (phy0_rvalid0),
    .phy_rseq0     (phy0_rseq0),
    .phy_rdie0     (phy0_rdie0),
    .phy_rstrobe1  (phy0_rstrobe1),
    .phy_rdata1    (phy0_rdata1),
    .phy_redge1    (phy0_redge1),
    .phy_rvalid1   (phy0_rvalid1),
    .phy_rseq1     (phy0_rseq1),
    .phy_rdie1     (phy0_rdie1),
    .phy_cmd_valid (phy0_cmd_valid),
    .phy_cmd_op    (phy0_cmd_op),
    .phy_cmd_lane  (phy0_cmd_lane),
    .phy_cmd_code  (phy0_cmd_code)
  );

  tcal_part u_part_1 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .ctl_wr_valid  (part_wr_valid[1]),
    .ctl_wr_ready  (part_wr_ready[1]),
    .ctl_wr_data   (part_wr_data[1]),
    .ctl_rd_valid  (part_rd_valid[1]),
    .ctl_rd_ready  (part_rd_ready[1]),
    .ctl_rd_data   (part_rd_data[1]),
    .bc_w_valid    (hub_w_valid[0][1]),
    .bc_w_data     (hub_w_data[0]),
    .bc_e_valid    (hub_e_valid[0][1]),
    .bc_e_data     (hub_e_data[0]),
    .bc_op         (hub_op[1]),
    .bc_arg        (hub_arg[0]),
    .cfg_req_valid (cfg_part_valid[1]),
    .cfg_req_write (cfg_write[0]),
    .cfg_req_addr  (cfg_addr[0]),
    .cfg_req_wdata (cfg_wdata[0]),
    .cfg_rsp_valid (part_rsp_valid[1]),
    .cfg_rsp_rdata (part_rsp_data[1]),
    .rec_valid     (rec_valid[1]),
    .rec_ready     (rec_ready[1]),
    .rec_addr      (rec_addr[1]),
    .rec_data      (rec_data[1]),
    .seq_ready     (seq_ready[1]),
    .seq_abort     (seq_abort[1]),
    .core_phy_rst_n (phy_rst_core_n[1]),
    .phy_tsv_clk   (phy1_tsv_clk),
    .phy_tsv_clk_w0 (phy1_tsv_clk),
    .phy_tsv_clk_w1 (phy1_tsv_clk),
    .phy_rst_n     (phy1_rst_n),
    .phy_wclk0     (phy1_wclk0),
    .phy_wdata0    (phy1_wdata0),
    .phy_wvalid0   (phy1_wvalid0),
    .phy_wclk1     (phy1_wclk1),
    .phy_wdata1    (phy1_wdata1),
    .phy_wvalid1   (phy1_wvalid1),
    .phy_rstrobe0  (phy1_rstrobe0),
    .phy_rdata0    (phy1_rdata0),
    .phy_redge0    (phy1_redge0),
    .phy_rvalid0   (phy1_rvalid0),
    .phy_rseq0     (phy1_rseq0),
    .phy_rdie0     (phy1_rdie0),
    .phy_rstrobe1  (phy1_rstrobe1),
    .phy_rdata1    (phy1_rdata1),
    .phy_redge1    (phy1_redge1),
    .phy_rvalid1   (phy1_rvalid1),
    .phy_rseq1     (phy1_rseq1),
    .phy_rdie1     (phy1_rdie1),
    .phy_cmd_valid (phy1_cmd_valid),
    .phy_cmd_op    (phy1_cmd_op),
    .phy_cmd_lane  (phy1_cmd_lane),
    .phy_cmd_code  (phy1_cmd_code)
  );

  tcal_part u_part_2 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .ctl_wr_valid  (part_wr_valid[2]),
    .ctl_wr_ready  (part_wr_ready[2]),
    .ctl_wr_data   (part_wr_data[2]),
    .ctl_rd_valid  (part_rd_valid[2]),
    .ctl_rd_ready  (part_rd_ready[2]),
    .ctl_rd_data   (part_rd_data[2]),
    .bc_w_valid    (hub_w_valid[0][2]),
    .bc_w_data     (hub_w_data[0]),
    .bc_e_valid    (hub_e_valid[0][2]),
    .bc_e_data     (hub_e_data[0]),
    .bc_op         (hub_op[2]),
    .bc_arg        (hub_arg[0]),
    .cfg_req_valid (cfg_part_valid[2]),
    .cfg_req_write (cfg_write[0]),
    .cfg_req_addr  (cfg_addr[0]),
    .cfg_req_wdata (cfg_wdata[0]),
    .cfg_rsp_valid (part_rsp_valid[2]),
    .cfg_rsp_rdata (part_rsp_data[2]),
    .rec_valid     (rec_valid[2]),
    .rec_ready     (rec_ready[2]),
    .rec_addr      (rec_addr[2]),
    .rec_data      (rec_data[2]),
    .seq_ready     (seq_ready[2]),
    .seq_abort     (seq_abort[2]),
    .core_phy_rst_n (phy_rst_core_n[2]),
    .phy_tsv_clk   (phy2_tsv_clk),
    .phy_tsv_clk_w0 (phy2_tsv_clk),
    .phy_tsv_clk_w1 (phy2_tsv_clk),
    .phy_rst_n     (phy2_rst_n),
    .phy_wclk0     (phy2_wclk0),
    .phy_wdata0    (phy2_wdata0),
    .phy_wvalid0   (phy2_wvalid0),
    .phy_wclk1     (phy2_wclk1),
    .phy_wdata1    (phy2_wdata1),
    .phy_wvalid1   (phy2_wvalid1),
    .phy_rstrobe0  (phy2_rstrobe0),
    .phy_rdata0    (phy2_rdata0),
    .phy_redge0    (phy2_redge0),
    .phy_rvalid0   (phy2_rvalid0),
    .phy_rseq0     (phy2_rseq0),
    .phy_rdie0     (phy2_rdie0),
    .phy_rstrobe1  (phy2_rstrobe1),
    .phy_rdata1    (phy2_rdata1),
    .phy_redge1    (phy2_redge1),
    .phy_rvalid1   (phy2_rvalid1),
    .phy_rseq1     (phy2_rseq1),
    .phy_rdie1     (phy2_rdie1),
    .phy_cmd_valid (phy2_cmd_valid),
    .phy_cmd_op    (phy2_cmd_op),
    .phy_cmd_lane  (phy2_cmd_lane),
    .phy_cmd_code  (phy2_cmd_code)
  );

  tcal_part u_part_3 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .ctl_wr_valid  (part_wr_valid[3]),
    .ctl_wr_ready  (part_wr_ready[3]),
    .ctl_wr_data   (part_wr_data[3]),
    .ctl_rd_valid  (part_rd_valid[3]),
    .ctl_rd_ready  (part_rd_ready[3]),
    .ctl_rd_data   (part_rd_data[3]),
    .bc_w_valid    (hub_w_valid[0][3]),
    .bc_w_data     (hub_w_data[0]),
    .bc_e_valid    (hub_e_valid[0][3]),
    .bc_e_data     (hub_e_data[0]),
    .bc_op         (hub_op[3]),
    .bc_arg        (hub_arg[0]),
    .cfg_req_valid (cfg_part_valid[3]),
    .cfg_req_write (cfg_write[0]),
    .cfg_req_addr  (cfg_addr[0]),
    .cfg_req_wdata (cfg_wdata[0]),
    .cfg_rsp_valid (part_rsp_valid[3]),
    .cfg_rsp_rdata (part_rsp_data[3]),
    .rec_valid     (rec_valid[3]),
    .rec_ready     (rec_ready[3]),
    .rec_addr      (rec_addr[3]),
    .rec_data      (rec_data[3]),
    .seq_ready     (seq_ready[3]),
    .seq_abort     (seq_abort[3]),
    .core_phy_rst_n (phy_rst_core_n[3]),
    .phy_tsv_clk   (phy3_tsv_clk),
    .phy_tsv_clk_w0 (phy3_tsv_clk),
    .phy_tsv_clk_w1 (phy3_tsv_clk),
    .phy_rst_n     (phy3_rst_n),
    .phy_wclk0     (phy3_wclk0),
    .phy_wdata0    (phy3_wdata0),
    .phy_wvalid0   (phy3_wvalid0),
    .phy_wclk1     (phy3_wclk1),
    .phy_wdata1    (phy3_wdata1),
    .phy_wvalid1   (phy3_wvalid1),
    .phy_rstrobe0  (phy3_rstrobe0),
    .phy_rdata0    (phy3_rdata0),
    .phy_redge0    (phy3_redge0),
    .phy_rvalid0   (phy3_rvalid0),
    .phy_rseq0     (phy3_rseq0),
    .phy_rdie0     (phy3_rdie0),
    .phy_rstrobe1  (phy3_rstrobe1),
    .phy_rdata1    (phy3_rdata1),
    .phy_redge1    (phy3_redge1),
    .phy_rvalid1   (phy3_rvalid1),
    .phy_rseq1     (phy3_rseq1),
    .phy_rdie1     (phy3_rdie1),
    .phy_cmd_valid (phy3_cmd_valid),
    .phy_cmd_op    (phy3_cmd_op),
    .phy_cmd_lane  (phy3_cmd_lane),
    .phy_cmd_code  (phy3_cmd_code)
  );

  tcal_part u_part_4 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .ctl_wr_valid  (part_wr_valid[4]),
    .ctl_wr_ready  (part_wr_ready[4]),
    .ctl_wr_data   (part_wr_data[4]),
    .ctl_rd_valid  (part_rd_valid[4]),
    .ctl_rd_ready  (part_rd_ready[4]),
    .ctl_rd_data   (part_rd_data[4]),
    .bc_w_valid    (hub_w_valid[1][0]),
    .bc_w_data     (hub_w_data[1]),
    .bc_e_valid    (hub_e_valid[1][0]),
    .bc_e_data     (hub_e_data[1]),
    .bc_op         (hub_op[4]),
    .bc_arg        (hub_arg[1]),
    .cfg_req_valid (cfg_part_valid[4]),
    .cfg_req_write (cfg_write[1]),
    .cfg_req_addr  (cfg_addr[1]),
    .cfg_req_wdata (cfg_wdata[1]),
    .cfg_rsp_valid (part_rsp_valid[4]),
    .cfg_rsp_rdata (part_rsp_data[4]),
    .rec_valid     (rec_valid[4]),
    .rec_ready     (rec_ready[4]),
    .rec_addr      (rec_addr[4]),
    .rec_data      (rec_data[4]),
    .seq_ready     (seq_ready[4]),
    .seq_abort     (seq_abort[4]),
    .core_phy_rst_n (phy_rst_core_n[4]),
    .phy_tsv_clk   (phy4_tsv_clk),
    .phy_tsv_clk_w0 (phy4_tsv_clk),
    .phy_tsv_clk_w1 (phy4_tsv_clk),
    .phy_rst_n     (phy4_rst_n),
    .phy_wclk0     (phy4_wclk0),
    .phy_wdata0    (phy4_wdata0),
    .phy_wvalid0   (phy4_wvalid0),
    .phy_wclk1     (phy4_wclk1),
    .phy_wdata1    (phy4_wdata1),
    .phy_wvalid1   (phy4_wvalid1),
    .phy_rstrobe0  (phy4_rstrobe0),
    .phy_rdata0    (phy4_rdata0),
    .phy_redge0    (phy4_redge0),
    .phy_rvalid0   (phy4_rvalid0),
    .phy_rseq0     (phy4_rseq0),
    .phy_rdie0     (phy4_rdie0),
    .phy_rstrobe1  (phy4_rstrobe1),
    .phy_rdata1    (phy4_rdata1),
    .phy_redge1    (phy4_redge1),
    .phy_rvalid1   (phy4_rvalid1),
    .phy_rseq1     (phy4_rseq1),
    .phy_rdie1     (phy4_rdie1),
    .phy_cmd_valid (phy4_cmd_valid),
    .phy_cmd_op    (phy4_cmd_op),
    .phy_cmd_lane  (phy4_cmd_lane),
    .phy_cmd_code  (phy4_cmd_code)
  );

  tcal_part u_part_5 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .ctl_wr_valid  (part_wr_valid[5]),
    .ctl_wr_ready  (part_wr_ready[5]),
    .ctl_wr_data   (part_wr_data[5]),
    .ctl_rd_valid  (part_rd_valid[5]),
    .ctl_rd_ready  (part_rd_ready[5]),
    .ctl_rd_data   (part_rd_data[5]),
    .bc_w_valid    (hub_w_valid[1][1]),
    .bc_w_data     (hub_w_data[1]),
    .bc_e_valid    (hub_e_valid[1][1]),
    .bc_e_data     (hub_e_data[1]),
    .bc_op         (hub_op[5]),
    .bc_arg        (hub_arg[1]),
    .cfg_req_valid (cfg_part_valid[5]),
    .cfg_req_write (cfg_write[1]),
    .cfg_req_addr  (cfg_addr[1]),
    .cfg_req_wdata (cfg_wdata[1]),
    .cfg_rsp_valid (part_rsp_valid[5]),
    .cfg_rsp_rdata (part_rsp_data[5]),
    .rec_valid     (rec_valid[5]),
    .rec_ready     (rec_ready[5]),
    .rec_addr      (rec_addr[5]),
    .rec_data      (rec_data[5]),
    .seq_ready     (seq_ready[5]),
    .seq_abort     (seq_abort[5]),
    .core_phy_rst_n (phy_rst_core_n[5]),
    .phy_tsv_clk   (phy5_tsv_clk),
    .phy_tsv_clk_w0 (phy5_tsv_clk),
    .phy_tsv_clk_w1 (phy5_tsv_clk),
    .phy_rst_n     (phy5_rst_n),
    .phy_wclk0     (phy5_wclk0),
    .phy_wdata0    (phy5_wdata0),
    .phy_wvalid0   (phy5_wvalid0),
    .phy_wclk1     (phy5_wclk1),
    .phy_wdata1    (phy5_wdata1),
    .phy_wvalid1   (phy5_wvalid1),
    .phy_rstrobe0  (phy5_rstrobe0),
    .phy_rdata0    (phy5_rdata0),
    .phy_redge0    (phy5_redge0),
    .phy_rvalid0   (phy5_rvalid0),
    .phy_rseq0     (phy5_rseq0),
    .phy_rdie0     (phy5_rdie0),
    .phy_rstrobe1  (phy5_rstrobe1),
    .phy_rdata1    (phy5_rdata1),
    .phy_redge1    (phy5_redge1),
    .phy_rvalid1   (phy5_rvalid1),
    .phy_rseq1     (phy5_rseq1),
    .phy_rdie1     (phy5_rdie1),
    .phy_cmd_valid (phy5_cmd_valid),
    .phy_cmd_op    (phy5_cmd_op),
    .phy_cmd_lane  (phy5_cmd_lane),
    .phy_cmd_code  (phy5_cmd_code)
  );

  tcal_part u_part_6 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .ctl_wr_valid  (part_wr_valid[6]),
    .ctl_wr_ready  (part_wr_ready[6]),
    .ctl_wr_data   (part_wr_data[6]),
    .ctl_rd_valid  (part_rd_valid[6]),
    .ctl_rd_ready  (part_rd_ready[6]),
    .ctl_rd_data   (part_rd_data[6]),
    .bc_w_valid    (hub_w_valid[1][2]),
    .bc_w_data     (hub_w_data[1]),
    .bc_e_valid    (hub_e_valid[1][2]),
    .bc_e_data     (hub_e_data[1]),
    .bc_op         (hub_op[6]),
    .bc_arg        (hub_arg[1]),
    .cfg_req_valid (cfg_part_valid[6]),
    .cfg_req_write (cfg_write[1]),
    .cfg_req_addr  (cfg_addr[1]),
    .cfg_req_wdata (cfg_wdata[1]),
    .cfg_rsp_valid (part_rsp_valid[6]),
    .cfg_rsp_rdata (part_rsp_data[6]),
    .rec_valid     (rec_valid[6]),
    .rec_ready     (rec_ready[6]),
    .rec_addr      (rec_addr[6]),
    .rec_data      (rec_data[6]),
    .seq_ready     (seq_ready[6]),
    .seq_abort     (seq_abort[6]),
    .core_phy_rst_n (phy_rst_core_n[6]),
    .phy_tsv_clk   (phy6_tsv_clk),
    .phy_tsv_clk_w0 (phy6_tsv_clk),
    .phy_tsv_clk_w1 (phy6_tsv_clk),
    .phy_rst_n     (phy6_rst_n),
    .phy_wclk0     (phy6_wclk0),
    .phy_wdata0    (phy6_wdata0),
    .phy_wvalid0   (phy6_wvalid0),
    .phy_wclk1     (phy6_wclk1),
    .phy_wdata1    (phy6_wdata1),
    .phy_wvalid1   (phy6_wvalid1),
    .phy_rstrobe0  (phy6_rstrobe0),
    .phy_rdata0    (phy6_rdata0),
    .phy_redge0    (phy6_redge0),
    .phy_rvalid0   (phy6_rvalid0),
    .phy_rseq0     (phy6_rseq0),
    .phy_rdie0     (phy6_rdie0),
    .phy_rstrobe1  (phy6_rstrobe1),
    .phy_rdata1    (phy6_rdata1),
    .phy_redge1    (phy6_redge1),
    .phy_rvalid1   (phy6_rvalid1),
    .phy_rseq1     (phy6_rseq1),
    .phy_rdie1     (phy6_rdie1),
    .phy_cmd_valid (phy6_cmd_valid),
    .phy_cmd_op    (phy6_cmd_op),
    .phy_cmd_lane  (phy6_cmd_lane),
    .phy_cmd_code  (phy6_cmd_code)
  );

  tcal_part u_part_7 (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .ctl_wr_valid  (part_wr_valid[7]),
    .ctl_wr_ready  (part_wr_ready[7]),
    .ctl_wr_data   (part_wr_data[7]),
    .ctl_rd_valid  (part_rd_valid[7]),
    .ctl_rd_ready  (part_rd_ready[7]),
    .ctl_rd_data   (part_rd_data[7]),
    .bc_w_valid    (hub_w_valid[1][3]),
    .bc_w_data     (hub_w_data[1]),
    .bc_e_valid    (hub_e_valid[1][3]),
    .bc_e_data     (hub_e_data[1]),
    .bc_op         (hub_op[7]),
    .bc_arg        (hub_arg[1]),
    .cfg_req_valid (cfg_part_valid[7]),
    .cfg_req_write (cfg_write[1]),
    .cfg_req_addr  (cfg_addr[1]),
    .cfg_req_wdata (cfg_wdata[1]),
    .cfg_rsp_valid (part_rsp_valid[7]),
    .cfg_rsp_rdata (part_rsp_data[7]),
    .rec_valid     (rec_valid[7]),
    .rec_ready     (rec_ready[7]),
    .rec_addr      (rec_addr[7]),
    .rec_data      (rec_data[7]),
    .seq_ready     (seq_ready[7]),
    .seq_abort     (seq_abort[7]),
    .core_phy_rst_n (phy_rst_core_n[7]),
    .phy_tsv_clk   (phy7_tsv_clk),
    .phy_tsv_clk_w0 (phy7_tsv_clk),
    .phy_tsv_clk_w1 (phy7_tsv_clk),
    .phy_rst_n     (phy7_rst_n),
    .phy_wclk0     (phy7_wclk0),
    .phy_wdata0    (phy7_wdata0),
    .phy_wvalid0   (phy7_wvalid0),
    .phy_wclk1     (phy7_wclk1),
    .phy_wdata1    (phy7_wdata1),
    .phy_wvalid1   (phy7_wvalid1),
    .phy_rstrobe0  (phy7_rstrobe0),
    .phy_rdata0    (phy7_rdata0),
    .phy_redge0    (phy7_redge0),
    .phy_rvalid0   (phy7_rvalid0),
    .phy_rseq0     (phy7_rseq0),
    .phy_rdie0     (phy7_rdie0),
    .phy_rstrobe1  (phy7_rstrobe1),
    .phy_rdata1    (phy7_rdata1),
    .phy_redge1    (phy7_redge1),
    .phy_rvalid1   (phy7_rvalid1),
    .phy_rseq1     (phy7_rseq1),
    .phy_rdie1     (phy7_rdie1),
    .phy_cmd_valid (phy7_cmd_valid),
    .phy_cmd_op    (phy7_cmd_op),
    .phy_cmd_lane  (phy7_cmd_lane),
    .phy_cmd_code  (phy7_cmd_code)
  );

  // EYE STORE

  tcal_eye_writer u_eye_0 (
    .clk        (clk),
    .rst_n      (rst_part_n[0]),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_addr   (rec_addr[0]),
    .rec_data   (rec_data[0]),
    .read_valid (cfg_eye_valid[0]),
    .read_addr  (cfg_addr[0][10:0]),
    .rsp_valid  (eye_rsp_valid[0]),
    .rsp_data   (eye_rsp_data[0]),
    .ready      (eye_ready[0])
  );

  tcal_eye_writer u_eye_1 (
    .clk        (clk),
    .rst_n      (rst_part_n[1]),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_addr   (rec_addr[1]),
    .rec_data   (rec_data[1]),
    .read_valid (cfg_eye_valid[1]),
    .read_addr  (cfg_addr[0][10:0]),
    .rsp_valid  (eye_rsp_valid[1]),
    .rsp_data   (eye_rsp_data[1]),
    .ready      (eye_ready[1])
  );

  tcal_eye_writer u_eye_2 (
    .clk        (clk),
    .rst_n      (rst_part_n[2]),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_addr   (rec_addr[2]),
    .rec_data   (rec_data[2]),
    .read_valid (cfg_eye_valid[2]),
    .read_addr  (cfg_addr[0][10:0]),
    .rsp_valid  (eye_rsp_valid[2]),
    .rsp_data   (eye_rsp_data[2]),
    .ready      (eye_ready[2])
  );

  tcal_eye_writer u_eye_3 (
    .clk        (clk),
    .rst_n      (rst_part_n[3]),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_addr   (rec_addr[3]),
    .rec_data   (rec_data[3]),
    .read_valid (cfg_eye_valid[3]),
    .read_addr  (cfg_addr[0][10:0]),
    .rsp_valid  (eye_rsp_valid[3]),
    .rsp_data   (eye_rsp_data[3]),
    .ready      (eye_ready[3])
  );

  tcal_eye_writer u_eye_4 (
    .clk        (clk),
    .rst_n      (rst_part_n[4]),
    .rec_valid  (rec_valid[4]),
    .rec_ready  (rec_ready[4]),
    .rec_addr   (rec_addr[4]),
    .rec_data   (rec_data[4]),
    .read_valid (cfg_eye_valid[4]),
    .read_addr  (cfg_addr[1][10:0]),
    .rsp_valid  (eye_rsp_valid[4]),
    .rsp_data   (eye_rsp_data[4]),
    .ready      (eye_ready[4])
  );

  tcal_eye_writer u_eye_5 (
    .clk        (clk),
    .rst_n      (rst_part_n[5]),
    .rec_valid  (rec_valid[5]),
    .rec_ready  (rec_ready[5]),
    .rec_addr   (rec_addr[5]),
    .rec_data   (rec_data[5]),
    .read_valid (cfg_eye_valid[5]),
    .read_addr  (cfg_addr[1][10:0]),
    .rsp_valid  (eye_rsp_valid[5]),
    .rsp_data   (eye_rsp_data[5]),
    .ready      (eye_ready[5])
  );

  tcal_eye_writer u_eye_6 (
    .clk        (clk),
    .rst_n      (rst_part_n[6]),
    .rec_valid  (rec_valid[6]),
    .rec_ready  (rec_ready[6]),
    .rec_addr   (rec_addr[6]),
    .rec_data   (rec_data[6]),
    .read_valid (cfg_eye_valid[6]),
    .read_addr  (cfg_addr[1][10:0]),
    .rsp_valid  (eye_rsp_valid[6]),
    .rsp_data   (eye_rsp_data[6]),
    .ready      (eye_ready[6])
  );

  tcal_eye_writer u_eye_7 (
    .clk        (clk),
    .rst_n      (rst_part_n[7]),
    .rec_valid  (rec_valid[7]),
    .rec_ready  (rec_ready[7]),
    .rec_addr   (rec_addr[7]),
    .rec_data   (rec_data[7]),
    .read_valid (cfg_eye_valid[7]),
    .read_addr  (cfg_addr[1][10:0]),
    .rsp_valid  (eye_rsp_valid[7]),
    .rsp_data   (eye_rsp_data[7]),
    .ready      (eye_ready[7])
  );

endmodule
