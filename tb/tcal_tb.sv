module tcal_tb;

  import tcal_ref_pkg::*;
  import tcal_bench_pkg::*;

  // CLOCKS AND RESETS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic        phy_tsv_clk[8] = '{8{1'b0}};
  logic [7:0]  phy_rst_n = 8'hFF;          // one bit a partition
  logic        phy_rstrobe[8][2] = '{8{'{1'b0, 1'b0}}};
  bit          clocks_go = 1'b0;

  // CONTROLLER STREAMS
  logic         ctl_wr_valid[8];
  logic         ctl_wr_ready[8];
  logic [127:0] ctl_wr_data[8];
  logic         ctl_rd_valid[8];
  logic         ctl_rd_ready[8];
  logic [127:0] ctl_rd_data[8];

  // PACKETS
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [63:0] pkt_in_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready;
  logic [63:0] pkt_out_data;

  // PHY PORTS
  logic        phy_wclk[8][2];
  logic [63:0] phy_wdata[8][2];
  logic        phy_wvalid[8][2];
  logic [63:0] phy_rdata[8][2];
  logic [63:0] phy_redge[8][2];
  logic        phy_rvalid[8][2];
  logic [3:0]  phy_rseq[8][2];
  logic [2:0]  phy_rdie[8][2];
  logic        phy_cmd_valid[8];
  logic [2:0]  phy_cmd_op[8];
  logic [7:0]  phy_cmd_lane[8];
  logic [7:0]  phy_cmd_code[8];

  tcal_top dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ctl0_wr_valid      (ctl_wr_valid[0]),
    .ctl0_wr_ready      (ctl_wr_ready[0]),
    .ctl0_wr_data       (ctl_wr_data[0]),
    .ctl0_rd_valid      (ctl_rd_valid[0]),
    .ctl0_rd_ready      (ctl_rd_ready[0]),
    .ctl0_rd_data       (ctl_rd_data[0]),
    .ctl1_wr_valid      (ctl_wr_valid[1]),
    .ctl1_wr_ready      (ctl_wr_ready[1]),
    .ctl1_wr_data       (ctl_wr_data[1]),
    .ctl1_rd_valid      (ctl_rd_valid[1]),
    .ctl1_rd_ready      (ctl_rd_ready[1]),
    .ctl1_rd_data       (ctl_rd_data[1]),
    .ctl2_wr_valid      (ctl_wr_valid[2]),
    .ctl2_wr_ready      (ctl_wr_ready[2]),
    .ctl2_wr_data       (ctl_wr_data[2]),
    .ctl2_rd_valid      (ctl_rd_valid[2]),
    .ctl2_rd_ready      (ctl_rd_ready[2]),
    .ctl2_rd_data       (ctl_rd_data[2]),
    .ctl3_wr_valid      (ctl_wr_valid[3]),
    .ctl3_wr_ready      (ctl_wr_ready[3]),
    .ctl3_wr_data       (ctl_wr_data[3]),
    .ctl3_rd_valid      (ctl_rd_valid[3]),
    .ctl3_rd_ready      (ctl_rd_ready[3]),
    .ctl3_rd_data       (ctl_rd_data[3]),
    .ctl4_wr_valid      (ctl_wr_valid[4]),
    .ctl4_wr_ready      (ctl_wr_ready[4]),
    .ctl4_wr_data       (ctl_wr_data[4]),
    .ctl4_rd_valid      (ctl_rd_valid[4]),
    .ctl4_rd_ready      (ctl_rd_ready[4]),
    .ctl4_rd_data       (ctl_rd_data[4]),
    .ctl5_wr_valid      (ctl_wr_valid[5]),
    .ctl5_wr_ready      (ctl_wr_ready[5]),
    .ctl5_wr_data       (ctl_wr_data[5]),
    .ctl5_rd_valid      (ctl_rd_valid[5]),
    .ctl5_rd_ready      (ctl_rd_ready[5]),
    .ctl5_rd_data       (ctl_rd_data[5]),
    .ctl6_wr_valid      (ctl_wr_valid[6]),
    .ctl6_wr_ready      (ctl_wr_ready[6]),
    .ctl6_wr_data       (ctl_wr_data[6]),
    .ctl6_rd_valid      (ctl_rd_valid[6]),
    .ctl6_rd_ready      (ctl_rd_ready[6]),
    .ctl6_rd_data       (ctl_rd_data[6]),
    .ctl7_wr_valid      (ctl_wr_valid[7]),
    .ctl7_wr_ready      (ctl_wr_ready[7]),
    .ctl7_wr_data       (ctl_wr_data[7]),
    .ctl7_rd_valid      (ctl_rd_valid[7]),
    .ctl7_rd_ready      (ctl_rd_ready[7]),
    .ctl7_rd_data       (ctl_rd_data[7]),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_ready       (pkt_in_ready),
    .pkt_in_data        (pkt_in_data),
    .pkt_out_valid      (pkt_out_valid),
    .pkt_out_ready      (pkt_out_ready),
    .pkt_out_data       (pkt_out_data),
    .phy0_tsv_clk       (phy_tsv_clk[0]),
    .phy0_rst_n         (phy_rst_n[0]),
    .phy0_wclk0         (phy_wclk[0][0]),
    .phy0_wdata0        (phy_wdata[0][0]),
    .phy0_wvalid0       (phy_wvalid[0][0]),
    .phy0_rstrobe0      (phy_rstrobe[0][0]),
    .phy0_rdata0        (phy_rdata[0][0]),
    .phy0_redge0        (phy_redge[0][0]),
    .phy0_rvalid0       (phy_rvalid[0][0]),
    .phy0_rseq0         (phy_rseq[0][0]),
    .phy0_rdie0         (phy_rdie[0][0]),
    .phy0_wclk1         (phy_wclk[0][1]),
    .phy0_wdata1        (phy_wdata[0][1]),
    .phy0_wvalid1       (phy_wvalid[0][1]),
    .phy0_rstrobe1      (phy_rstrobe[0][1]),
    .phy0_rdata1        (phy_rdata[0][1]),
    .phy0_redge1        (phy_redge[0][1]),
    .phy0_rvalid1       (phy_rvalid[0][1]),
    .phy0_rseq1         (phy_rseq[0][1]),
    .phy0_rdie1         (phy_rdie[0][1]),
    .phy0_cmd_valid     (phy_cmd_valid[0]),
    .phy0_cmd_op        (phy_cmd_op[0]),
    .phy0_cmd_lane      (phy_cmd_lane[0]),
    .phy0_cmd_code      (phy_cmd_code[0]),
    .phy1_tsv_clk       (phy_tsv_clk[1]),
    .phy1_rst_n         (phy_rst_n[1]),
    .phy1_wclk0         (phy_wclk[1][0]),
    .phy1_wdata0        (phy_wdata[1][0]),
    .phy1_wvalid0       (phy_wvalid[1][0]),
    .phy1_rstrobe0      (phy_rstrobe[1][0]),
    .phy1_rdata0        (phy_rdata[1][0]),
    .phy1_redge0        (phy_redge[1][0]),
    .phy1_rvalid0       (phy_rvalid[1][0]),
    .phy1_rseq0         (phy_rseq[1][0]),
    .phy1_rdie0         (phy_rdie[1][0]),
    .phy1_wclk1         (phy_wclk[1][1]),
    .phy1_wdata1        (phy_wdata[1][1]),
    .phy1_wvalid1       (phy_wvalid[1][1]),
    .phy1_rstrobe1      (phy_rstrobe[1][1]),
    .phy1_rdata1        (phy_rdata[1][1]),
    .phy1_redge1        (phy_redge[1][1]),
    .phy1_rvalid1       (phy_rvalid[1][1]),
    .phy1_rseq1         (phy_rseq[1][1]),
    .phy1_rdie1         (phy_rdie[1][1]),
    .phy1_cmd_valid     (phy_cmd_valid[1]),
    .phy1_cmd_op        (phy_cmd_op[1]),
    .phy1_cmd_lane      (phy_cmd_lane[1]),
    .phy1_cmd_code      (phy_cmd_code[1]),
    .phy2_tsv_clk       (phy_tsv_clk[2]),
    .phy2_rst_n         (phy_rst_n[2]),
    .phy2_wclk0         (phy_wclk[2][0]),
    .phy2_wdata0        (phy_wdata[2][0]),
    .phy2_wvalid0       (phy_wvalid[2][0]),
    .phy2_rstrobe0      (phy_rstrobe[2][0]),
    .phy2_rdata0        (phy_rdata[2][0]),
    .phy2_redge0        (phy_redge[2][0]),
    .phy2_rvalid0       (phy_rvalid[2][0]),
    .phy2_rseq0         (phy_rseq[2][0]),
    .phy2_rdie0         (phy_rdie[2][0]),
    .phy2_wclk1         (phy_wclk[2][1]),
    .phy2_wdata1        (phy_wdata[2][1]),
    .phy2_wvalid1       (phy_wvalid[2][1]),
    .phy2_rstrobe1      (phy_rstrobe[2][1]),
    .phy2_rdata1        (phy_rdata[2][1]),
    .phy2_redge1        (phy_redge[2][1]),
    .phy2_rvalid1       (phy_rvalid[2][1]),
    .phy2_rseq1         (phy_rseq[2][1]),
    .phy2_rdie1         (phy_rdie[2][1]),
    .phy2_cmd_valid     (phy_cmd_valid[2]),
    .phy2_cmd_op        (phy_cmd_op[2]),
    .phy2_cmd_lane      (phy_cmd_lane[2]),
    .phy2_cmd_code      (phy_cmd_code[2]),
    .phy3_tsv_clk       (phy_tsv_clk[3]),
    .phy3_rst_n         (phy_rst_n[3]),
    .phy3_wclk0         (phy_wclk[3][0]),
    .phy3_wdata0        (phy_wdata[3][0]),
    .phy3_wvalid0       (phy_wvalid[3][0]),
    .phy3_rstrobe0      (phy_rstrobe[3][0]),
    .phy3_rdata0        (phy_rdata[3][0]),
    .phy3_redge0        (phy_redge[3][0]),
    .phy3_rvalid0       (phy_rvalid[3][0]),
    .phy3_rseq0         (phy_rseq[3][0]),
    .phy3_rdie0         (phy_rdie[3][0]),
    .phy3_wclk1         (phy_wclk[3][1]),
    .phy3_wdata1        (phy_wdata[3][1]),
    .phy3_wvalid1       (phy_wvalid[3][1]),
    .phy3_rstrobe1      (phy_rstrobe[3][1]),
    .phy3_rdata1        (phy_rdata[3][1]),
    .phy3_redge1        (phy_redge[3][1]),
    .phy3_rvalid1       (phy_rvalid[3][1]),
    .phy3_rseq1         (phy_rseq[3][1]),
    .phy3_rdie1         (phy_rdie[3][1]),
    .phy3_cmd_valid     (phy_cmd_valid[3]),
    .phy3_cmd_op        (phy_cmd_op[3]),
    .phy3_cmd_lane      (phy_cmd_lane[3]),
    .phy3_cmd_code      (phy_cmd_code[3]),
    .phy4_tsv_clk       (phy_tsv_clk[4]),
    .phy4_rst_n         (phy_rst_n[4]),
    .phy4_wclk0         (phy_wclk[4][0]),
    .phy4_wdata0        (phy_wdata[4][0]),
    .phy4_wvalid0       (phy_wvalid[4][0]),
    .phy4_rstrobe0      (phy_rstrobe[4][0]),
    .phy4_rdata0        (phy_rdata[4][0]),
    .phy4_redge0        (phy_redge[4][0]),
    .phy4_rvalid0       (phy_rvalid[4][0]),
    .phy4_rseq0         (phy_rseq[4][0]),
    .phy4_rdie0         (phy_rdie[4][0]),
    .phy4_wclk1         (phy_wclk[4][1]),
    .phy4_wdata1        (phy_wdata[4][1]),
    .phy4_wvalid1       (phy_wvalid[4][1]),
    .phy4_rstrobe1      (phy_rstrobe[4][1]),
    .phy4_rdata1        (phy_rdata[4][1]),
    .phy4_redge1        (phy_redge[4][1]),
    .phy4_rvalid1       (phy_rvalid[4][1]),
    .phy4_rseq1         (phy_rseq[4][1]),
    .phy4_rdie1         (phy_rdie[4][1]),
    .phy4_cmd_valid     (phy_cmd_valid[4]),
    .phy4_cmd_op        (phy_cmd_op[4]),
    .phy4_cmd_lane      (phy_cmd_lane[4]),
    .phy4_cmd_code      (phy_cmd_code[4]),
    .phy5_tsv_clk       (phy_tsv_clk[5]),
    .phy5_rst_n         (phy_rst_n[5]),
    .phy5_wclk0         (phy_wclk[5][0]),
    .phy5_wdata0        (phy_wdata[5][0]),
    .phy5_wvalid0       (phy_wvalid[5][0]),
    .phy5_rstrobe0      (phy_rstrobe[5][0]),
    .phy5_rdata0        (phy_rdata[5][0]),
    .phy5_redge0        (phy_redge[5][0]),
    .phy5_rvalid0       (phy_rvalid[5][0]),
    .phy5_rseq0         (phy_rseq[5][0]),
    .phy5_rdie0         (phy_rdie[5][0]),
    .phy5_wclk1         (phy_wclk[5][1]),
    .phy5_wdata1        (phy_wdata[5][1]),
    .phy5_wvalid1       (phy_wvalid[5][1]),
    .phy5_rstrobe1      (phy_rstrobe[5][1]),
    .phy5_rdata1        (phy_rdata[5][1]),
    .phy5_redge1        (phy_redge[5][1]),
    .phy5_rvalid1       (phy_rvalid[5][1]),
    .phy5_rseq1         (phy_rseq[5][1]),
    .phy5_rdie1         (phy_rdie[5][1]),
    .phy5_cmd_valid     (phy_cmd_valid[5]),
    .phy5_cmd_op        (phy_cmd_op[5]),
    .phy5_cmd_lane      (phy_cmd_lane[5]),
    .phy5_cmd_code      (phy_cmd_code[5]),
    .phy6_tsv_clk       (phy_tsv_clk[6]),
    .phy6_rst_n         (phy_rst_n[6]),
    .phy6_wclk0         (phy_wclk[6][0]),
    .phy6_wdata0        (phy_wdata[6][0]),
    .phy6_wvalid0       (phy_wvalid[6][0]),
    .phy6_rstrobe0      (phy_rstrobe[6][0]),
    .phy6_rdata0        (phy_rdata[6][0]),
    .phy6_redge0        (phy_redge[6][0]),
    .phy6_rvalid0       (phy_rvalid[6][0]),
    .phy6_rseq0         (phy_rseq[6][0]),
    .phy6_rdie0         (phy_rdie[6][0]),
    .phy6_wclk1         (phy_wclk[6][1]),
    .phy6_wdata1        (phy_wdata[6][1]),
    .phy6_wvalid1       (phy_wvalid[6][1]),
    .phy6_rstrobe1      (phy_rstrobe[6][1]),
    .phy6_rdata1        (phy_rdata[6][1]),
    .phy6_redge1        (phy_redge[6][1]),
    .phy6_rvalid1       (phy_rvalid[6][1]),
    .phy6_rseq1         (phy_rseq[6][1]),
    .phy6_rdie1         (phy_rdie[6][1]),
    .phy6_cmd_valid     (phy_cmd_valid[6]),
    .phy6_cmd_op        (phy_cmd_op[6]),
    .phy6_cmd_lane      (phy_cmd_lane[6]),
    .phy6_cmd_code      (phy_cmd_code[6]),
    .phy7_tsv_clk       (phy_tsv_clk[7]),
    .phy7_rst_n         (phy_rst_n[7]),
    .phy7_wclk0         (phy_wclk[7][0]),
    .phy7_wdata0        (phy_wdata[7][0]),
    .phy7_wvalid0       (phy_wvalid[7][0]),
    .phy7_rstrobe0      (phy_rstrobe[7][0]),
    .phy7_rdata0        (phy_rdata[7][0]),
    .phy7_redge0        (phy_redge[7][0]),
    .phy7_rvalid0       (phy_rvalid[7][0]),
    .phy7_rseq0         (phy_rseq[7][0]),
    .phy7_rdie0         (phy_rdie[7][0]),
    .phy7_wclk1         (phy_wclk[7][1]),
    .phy7_wdata1        (phy_wdata[7][1]),
    .phy7_wvalid1       (phy_wvalid[7][1]),
    .phy7_rstrobe1      (phy_rstrobe[7][1]),
    .phy7_rdata1        (phy_rdata[7][1]),
    .phy7_redge1        (phy_redge[7][1]),
    .phy7_rvalid1       (phy_rvalid[7][1]),
    .phy7_rseq1         (phy_rseq[7][1]),
    .phy7_rdie1         (phy_rdie[7][1]),
    .phy7_cmd_valid     (phy_cmd_valid[7]),
    .phy7_cmd_op        (phy_cmd_op[7]),
    .phy7_cmd_lane      (phy_cmd_lane[7]),
    .phy7_cmd_code      (phy_cmd_code[7])
  );

  // PARTITION MODELS
  int tsv_phase[8] = '{8{0}};
  int strobe_phase[8] = '{8{0}};

  for (genvar p = 0; p < 8; p++) begin : gen_part
    initial begin
      wait (clocks_go);
      #(tsv_phase[p] / 1000.0);
      forever begin
        phy_tsv_clk[p] = 1'b1;
        #((tsv_ps / 2) / 1000.0);
        phy_tsv_clk[p] = 1'b0;
        #((tsv_ps - tsv_ps / 2) / 1000.0);
      end
    end

    for (genvar g = 0; g < 2; g++) begin : gen_strobe
      initial begin
        wait (clocks_go);
        #((strobe_phase[p] + 600 * g) / 1000.0);
        forever begin
          phy_rstrobe[p][g] = 1'b1;
          #((tsv_ps / 2) / 1000.0);
          phy_rstrobe[p][g] = 1'b0;
          #((tsv_ps - tsv_ps / 2) / 1000.0);
        end
      end
    end

    tcal_phy_model #(
      .PART(p)
    ) u_phy (
      .tsv_clk   (phy_tsv_clk[p]),
      .rst_n     (phy_rst_n[p]),
      .wclk0     (phy_wclk[p][0]),
      .wclk1     (phy_wclk[p][1]),
      .wdata0    (phy_wdata[p][0]),
      .wdata1    (phy_wdata[p][1]),
      .wvalid0   (phy_wvalid[p][0]),
      .wvalid1   (phy_wvalid[p][1]),
      .rstrobe0  (phy_rstrobe[p][0]),
      .rstrobe1  (phy_rstrobe[p][1]),
      .rdata0    (phy_rdata[p][0]),
      .rdata1    (phy_rdata[p][1]),
      .redge0    (phy_redge[p][0]),
      .redge1    (phy_redge[p][1]),
      .rvalid0   (phy_rvalid[p][0]),
      .rvalid1   (phy_rvalid[p][1]),
      .rseq0     (phy_rseq[p][0]),
      .rseq1     (phy_rseq[p][1]),
      .rdie0     (phy_rdie[p][0]),
      .rdie1     (phy_rdie[p][1]),
      .cmd_valid (phy_cmd_valid[p]),
      .cmd_op    (phy_cmd_op[p]),
      .cmd_lane  (phy_cmd_lane[p]),
      .cmd_code  (phy_cmd_code[p])
    );

    tcal_ctl_model #(
      .PART(p)
    ) u_ctl (
      .clk      (clk_core),
      .wr_valid (ctl_wr_valid[p]),
      .wr_ready (ctl_wr_ready[p]),
      .wr_data  (ctl_wr_data[p]),
      .rd_valid (ctl_rd_valid[p]),
      .rd_ready (ctl_rd_ready[p]),
      .rd_data  (ctl_rd_data[p])
    );
  end

  // WRITE LAUNCH EDGE
  // Lanes and valid must move only on a rising edge of their own phy_wclk<g>. This is
  // what the multicycle setup of 0 and hold of -1 on the write groups assume.
  for (genvar p = 0; p < 8; p++) begin : gen_launch
    for (genvar g = 0; g < 2; g++) begin : gen_group
      realtime rise_time = -1.0;

      always @(posedge phy_wclk[p][g]) begin
        rise_time = $realtime;
      end

      // The check waits a picosecond, so that a clock edge in the same instant is seen in any order.
      always @(phy_wdata[p][g] or phy_wvalid[p][g]) begin
        realtime change_time;
        change_time = $realtime;
        #0.001;
        if (started && scan_mode === 1'b0) begin
          write_lanes_on_forwarded_edge: assert (rise_time == change_time)
          else fail($sformatf("write_lanes_on_forwarded_edge: phy%0d_wdata%0d or phy%0d_wvalid%0d changed at %t, last phy%0d_wclk%0d rise at %t",
                              p, g, p, g, change_time, p, g, rise_time));
        end
      end
    end
  end

  tcal_pkt_driver u_pkt (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (pkt_in_valid),
    .in_ready  (pkt_in_ready),
    .in_data   (pkt_in_data),
    .out_valid (pkt_out_valid),
    .out_ready (pkt_out_ready),
    .out_data  (pkt_out_data)
  );

  // CORE CLOCK
  initial begin
    wait (clocks_go);
    forever begin
      #((core_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((core_ps - core_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // PORTS DURING RESET
  // Outputs come from flops with synchronous resets. The first edge strictly after
  // the assertion may still complete a transfer, so each port is judged from the second.
  int core_reset_edges = 0;
  int phy_reset_edges[8] = '{8{0}};
  int loop_off_wait[8] = '{8{0}};
  int core_late = 0;
  string core_late_port = "";
  int phy_late[8] = '{8{0}};
  bit judged = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_reset_edges = 0;
    end else if ($realtime > core_reset_time) begin
      core_reset_edges++;
    end
    if (core_reset_edges >= 2 && core_was_out) begin
      string ports;
      ports = "";
      if (pkt_in_ready !== 1'b0) begin
        ports = {ports, " pkt_in_ready"};
      end
      if (pkt_out_valid !== 1'b0) begin
        ports = {ports, " pkt_out_valid"};
      end
      for (int p = 0; p < 8; p++) begin
        if (ctl_wr_ready[p] !== 1'b0) begin
          ports = {ports, $sformatf(" ctl%0d_wr_ready", p)};
        end
        if (ctl_rd_valid[p] !== 1'b0) begin
          ports = {ports, $sformatf(" ctl%0d_rd_valid", p)};
        end
      end
      if (ports != "") begin
        if (core_late == 0) begin
          core_late_port = ports;
        end
        core_late = core_reset_edges;
      end
    end
    if (rst_core_n && core_late > 0) begin
      fail($sformatf("still 1 on clk_core edge %0d of rst_core_n:%s", core_late, core_late_port));
      core_late = 0;
      core_late_port = "";
    end
    if (judged && rst_core_n && ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))) begin
      fail("packet handshake unknown after reset");
    end
    for (int p = 0; p < 8; p++) begin
      if (phy_rst_n[p]) begin
        phy_reset_edges[p] = 0;
      end else if ($realtime > phy_reset_time[p]) begin
        phy_reset_edges[p]++;
      end
      if (!phy[p].need_loop_off) begin
        loop_off_wait[p] = 0;
      end else if ($realtime > phy_reset_time[p] && $realtime > core_reset_time && (core_was_out || rst_core_n)
                   && (phy_was_out[p] || phy_rst_n[p])) begin
        loop_off_wait[p]++;
      end
      if (((phy_reset_edges[p] >= 2 && phy_was_out[p]) || loop_off_wait[p] >= 2) && ctl_wr_ready[p] === 1'b1) begin
        phy_late[p] = phy_reset_edges[p] >= 2 ? phy_reset_edges[p] : -loop_off_wait[p];
      end
      if (!phy[p].need_loop_off && phy_rst_n[p] && phy_late[p] != 0) begin
        if (phy_late[p] > 0) begin
          fail($sformatf("ctl%0d_wr_ready still 1 on clk_core edge %0d of phy%0d_rst_n", p, phy_late[p], p));
        end else begin
          fail($sformatf("ctl%0d_wr_ready is 1 before the TSV side sent its LOOP off", p));
        end
        phy_late[p] = 0;
      end
      if (judged && rst_core_n && ($isunknown(ctl_wr_ready[p]) || $isunknown(ctl_rd_valid[p]))) begin
        fail($sformatf("ctl%0d handshake unknown after reset", p));
      end
    end
  end

  // READ PORT HANDSHAKE
  // An offered read beat stays, with its data, until a cycle with ready. Only an edge at or after
  // the assertion of rst_core_n may clear the port, because its flops reset synchronously.
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
  end

  function automatic bit core_reset_at(realtime edge_time);
    return core_fall_time >= 0.0 && core_fall_time <= edge_time
           && (core_rise_time < core_fall_time || core_rise_time >= edge_time);
  endfunction

  for (genvar p = 0; p < 8; p++) begin : gen_rd_hold
    bit           offered = 1'b0;
    logic [127:0] offered_data;
    realtime      offered_time;

    always @(posedge clk_core) begin
      if (offered && !core_reset_at(offered_time)) begin
        if (ctl_rd_valid[p] !== 1'b1) begin
          fail($sformatf("ctl%0d_rd_valid withdrawn at %t while ctl%0d_rd_ready was 0, offered word %032h%s", p,
                         offered_time, p, offered_data, phy_rst_n[p] ? "" : ", phy_rst_n asserted"));
        end else if (ctl_rd_data[p] !== offered_data) begin
          fail($sformatf("ctl%0d_rd_data changed at %t while ctl%0d_rd_ready was 0, from %032h to %032h", p,
                         offered_time, p, offered_data, ctl_rd_data[p]));
        end
      end
      offered = started && ctl_rd_valid[p] === 1'b1 && ctl_rd_ready[p] !== 1'b1;
      offered_data = ctl_rd_data[p];
      offered_time = $realtime;
    end
  end

  // RESETS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic kick(int p);
    case (p)
      0: gen_part[0].u_ctl.kick();
      1: gen_part[1].u_ctl.kick();
      2: gen_part[2].u_ctl.kick();
      3: gen_part[3].u_ctl.kick();
      4: gen_part[4].u_ctl.kick();
      5: gen_part[5].u_ctl.kick();
      6: gen_part[6].u_ctl.kick();
      default: gen_part[7].u_ctl.kick();
    endcase
  endtask

  function automatic void core_reset_hooks();
    u_pkt.core_reset();
    for (int p = 0; p < 8; p++) begin
      wref[p].make_optional();
      rref[p].make_optional();
      optional_until[p] = 1.0e12;
      if (phy[p].loop_on) begin
        phy[p].need_loop_off = 1'b1;
      end
      phy[p].grace_until = phy[p].cycle + 8;
      // the write lanes may drop to 0 when the stream behind them is cleared
      phy[p].quiet_until = 64'h7FFF_FFFF_FFFF;
      phy[p].in_sweep = 1'b0;
      phy[p].expect_sweep = 1'b0;
      preg[p].reset();
    end
    treg.reset();
    sweeping = 1'b0;
    foreach (eye.written[s, w]) begin
      if (eye.written[s][w]) begin
        eye_stale[s][w] = 1'b1;
      end
    end
  endfunction

  function automatic void phy_reset_hooks(int p);
    wref[p].make_optional();
    rref[p].phy_reset(core_reset_active || ctl[p].allow_loss);
    if (trace) begin
      $display("%t: phy%0d_rst_n: %0d read beats inside the partition, %0d of them joined", $realtime, p,
               rref[p].held.size(), rref[p].joined_at_reset);
    end
    optional_until[p] = 1.0e12;
    phy[p].reset_assert();
  endfunction

  // Read beats that reach the partition soon after a reset may be lost with it.
  function automatic void reset_released(int p);
    optional_until[p] = $realtime + 80 * core_ps / 1000.0;
  endfunction

  task automatic core_reset(realtime length_ns, bit kick_after);
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    if (trace) begin
      $display("%t: rst_core_n asserted for %0.3f ns", $realtime, length_ns);
    end
    core_reset_hooks();
    #(length_ns);
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    for (int p = 0; p < 8; p++) begin
      phy[p].quiet_until = phy[p].cycle + 24;
      reset_released(p);
      if (kick_after) begin
        kick(p);
      end
    end
  endtask

  task automatic phy_reset(int p, realtime length_ns, bit kick_after);
    phy_reset_time[p] = $realtime;
    phy_rst_n[p] = 1'b0;
    phy_reset_active[p] = 1'b1;
    if (trace) begin
      $display("%t: phy%0d_rst_n asserted for %0.3f ns", $realtime, p, length_ns);
    end
    phy_reset_hooks(p);
    #(length_ns);
    phy_rst_n[p] = 1'b1;
    phy_reset_active[p] = 1'b0;
    phy[p].reset_release();
    reset_released(p);
    if (kick_after) begin
      kick(p);
    end
  endtask

  function automatic realtime core_min_ns();
    realtime cycles_ns;
    cycles_ns = 16 * core_ps / 1000.0;
    return cycles_ns > 12.0 ? cycles_ns : 12.0;
  endfunction

  function automatic realtime phy_min_ns();
    return 16 * tsv_ps / 1000.0;
  endfunction

  task automatic wait_ready(bit [7:0] mask, int limit);
    int waited;
    bit ready;
    waited = 0;
    ready = 1'b0;
    while (!ready && waited < limit) begin
      @(posedge clk_core);
      waited++;
      ready = pkt_in_ready === 1'b1;
      for (int p = 0; p < 8; p++) begin
        if (mask[p] && ctl_wr_ready[p] !== 1'b1 && ctl_wr_valid[p] !== 1'b1) begin
          ready = 1'b0;
        end
      end
    end
    if (!ready) begin
      fail($sformatf("ports not ready %0d cycles after reset", limit));
    end
  endtask

  task automatic power_up(realtime core_ns, realtime phy_ns);
    for (int p = 0; p < 8; p++) begin
      phy[p].reset_assert();
      optional_until[p] = 1.0e12;
    end
    // an edge on the resets, so that asynchronous assertion acts from any start state
    #0.01;
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      phy_reset_time[p] = $realtime;
      phy_rst_n[p] = 1'b0;
    end
    clocks_go = 1'b1;
    #1.0;
    started = 1'b1;
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        core_was_out = 1'b1;
      end
      begin
        #(phy_ns);
        for (int p = 0; p < 8; p++) begin
          phy_rst_n[p] = 1'b1;
          phy[p].reset_release();
        end
        @(posedge clk_core);
        for (int p = 0; p < 8; p++) begin
          phy_was_out[p] = 1'b1;
        end
      end
    join
    for (int p = 0; p < 8; p++) begin
      reset_released(p);
    end
    wait_ready(8'hFF, 3000);
    judged = 1'b1;
  endtask

  // TRAFFIC
  task automatic traffic(bit [7:0] mask, int gap, int stall);
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        ctl[p].wr_enable = 1'b1;
        ctl[p].gap_pct = gap;
        ctl[p].stall_mode = stall;
      end
    end
  endtask

  // Stops the writes of the mask and waits until every beat is through.
  task automatic quiesce(bit [7:0] mask, bit lossy, int limit = 30000);
    int waited;
    bit busy;
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        ctl[p].wr_enable = 1'b0;
      end
    end
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      cycles(10);
      waited += 10;
      busy = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (mask[p]) begin
          if (ctl_wr_valid[p] === 1'b1 || wref[p].pending() != 0 || phy[p].outq[0].size() != 0 || phy[p].outq[1].size() != 0) begin
            busy = 1'b1;
          end
          if (!lossy && rref[p].pending() != 0) begin
            busy = 1'b1;
          end
        end
      end
    end
    if (busy) begin
      for (int p = 0; p < 8; p++) begin
        if (mask[p] && (ctl_wr_valid[p] === 1'b1 || wref[p].pending() != 0 || rref[p].pending() != 0)) begin
          fail($sformatf("partition %0d still busy after %0d cycles: valid %0b, %0d write halves and %0d read beats owed",
                         p, limit, ctl_wr_valid[p], wref[p].pending(), rref[p].pending()));
        end
      end
    end
    if (lossy) begin
      cycles(200);
      for (int p = 0; p < 8; p++) begin
        if (mask[p]) begin
          rref[p].make_optional();
        end
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic read_raw(int target, logic [11:0] addr, output logic [31:0] data);
    logic [63:0] rsp;
    u_pkt.txn(OP_REG_RD, 4'(target), {4'd0, addr}, '0, PKT_DONE, '0, '0, rsp);
    data = rsp[31:0];
  endtask

  task automatic write_raw(int target, logic [11:0] addr, logic [31:0] data);
    logic [63:0] rsp;
    u_pkt.txn(OP_REG_WR, 4'(target), {4'd0, addr}, data, PKT_DONE, '0, '1, rsp);
  endtask

  task automatic expect_field(int target, logic [11:0] addr, int bit_index, bit value, string what);
    logic [31:0] data;
    read_raw(target, addr, data);
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: register %03h of target %0d reads %08h, bit %0d should be %0b", what, addr, target, data,
                     bit_index, value));
    end
  endtask

  // Polls a bit until it takes the value.
  task automatic poll_field(int target, logic [11:0] addr, int bit_index, bit value, int limit, string what);
    logic [31:0] data;
    int waited;
    waited = 0;
    read_raw(target, addr, data);
    while (data[bit_index] !== value && waited < limit) begin
      cycles(20);
      waited += 20;
      read_raw(target, addr, data);
    end
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: bit %0d of register %03h of target %0d stays %0b", what, bit_index, addr, target, data[bit_index]));
    end
  endtask

  task automatic program_partition(int p, logic [11:0] addr, logic [31:0] data);
    phy[p].quiet_until = 64'h7FFF_FFFF_FFFF;
    u_pkt.reg_write(p, addr, data);
    phy[p].quiet_until = phy[p].cycle + 24;
    if (trace) begin
      $display("%t: partition %0d register %03h written with %08h, TSV cycle %0d", $realtime, p, addr, data, phy[p].cycle);
    end
  endtask

  // PATTERNS
  // Expected words equal the pattern words, since a passing lane returns what it was sent.
  task automatic load_patterns();
    for (int w = 0; w < 256; w++) begin
      logic [127:0] word;
      word = rand128();
      for (int t = 0; t < 2; t++) begin
        for (int part = 0; part < 4; part++) begin
          void'(u_pkt.post_pat_write(t, w, part, word[32 * part +: 32]));
        end
      end
    end
    u_pkt.wait_all();
  endtask

  // SWEEPS
  sweep_ref sref[8];
  int expected_steps = 0;
  longint frame_gap_sum = 0;
  int frame_gap_count = 0;
  int invalid_passes[8] = '{8{0}};

  int read_lat_extra = 0;                   // added to every READ_LAT, for diagnosis only
  int timing_value = -1;                    // TIMING for the workload, where a run asks for one

  task automatic sweep_setup(int first_die, int last_die, logic [1:0] dirs, int start, int stop, int step);
    u_pkt.reg_write(8, TREG_SWEEP_DIES, {25'd0, 3'(last_die), 1'b0, 3'(first_die)});
    u_pkt.reg_write(8, TREG_SWEEP_DIRS, {30'd0, dirs});
    u_pkt.reg_write(8, TREG_CODES, {8'd0, 8'(step), 8'(stop), 8'(start)});
    for (int d = 0; d < 8; d++) begin
      u_pkt.reg_write(8, 12'(TREG_READ_LAT0 + 4 * d), 32'(phy[0].loop_latency[d] + 12 + read_lat_extra));
    end
  endtask

  task automatic sweep_start(bit [7:0] mask);
    u_pkt.reg_write(8, TREG_SWEEP_MASK, {24'd0, mask});
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        sref[p] = new(slices, treg, int'(preg[p].err_limit));
        phy[p].expect_sweep = 1'b1;
        phy[p].steps.delete();
        phy[p].sweep_ended = 1'b0;
      end
    end
    expected_steps = treg.steps();
    u_pkt.reg_write(8, TREG_SWEEP_CTRL, 32'd1);
    sweeping = 1'b1;
  endtask

  task automatic sweep_wait(output logic [31:0] ctrl);
    int waited;
    int limit;
    limit = expected_steps * 900 + 30000;
    waited = 0;
    read_raw(8, TREG_SWEEP_CTRL, ctrl);
    while (!(ctrl[0] == 1'b0 && ctrl[1] == 1'b1) && waited < limit) begin
      cycles(250);
      waited += 250;
      read_raw(8, TREG_SWEEP_CTRL, ctrl);
    end
    sweeping = 1'b0;
    if (!(ctrl[0] == 1'b0 && ctrl[1] == 1'b1)) begin
      fail($sformatf("sweep not done after %0d cycles, SWEEP_CTRL %08h", limit, ctrl));
    end
  endtask

  task automatic sweep(bit [7:0] mask, int first_die, int last_die, logic [1:0] dirs, int start, int stop, int step);
    sweep_setup(first_die, last_die, dirs, start, stop, step);
    sweep_start(mask);
    sweep_finish(mask);
  endtask

  task automatic sweep_finish(bit [7:0] mask);
    logic [31:0] ctrl;
    logic [31:0] steps;
    sweep_wait(ctrl);
    if (ctrl[15:8] != 8'd0) begin
      fail($sformatf("sweep reports aborted partitions %02h", ctrl[15:8]));
    end
    read_raw(8, TREG_STEPS, steps);
    if (steps != 32'(expected_steps)) begin
      fail($sformatf("STEPS reads %0d after a sweep of %0d steps", steps, expected_steps));
    end
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        check_sweep(p);
      end
    end
  endtask

  // CENTRE CODE TIMING
  // A queue write on core edge c sets phy_cmd_valid on the third TSV edge after c, so a
  // SET_LANE sampled on TSV edge J was queued on a core edge after TSV edge J-4 and no
  // later than TSV edge J-3.
  typedef struct {
    int     lane;
    longint first;                          // earliest core edge of its queue write
    longint last;                           // latest
  } centre_seen_t;

  longint core_edges = 0;
  longint packet_taken = -1;                // core edge that took the last packet
  int centre_part = -1;
  centre_seen_t centre_seen[$];

  always @(posedge clk_core) begin
    core_edges++;
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
      packet_taken = core_edges;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_centre
    longint counted[4] = '{4{0}};            // core edges before each of the last four TSV edges

    always @(posedge phy_tsv_clk[p]) begin
      if (p == centre_part && phy_cmd_valid[p] === 1'b1 && phy_cmd_op[p] == CMD_SET_LANE) begin
        centre_seen.push_back('{int'(phy_cmd_lane[p][6:0]), counted[0] + 1, counted[1]});
      end
      counted[0] = counted[1];
      counted[1] = counted[2];
      counted[2] = counted[3];
      counted[3] = core_edges;
    end
  end

  // A lane of the first pass that passes some code of the sweep gets a centre code.
  function automatic bit centre_expected(int p, int lane);
    int d;
    int dir;
    d = sref[p].first_die;
    dir = sref[p].dir_write ? 0 : 1;
    if (phy[p].eye_err(d, 1 - dir, lane, int'(phy[p].table_code[d][1 - dir][lane])) != 0) begin
      return 1'b0;
    end
    for (int c = 0; c < sref[p].codes.size(); c++) begin
      if (phy[p].eye_err(d, dir, lane, sref[p].codes[c]) == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Writes 1 to STATUS.calibration_lost of partition p so that the clear reaches the sweep
  // control in the cycle that a centre code of the first pass is queued, and expects the flag
  // to read 0 well before SWEEP_END. A packet posted after core edge k is taken on edge k+2,
  // and its clear reaches the queue writer 6 edges later.
  task automatic clear_lost_on_centre(int p);
    int lanes[$];
    int slot[int];
    bit [3:0] phase;
    bit [3:0] seen;
    centre_seen_t last;
    int target;
    longint queue_edge;
    longint post_edge;
    int waited;
    bit found;

    expect_field(p, PREG_STATUS, ST_CAL_LOST, 1'b1, "calibration lost before the first sweep");
    window_lanes(slices, 0, lanes);
    foreach (lanes[n]) begin
      slot[lanes[n]] = n;
    end
    centre_part = p;
    centre_seen.delete();

    // phase of the centre codes, one every 4 core cycles
    phase = 4'hF;
    waited = 0;
    while (!$onehot(phase) && phase != 4'h0 && waited < 40000) begin
      @(posedge clk_core);
      waited++;
      while (centre_seen.size() > 0) begin
        last = centre_seen.pop_front();
        seen = '0;
        for (longint e = last.first; e <= last.last; e++) begin
          seen[e % 4] = 1'b1;
        end
        phase &= seen;
      end
    end
    if (!$onehot(phase)) begin
      fail($sformatf("bench: no steady phase of centre codes in partition %0d (%04b after %0d cycles)", p, phase, waited));
      centre_part = -1;
      return;
    end
    for (longint e = last.first; e <= last.last; e++) begin
      if (phase[e % 4]) begin
        queue_edge = e;
      end
    end

    // a later lane with a centre code, far enough ahead for the packet
    target = slot[last.lane] + 1;
    while (target < lanes.size() && (queue_edge + 4 * (target - slot[last.lane]) - 8 <= core_edges + 1
                                     || !centre_expected(p, lanes[target]))) begin
      target++;
    end
    if (target >= lanes.size()) begin
      fail($sformatf("bench: no lane left for the calibration-lost clear in partition %0d", p));
      centre_part = -1;
      return;
    end
    queue_edge += 4 * (target - slot[last.lane]);
    post_edge = queue_edge - 8;

    #((core_ps / 4) / 1000.0);
    while (core_edges < post_edge) begin
      @(posedge clk_core);
      #((core_ps / 4) / 1000.0);
    end
    write_raw(p, PREG_STATUS, 32'h80);
    if (packet_taken != queue_edge - 6) begin
      fail($sformatf("bench: STATUS write taken on core edge %0d, %0d edges before the centre code of lane %0d",
                     packet_taken, queue_edge - packet_taken, lanes[target]));
    end

    // centre code queued on the predicted edge
    found = 1'b0;
    waited = 0;
    while (!found && waited < 200) begin
      foreach (centre_seen[n]) begin
        if (centre_seen[n].lane == lanes[target]) begin
          found = 1'b1;
          if (queue_edge < centre_seen[n].first || queue_edge > centre_seen[n].last) begin
            fail($sformatf("bench: centre code of lane %0d queued on core edges %0d to %0d, not %0d", lanes[target],
                           centre_seen[n].first, centre_seen[n].last, queue_edge));
          end
        end
      end
      @(posedge clk_core);
      waited++;
    end
    centre_part = -1;
    if (!found) begin
      fail($sformatf("bench: no centre code for lane %0d of partition %0d", lanes[target], p));
    end
    if (trace) begin
      $display("%t: partition %0d STATUS write on the centre code of lane %0d, core edge %0d", $realtime, p,
               lanes[target], queue_edge);
    end
    poll_field(p, PREG_STATUS, ST_CAL_LOST, 1'b0, 400, "calibration lost cleared by a write of 1 as a centre code is queued");
  endtask

  // A sweep with no beat lost in the PHY has no FIFO fault and no invalid step.
  task automatic check_clean_steps(int p);
    logic [31:0] status;
    bit dropped;
    dropped = 1'b0;
    foreach (phy[p].steps[k]) begin
      if (!phy[p].steps[k].valid) begin
        dropped = 1'b1;
      end
    end
    read_raw(p, PREG_STATUS, status);
    if (!dropped && (status[6:3] != 4'd0 || status[ST_INVALID_STEP])) begin
      fail($sformatf("partition %0d STATUS %08h after a sweep with every beat returned", p, status));
    end
  endtask

  // Commands, records and final codes of one partition after its sweep.
  task automatic check_sweep(int p);
    phy_state ph;
    sweep_ref sr;
    int idx;
    int k;
    int dirs[$];
    int mismatches;
    check_clean_steps(p);
    ph = phy[p];
    sr = sref[p];
    idx = ph.sweep_start;
    k = 0;
    ph.copy_table(3);
    if (sr.dir_write) begin
      dirs.push_back(0);
    end
    if (sr.dir_read) begin
      dirs.push_back(1);
    end
    if (!ph.sweep_ended) begin
      fail($sformatf("phy%0d: the sweep never ended with LOOP off", p));
      return;
    end
    for (int d = sr.first_die; d <= sr.last_die; d++) begin
      foreach (dirs[di]) begin
        for (int w = 0; w < passes_of(slices); w++) begin
          phy_cmd_t head[$];
          step_result pass_steps[$];
          int lanes[$];
          eye_record_t recs[$];
          phy_cmd_t centres[$];
          logic [7:0] want[int];
          bit invalid;
          sr.head_commands(d, dirs[di][0], di == 0, w, head);
          foreach (head[i]) begin
            if (idx >= ph.log.size() || ph.log[idx].cmd != head[i]) begin
              fail($sformatf("phy%0d: sweep command %0d is %s, expected %s (die %0d, %s eye, pass %0d)", p,
                             idx - ph.sweep_start, idx < ph.log.size() ? phy_cmd_text(ph.log[idx].cmd) : "missing",
                             phy_cmd_text(head[i]), d, dirs[di] ? "read" : "write", w));
              return;
            end
            idx++;
          end
          ph.step_window(k, pass_steps, sr.steps_per_pass());
          k += sr.steps_per_pass();
          if (pass_steps.size() != sr.steps_per_pass()) begin
            fail($sformatf("phy%0d: %0d framed steps in a pass of %0d codes", p, pass_steps.size(), sr.steps_per_pass()));
            return;
          end
          sr.pass_records(w, dirs[di][0], pass_steps, lanes, recs, centres);
          for (int j = 1; j < pass_steps.size(); j++) begin
            frame_gap_sum += pass_steps[j].frame_cycle - pass_steps[j - 1].frame_cycle;
            frame_gap_count++;
          end
          invalid = 1'b0;
          foreach (pass_steps[j]) begin
            if (!pass_steps[j].valid) begin
              invalid = 1'b1;
            end
          end
          if (invalid) begin
            invalid_passes[p]++;
          end
          foreach (centres[c]) begin
            want[centres[c].lane] = centres[c].code;
          end
          for (int c = 0; c < centres.size(); c++) begin
            phy_cmd_t got;
            if (idx >= ph.log.size()) begin
              fail($sformatf("phy%0d: %0d centre commands missing after die %0d pass %0d", p, centres.size() - c, d, w));
              return;
            end
            got = ph.log[idx].cmd;
            if (got.op != CMD_SET_LANE || !want.exists(got.lane) || want[got.lane] != got.code) begin
              fail($sformatf("phy%0d: centre command %s not expected (die %0d, %s eye, pass %0d)", p, phy_cmd_text(got), d,
                             dirs[di] ? "read" : "write", w));
              return;
            end
            want.delete(got.lane);
            idx++;
          end
          foreach (centres[c]) begin
            ph.table_expect[d][dirs[di]][centres[c].lane[6:0]] = centres[c].code;
          end
          foreach (lanes[n]) begin
            eye.record(p, d, lanes[n], recs[n]);
            eye_stale[2 * p + eye_sram(lanes[n])][eye_word(dirs[di][0], d, lanes[n])] = 1'b0;
            if (preg[p].err_limit == 0 && !recs[n].no_eye && !ph.inside_eye(d, dirs[di], lanes[n], recs[n].centre)) begin
              fail($sformatf("bench: centre %0d of partition %0d lane %0d die %0d %s eye is outside the hidden eye %0d..%0d, %0d..%0d (%0b), low %0d high %0d",
                             recs[n].centre, p, lanes[n], d, dirs[di] ? "read" : "write", ph.eye_low[d][dirs[di]][lanes[n]],
                             ph.eye_high[d][dirs[di]][lanes[n]], ph.eye2_low[d][dirs[di]][lanes[n]], ph.eye2_high[d][dirs[di]][lanes[n]],
                             ph.eye2_on[d][dirs[di]][lanes[n]], recs[n].low, recs[n].high));
            end
          end
        end
      end
    end
    if (idx >= ph.log.size() || ph.log[idx].cmd != phy_cmd(CMD_LOOP, 8'd0, 8'd0)) begin
      fail($sformatf("phy%0d: sweep ends with %s, not LOOP off", p,
                     idx < ph.log.size() ? phy_cmd_text(ph.log[idx].cmd) : "nothing"));
    end
    mismatches = 0;
    for (int d = 0; d < 8; d++) begin
      for (int dir = 0; dir < 2; dir++) begin
        for (int i = 0; i < 128; i++) begin
          if (ph.table_after[d][dir][i] != ph.table_expect[d][dir][i]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("phy%0d: die %0d %s lane %0d ends at code %0d, expected %0d", p, d, dir ? "read" : "write", i,
                             ph.table_after[d][dir][i], ph.table_expect[d][dir][i]));
            end
          end
        end
      end
    end
  endtask

  // Eye records as stored, read back by packets.
  task automatic check_eye(bit [7:0] mask, int percent);
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        for (int g = 0; g < 2; g++) begin
          for (int w = 0; w < 256; w++) begin
            for (int r = 0; r < 4; r++) begin
              if ((eye.written[2 * p + g][w] && chance(percent)) || chance(1)) begin
                void'(u_pkt.post_eye_read(2 * p + g, w, r));
              end
            end
          end
        end
      end
    end
    u_pkt.wait_all();
  endtask

  function automatic void print_figures();
    real step;
    step = frame_gap_count > 0 ? real'(frame_gap_sum) / frame_gap_count * passes_of(slices) : 0.0;
    $display("FIGURE sweep_step_tsv_clocks %0.1f", step);
    $display("FIGURE slices %0d", slices);
  endfunction

  // Counters of a quiet partition against what its PHY saw.
  task automatic check_nudges(int p);
    logic [31:0] data;
    read_raw(p, PREG_NUDGES, data);
    if (data[15:0] != 16'(phy[p].nudges[0]) || data[31:16] != 16'(phy[p].nudges[1])) begin
      fail($sformatf("NUDGES of partition %0d reads %0d and %0d, the PHY took %0d and %0d", p, data[15:0], data[31:16],
                     phy[p].nudges[0], phy[p].nudges[1]));
    end
  endtask

  task automatic check_no_drops(int p);
    logic [31:0] drops;
    logic [31:0] losses;
    logic [31:0] status;
    read_raw(p, PREG_DROPS, drops);
    read_raw(p, PREG_LOSSES, losses);
    read_raw(p, PREG_STATUS, status);
    if (drops != 0 || losses[15:0] != 0 || status[2:0] != 0) begin
      fail($sformatf("partition %0d lost read beats: DROPS %08h LOSSES %08h STATUS %08h", p, drops, losses, status));
    end
  endtask

  // Every partition quiet and square at the end of a run.
  task automatic final_checks(bit [7:0] mask, bit lossy);
    quiesce(mask, lossy);
    u_pkt.wait_all();
    for (int p = 0; p < 8; p++) begin
      if (phy[p].expected.size() != 0) begin
        fail($sformatf("phy%0d never saw %s", p, phy_cmd_text(phy[p].expected[0])));
      end
    end
  endtask

  // READS WITH NO WRITE BEHIND THEM
  realtime stream_until[8] = '{8{0.0}};
  realtime stream_mark[8] = '{8{1.0e12}};
  realtime strobe_rise[8] = '{8{0.0}};      // last rising edge of strobe 0
  int fresh_delivered[8] = '{8{0}};         // reads due after stream_mark that reached the controller
  realtime wr_ready_fall[8] = '{8{0.0}};   // last falling edge of ctl<p>_wr_ready
  int streams_running = 0;
  int resets_running = 0;

  for (genvar p = 0; p < 8; p++) begin : gen_stream
    always @(posedge phy_rstrobe[p][0]) begin
      strobe_rise[p] = $realtime;
    end

    always @(negedge ctl_wr_ready[p]) begin
      wr_ready_fall[p] = $realtime;
    end

    always @(posedge clk_core) begin
      if (ctl_rd_valid[p] === 1'b1 && ctl_rd_ready[p] === 1'b1 && phy[p].stream_words.exists(ctl_rd_data[p])) begin
        if (phy[p].stream_words[ctl_rd_data[p]] >= stream_mark[p]) begin
          fresh_delivered[p]++;
        end
      end
    end
  end

  // The first time after t that lies phase_ns after a rising edge of strobe 0 of partition p.
  function automatic realtime strobe_time(int p, realtime t, realtime phase_ns);
    realtime period;
    realtime rise;
    period = tsv_ps / 1000.0;
    rise = strobe_rise[p] + phase_ns;
    if (rise <= t) begin
      rise += $ceil((t - rise) / period) * period;
    end
    if (rise <= t) begin
      rise += period;
    end
    return rise;
  endfunction

  // Time since the last rising edge of strobe 0 of partition p at t.
  function automatic realtime strobe_offset(int p, realtime t);
    realtime period;
    realtime r;
    period = tsv_ps / 1000.0;
    r = t - strobe_rise[p];
    return r - $floor(r / period) * period;
  endfunction

  task automatic read_stream(int p, realtime first_due);
    #(first_due - $realtime);
    while ($realtime <= stream_until[p]) begin
      phy[p].stream_beat($realtime);
      #(tsv_ps / 1000.0);
    end
    streams_running--;
  endtask

  // One read a TSV period from first_due on, until stream_until.
  task automatic start_stream(int p, realtime first_due, realtime stop_time);
    stream_until[p] = stop_time;
    streams_running++;
    fork
      read_stream(p, first_due);
    join_none
  endtask

  task automatic wait_streams();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_core);
      busy = streams_running > 0;
      for (int p = 0; p < 8; p++) begin
        if (phy[p].outq[0].size() != 0 || phy[p].outq[1].size() != 0) begin
          busy = 1'b1;
        end
      end
    end
  endtask

  task automatic clear_losses();
    for (int p = 0; p < 8; p++) begin
      write_raw(p, PREG_STATUS, 32'h0000_07FF);
      write_raw(p, PREG_CTRL, 32'h3);
    end
  endtask

  // UNPAIRED READ HALVES AT A DRAIN
  // A sweep over no die only drains every partition and lets it go again. It must end within
  // the bound even when a partition's last read left one half in a read FIFO.
  int unpaired_bound_ns = 1000;

  task automatic empty_sweep(string what, realtime origin = -1.0);
    logic [31:0] ctrl;
    logic [31:0] status;
    realtime start;
    bit [7:0] stuck;
    int first;
    u_pkt.reg_write(8, TREG_SWEEP_DIES, 32'h0000_0001);
    u_pkt.reg_write(8, TREG_SWEEP_MASK, 32'h0000_00FF);

    // start on a core edge a multiple of 3 cycles from origin
    if (origin >= 0.0) begin
      @(posedge clk_core);
      while (int'(($realtime - origin) / (core_ps / 1000.0)) % 3 != 0) begin
        @(posedge clk_core);
      end
    end
    sweeping = 1'b1;
    u_pkt.reg_write(8, TREG_SWEEP_CTRL, 32'd1);
    start = $realtime;
    read_raw(8, TREG_SWEEP_CTRL, ctrl);
    while (!(ctrl[1:0] == 2'b10) && $realtime - start < unpaired_bound_ns) begin
      cycles(30);
      read_raw(8, TREG_SWEEP_CTRL, ctrl);
    end
    if (ctrl[1:0] == 2'b10) begin
      sweeping = 1'b0;
      if (trace) begin
        $display("%t: %s: sweep over no die done after %0.1f ns", $realtime, what, $realtime - start);
      end
      return;
    end

    // One more read on each partition still draining pairs with or discards what it holds.
    stuck = '0;
    first = -1;
    for (int p = 0; p < 8; p++) begin
      read_raw(p, PREG_STATUS, status);
      if (status[ST_DRAINING]) begin
        stuck[p] = 1'b1;
        if (first < 0) begin
          first = p;
          fail($sformatf("%s: sweep over no die not done %0d ns after its start, SWEEP_CTRL %08h, STATUS of partition %0d %08h",
                         what, unpaired_bound_ns, ctrl, p, status));
        end
        start_stream(p, $realtime + 0.3, $realtime + 0.5);
      end
    end
    if (first < 0) begin
      fail($sformatf("%s: sweep over no die not done %0d ns after its start, SWEEP_CTRL %08h, no partition draining", what,
                     unpaired_bound_ns, ctrl));
    end
    $display("%t: %s: partitions %02h still draining %0d ns after the sweep start", $realtime, what, stuck, unpaired_bound_ns);
    wait_streams();
    start = $realtime;
    while (!(ctrl[1:0] == 2'b10) && $realtime - start < unpaired_bound_ns) begin
      cycles(30);
      read_raw(8, TREG_SWEEP_CTRL, ctrl);
    end
    sweeping = 1'b0;
    if (ctrl[1:0] != 2'b10) begin
      fail($sformatf("%s: sweep over no die still not done after one more read, SWEEP_CTRL %08h", what, ctrl));
    end
  endtask

  // Back in traffic, and STATUS.join_loss set exactly where LOSSES counts. Returns the partitions
  // that counted a join loss with no read delivered after stream_mark.
  task automatic check_after_drain(string what, output bit [7:0] lone);
    logic [31:0] status;
    logic [31:0] losses;
    lone = '0;
    for (int p = 0; p < 8; p++) begin
      read_raw(p, PREG_STATUS, status);
      read_raw(p, PREG_LOSSES, losses);
      if (status[ST_DRAINING] || status[ST_SWEEP_MODE]) begin
        fail($sformatf("%s: partition %0d STATUS %08h after its sweep ended", what, p, status));
      end
      if (status[ST_JOIN_LOSS] != (losses[15:0] != 16'd0)) begin
        fail($sformatf("%s: partition %0d STATUS %08h and LOSSES %08h disagree on join losses", what, p, status, losses));
      end
      if (losses[15:0] != 16'd0 && fresh_delivered[p] == 0) begin
        lone[p] = 1'b1;
      end
      if (trace) begin
        $display("%t: %s: partition %0d STATUS %08h LOSSES %08h, %0d reads delivered", $realtime, what, p, status, losses,
                 fresh_delivered[p]);
      end
    end
  endtask

  // Drops, then reads that end at stop_ns after ctl_rd_ready rises, on every partition.
  task automatic drops_then_drain(int attempt, realtime stop_ns[8], realtime due_phase[8]);
    string what;
    realtime ready_time;
    bit [7:0] lone;
    logic [31:0] drops;
    what = $sformatf("drops then drain, attempt %0d", attempt);
    quiesce(8'hFF, 1'b0);
    clear_losses();
    for (int p = 0; p < 8; p++) begin
      ctl[p].allow_loss = 1'b1;
      ctl[p].stall_mode = 0;
      phy[p].stream_words.delete();
      start_stream(p, strobe_time(p, $realtime + 1.0, due_phase[p]), 1.0e12);
    end
    cycles(30);

    // ready held at 0 between core edges, so that the controller model sees it in one order
    #0.1;
    for (int p = 0; p < 8; p++) begin
      ctl[p].hold_ready = 1'b1;
    end
    cycles(90);
    #0.1;
    for (int p = 0; p < 8; p++) begin
      ctl[p].hold_ready = 1'b0;
    end
    @(posedge clk_core);
    ready_time = $realtime;
    for (int p = 0; p < 8; p++) begin
      stream_until[p] = ready_time + stop_ns[p];
    end
    wait_streams();
    cycles(150);

    for (int p = 0; p < 8; p++) begin
      read_raw(p, PREG_DROPS, drops);
      if (drops[15:0] == 16'd0 || drops[31:16] == 16'd0) begin
        fail($sformatf("bench: %s: DROPS of partition %0d reads %08h after ctl%0d_rd_ready was held at 0", what, p, drops, p));
      end
    end
    empty_sweep(what);
    check_after_drain(what, lone);
    for (int p = 0; p < 8; p++) begin
      ctl[p].allow_loss = 1'b0;
      rref[p].make_optional();
    end
  endtask

  // Reads that end just after a reset release. Each partition's reads are placed in the frame of
  // its own strobe 0 so that one strobe domain leaves reset a beat before the other: with the
  // release between the rising edges of strobe 0 and strobe 1, a read due 0.35 ns after strobe 0
  // rises is captured on strobe 1 first, and with the release after strobe 1 rises, a read due
  // 0.85 ns after it is captured on strobe 0 first. The last reads fall 0.8 ns apart across the
  // partitions, so that in at least one of them the last read leaves a half without its partner.
  task automatic reads_across_reset(bit core, int attempt);
    string what;
    realtime period;
    realtime release_time;
    realtime length;
    realtime due_phase[8];
    realtime frame[8];
    bit [7:0] lone;
    what = $sformatf("reads across a PHY reset, attempt %0d", attempt);
    if (core) begin
      what = $sformatf("reads across a core reset, attempt %0d", attempt);
    end
    period = tsv_ps / 1000.0;
    length = core ? 20.0 : 20 * period;
    quiesce(8'hFF, 1'b0);
    clear_losses();

    // a core reset is released away from every strobe edge
    release_time = $realtime + 60.0;
    if (core) begin
      realtime best;
      realtime best_margin;
      best = release_time;
      best_margin = -1.0;
      for (int k = 0; k < 100; k++) begin
        realtime t;
        realtime margin;
        t = release_time + k * 0.01;
        margin = period;
        for (int p = 0; p < 8; p++) begin
          realtime r;
          r = strobe_offset(p, t);
          margin = r < margin ? r : margin;
          margin = period - r < margin ? period - r : margin;
          margin = r > 0.6 && r - 0.6 < margin ? r - 0.6 : margin;
          margin = r <= 0.6 && 0.6 - r < margin ? 0.6 - r : margin;
        end
        if (margin > best_margin) begin
          best_margin = margin;
          best = t;
        end
      end
      release_time = best;
    end

    for (int p = 0; p < 8; p++) begin
      realtime rise;
      realtime r;
      if (core) begin
        r = strobe_offset(p, release_time);
        rise = release_time - r;
      end else begin
        r = attempt % 2 ? 0.75 : 0.25;
        rise = strobe_time(p, release_time, 0.0);
      end
      due_phase[p] = r < 0.6 ? 0.35 : 0.85;
      frame[p] = core ? rise : rise + r;
      ctl[p].allow_loss = 1'b1;
      ctl[p].stall_mode = 0;
      phy[p].stream_words.delete();
      fresh_delivered[p] = 0;
      stream_mark[p] = (core ? release_time : frame[p]) - length;
      start_stream(p, strobe_time(p, $realtime + 1.0, due_phase[p]), rise + due_phase[p] + 0.8 * p - 0.55);
    end

    if (core) begin
      #(release_time - length - $realtime);
      core_reset(length, 1'b0);
      wait_ready(8'hFF, 3000);
    end else begin
      for (int q = 0; q < 8; q++) begin
        automatic int p = q;
        automatic realtime at = frame[q] - length;
        resets_running++;
        fork
          begin
            #(at - $realtime);
            phy_reset(p, length, 1'b0);
            resets_running--;
          end
        join_none
      end
      while (resets_running > 0) begin
        @(posedge clk_core);
      end
      wait_ready(8'hFF, 3000);
    end
    wait_streams();
    cycles(150);
    empty_sweep(what);
    check_after_drain(what, lone);
    if (lone == '0) begin
      fail($sformatf("%s: no partition counts a join loss for the read half left without its partner", what));
    end
    for (int p = 0; p < 8; p++) begin
      ctl[p].allow_loss = 1'b0;
      rref[p].make_optional();
      stream_mark[p] = 1.0e12;
    end
  endtask

  // READ HALF AT THE END OF DRAIN_WAIT
  // The group 0 half of a read already waits at its FIFO head when its group 1 half is captured
  // in the last 333 ps of DRAIN_WAIT. The pointer of that half leaves its synchronizer 3 cycles
  // into the drain's last state, in time to pair, so the read must be delivered with no join
  // loss. Not every strobe phase has an edge in that window, so DRAIN_WAIT is rotated from 12 to
  // 14 over three attempts and only partitions with an edge in it get the read.
  int drain_lag = 23;       // core cycles from the ctl<p>_wr_ready fall to the drain's last state, less DRAIN_WAIT
  int late_half_checked = 0;
  realtime late_half_origin = 0.0;

  task automatic late_half_drain(int attempt);
    string what;
    realtime core;
    realtime period;
    realtime margin;
    realtime wait_end[8];
    realtime capture[8];
    int drain_wait[8];
    bit [7:0] armed;
    bit [7:0] seen;
    bit [7:0] lone;
    what = $sformatf("read half at the end of DRAIN_WAIT, attempt %0d", attempt);
    core = core_ps / 1000.0;
    period = tsv_ps / 1000.0;
    margin = 0.03;
    quiesce(8'hFF, 1'b0);
    clear_losses();
    for (int p = 0; p < 8; p++) begin
      drain_wait[p] = 12 + (p + attempt) % 3;
      u_pkt.reg_write(p, PREG_DRAIN_WAIT, 32'(drain_wait[p]));
      phy[p].stream_words.delete();
      fresh_delivered[p] = 0;
      stream_mark[p] = $realtime;
      wr_ready_fall[p] = 0.0;
      if (ctl_wr_ready[p] !== 1'b1) begin
        fail($sformatf("bench: %s: ctl%0d_wr_ready is %b before the sweep", what, p, ctl_wr_ready[p]));
      end
    end

    // Core and strobe edges line up again every 3 core cycles. Each sweep starts on the same one
    // of those 3 cycles, so the rotation moves the end of DRAIN_WAIT through all 3 phases.
    if (attempt == 0) begin
      @(posedge clk_core);
      late_half_origin = $realtime;
    end

    // group 1 half on the last strobe 1 edge in the window
    armed = '0;
    seen = '0;
    fork
      empty_sweep(what, late_half_origin);
      repeat (300) begin
        @(posedge clk_core);
        for (int p = 0; p < 8; p++) begin
          if (!seen[p] && wr_ready_fall[p] > 0.0) begin
            seen[p] = 1'b1;
            wait_end[p] = wr_ready_fall[p] + (drain_lag + drain_wait[p]) * core;
            capture[p] = strobe_time(p, wait_end[p] - margin - period, 0.6);
            if (capture[p] + period > wait_end[p] + core + margin && capture[p] < wait_end[p] - margin) begin
              armed[p] = 1'b1;
              phy[p].split_beat($realtime, capture[p] - period);
            end
          end
        end
      end
    join
    wait_streams();
    cycles(100);

    check_after_drain(what, lone);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] losses;
      if (!seen[p]) begin
        fail($sformatf("bench: %s: ctl%0d_wr_ready never fell", what, p));
      end
      if (armed[p]) begin
        late_half_checked++;
        read_raw(p, PREG_LOSSES, losses);
        if (fresh_delivered[p] != 1 || losses[15:0] != 16'd0) begin
          fail($sformatf("%s: partition %0d delivered %0d of 1 read, LOSSES %08h, with its group 1 half captured %0.3f ns before DRAIN_WAIT %0d ended",
                         what, p, fresh_delivered[p], losses, wait_end[p] - capture[p], drain_wait[p]));
        end
      end
      if (trace) begin
        $display("%t: %s: partition %0d, DRAIN_WAIT %0d ends at %0.3f, group 1 half %s", $realtime, what, p,
                 drain_wait[p], wait_end[p], armed[p] ? $sformatf("captured at %0.3f", capture[p]) : "not sent");
      end
      stream_mark[p] = 1.0e12;
    end
  endtask

  // TESTS
  task automatic test_workload();
    load_patterns();
    program_partition(2, 12'h024, 32'hA5A5_5A5A);
    program_partition(5, 12'h028, 32'h0F0F_00FF);
    u_pkt.reg_write(1, PREG_ERR_LIMIT, 32'd2);
    for (int p = 4; p < 8; p++) begin
      program_partition(p, PREG_TRACK, {16'd64, 10'd0, 6'd8});
      for (int n = 0; n < 6; n++) begin
        phy[p].set_drift(rand_range(0, 7), rand_range(0, 127), chance(50) ? rand_range(1, 3) : -rand_range(1, 3));
      end
    end
    if (timing_value >= 0) begin
      u_pkt.reg_write(8, TREG_TIMING, 32'(timing_value));
    end
    traffic(8'hFF, 30, 1);
    cycles(1500);
    sweep(8'h0F, 0, 1, 2'b11, 0, 255, 32);
    check_eye(8'h01, 100);
    check_eye(8'h0E, 20);
    cycles(1500);
    final_checks(8'hFF, 1'b0);
    cycles(100);
    for (int p = 0; p < 8; p++) begin
      check_nudges(p);
      check_no_drops(p);
      expect_field(p, PREG_STATUS, ST_CAL_LOST, p >= 4, "calibration lost after the sweep");
    end
    print_figures();
  endtask

  // Read beats joined before a PHY reset, with ready held at 0 until the stages are full and
  // returning after the reset, or with ready held at 1 and the reset in mid-stream.
  task automatic held_read_reset(int p, bit stall, int offset_ps);
    longint start;
    int waited;
    int joined;
    quiesce(8'(1 << p), 1'b0);
    ctl[p].stall_mode = 0;
    ctl[p].gap_pct = 0;
    ctl[p].hold_ready = stall;
    ctl[p].wr_enable = 1'b1;

    if (stall) begin
      // Nine beats fill the join and both stages and leave four in the read FIFOs, short of a drop.
      start = ctl[p].accepted;
      waited = 0;
      while (ctl[p].accepted < start + 8 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      ctl[p].wr_enable = 1'b0;
      waited = 0;
      while ((rref[p].joined($realtime) < rref[p].stage_places || phy[p].outq[0].size() != 0
              || phy[p].outq[1].size() != 0) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("bench: the read stages of partition %0d never filled", p));
      end
    end else begin
      cycles(80);
    end

    #((offset_ps % core_ps) / 1000.0 + 0.001);
    phy_reset(p, phy_min_ns(), 1'b0);
    joined = rref[p].joined_at_reset;
    ctl[p].hold_ready = 1'b0;
    waited = 0;
    while (rref[p].held_left() > 0 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (rref[p].held_left() > 0) begin
      fail($sformatf("ctl%0d: %0d of %0d read beats joined before phy%0d_rst_n never arrived", p,
                     rref[p].held_left(), joined, p));
    end
    $display("%t: phy%0d_rst_n with ctl%0d_rd_ready held at %0d: %0d joined beats kept", $realtime, p, p, !stall,
             joined - rref[p].held_left());
    wait_ready(8'hFF, 2000);
    traffic(8'(1 << p), 20, 1);
  endtask

  task automatic test_reset_traffic();
    int index;
    traffic(8'hFF, 20, 1);
    cycles(800);

    // core reset alone, with a packet and writes waiting through it
    program_partition(3, PREG_TRACK, {16'd200, 10'd0, 6'd9});
    fork
      core_reset(core_min_ns() + 3.0, 1'b0);
      begin
        #2.0;
        index = u_pkt.post_reg_read(8, TREG_CAP);
      end
    join
    wait_ready(8'hFF, 2000);
    cycles(600);
    u_pkt.wait_all();
    check_register_defaults(3);

    // core reset alone, with a packet and writes starting in the first cycle after it
    for (int p = 0; p < 8; p++) begin
      ctl[p].stall_mode = 0;
    end
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_hooks();
    #(core_min_ns());
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    for (int p = 0; p < 8; p++) begin
      phy[p].quiet_until = phy[p].cycle + 24;
      reset_released(p);
      kick(p);
    end
    index = u_pkt.post_reg_read(0, PREG_CAP);
    u_pkt.present_now();
    wait_ready(8'hFF, 2000);
    traffic(8'hFF, 20, 1);
    cycles(600);

    // each PHY reset alone in mid-traffic, register accesses during it and one right after it
    for (int p = 0; p < 8; p++) begin
      logic [31:0] status;
      cycles(rand_range(50, 250));
      write_raw(p, PREG_STATUS, 32'h1 << ST_CMD_DROPPED);
      fork
        phy_reset(p, phy_min_ns() + 40.0, 1'b0);
        begin
          #(5.0);
          case (p % 3)
            0: write_raw(p, PREG_PHY_CMD, {8'd0, 8'd3, 8'd0, 5'd0, CMD_DIE});
            1: write_raw(p, PREG_STATUS, 32'h1 << ST_CAL_LOST);
            default: ;
          endcase
          read_raw(p, PREG_STATUS, status);
          if (status[ST_TSV_READY] !== 1'b0) begin
            fail($sformatf("STATUS of partition %0d shows TSV ready during its PHY reset", p));
          end
          if (phy_rst_n[p] !== 1'b0) begin
            fail($sformatf("bench: register accesses to partition %0d outlast its PHY reset", p));
          end
        end
      join
      index = u_pkt.post_reg_read(p, PREG_CAP);
      u_pkt.present_now();
      kick(p);
      wait_ready(8'hFF, 2000);
      expect_field(p, PREG_STATUS, ST_CAL_LOST, 1'b1, "calibration lost after a PHY reset");
      expect_field(p, PREG_STATUS, ST_TSV_READY, 1'b1, "TSV ready after a PHY reset");
      case (p % 3)
        0: expect_field(p, PREG_STATUS, ST_CMD_DROPPED, 1'b1, "PHY_CMD written during a PHY reset");
        1: expect_field(p, PREG_STATUS, ST_CMD_DROPPED, 1'b1, "calibration-lost clear written during a PHY reset");
        default: expect_field(p, PREG_STATUS, ST_CMD_DROPPED, 1'b0, "PHY reset with no command queued");
      endcase
    end
    cycles(400);

    // read beats held across a PHY reset
    held_read_reset(1, 1'b1, 0);
    held_read_reset(6, 1'b1, 333);
    for (int n = 0; n < 4; n++) begin
      held_read_reset(2 * n + 1, 1'b0, n * 167 + 111);
    end
    cycles(200);

    // both resets together, at random offsets
    for (int n = 0; n < 3; n++) begin
      resets_running = 8;
      for (int q = 0; q < 8; q++) begin
        automatic int p = q;
        automatic int delay = rand_range(0, 12);
        automatic int length = rand_range(0, 6);
        fork
          begin
            if (delay > 0) begin
              #(delay);
            end
            phy_reset(p, phy_min_ns() + length, 1'b1);
            resets_running--;
          end
        join_none
      end
      core_reset(core_min_ns() + rand_range(0, 8), 1'b1);
      while (resets_running > 0) begin
        @(posedge clk_core);
      end
      wait_ready(8'hFF, 3000);
      cycles(500);
    end

    // a reset may split a read between the groups, so the loss counters start again here
    for (int p = 0; p < 8; p++) begin
      write_raw(p, PREG_STATUS, 32'h0000_07FF);
      write_raw(p, PREG_CTRL, 32'h3);
    end
    cycles(800);
    final_checks(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end

    // reads ending just after a reset release, then a drain
    reads_across_reset(1'b0, 0);
    reads_across_reset(1'b0, 1);
    reads_across_reset(1'b1, 0);
    clear_losses();
    traffic(8'hFF, 20, 1);
    cycles(600);
    final_checks(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end
  endtask

  task automatic check_register_defaults(int p);
    logic [31:0] data;
    u_pkt.reg_read(p, PREG_CTRL, data);
    u_pkt.reg_read(p, PREG_TRACK, data);
    u_pkt.reg_read(p, PREG_DRAIN_WAIT, data);
    u_pkt.reg_read(p, PREG_WSEL, data);
    u_pkt.reg_read(8, TREG_SWEEP_DIES, data);
    u_pkt.reg_read(8, TREG_CODES, data);
    u_pkt.reg_read(8, TREG_SWEEP_CTRL, data);
    if (data[1:0] != 2'b00 || data[15:8] != 8'd0) begin
      fail($sformatf("SWEEP_CTRL reads %08h after reset", data));
    end
  endtask

  // Reset during a read-eye step, and a PHY reset in a sweep.
  task automatic test_reset_sweep();
    logic [31:0] ctrl;
    logic [31:0] steps;
    longint accepted_before;
    int waited;
    load_patterns();
    traffic(8'hFF, 25, 1);
    cycles(500);

    sweep_setup(3, 3, 2'b10, 0, 255, 32);
    sweep_start(8'h06);
    waited = 0;
    while (!(phy[1].loop_on && phy[1].loop_read && phy[1].frame_left[0] > 40 && phy[1].frame_left[0] < 200) && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 40000) begin
      fail("no read-eye step seen on partition 1");
    end
    core_reset(core_min_ns() + 5.0, 1'b1);
    waited = 0;
    while ((phy[1].loop_on || phy[2].loop_on || phy[1].need_loop_off || phy[2].need_loop_off) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (phy[1].loop_on || phy[2].loop_on) begin
      fail("loopback still on after a core reset during the sweep");
    end
    wait_ready(8'hFF, 3000);
    expect_field(1, PREG_STATUS, ST_CAL_LOST, 1'b1, "calibration lost after a core reset in a read-eye step");
    expect_field(2, PREG_STATUS, ST_CAL_LOST, 1'b1, "calibration lost after a core reset in a sweep");
    read_raw(8, TREG_SWEEP_CTRL, ctrl);
    if (ctrl[1:0] != 2'b00) begin
      fail($sformatf("SWEEP_CTRL reads %08h after a core reset", ctrl));
    end
    write_raw(1, PREG_STATUS, 32'h80);
    poll_field(1, PREG_STATUS, ST_CAL_LOST, 1'b0, 400, "calibration lost cleared by a write of 1");
    traffic(8'hFF, 25, 1);
    cycles(800);

    sweep_setup(0, 0, 2'b01, 0, 255, 64);
    sweep_start(8'h0C);
    waited = 0;
    while (!(phy[3].in_sweep && phy[3].loop_on && !phy[3].loop_read && phy[3].frame_left[0] > 50 && phy[3].frame_left[0] < 200)
           && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 40000) begin
      fail("no write-eye step seen on partition 3");
    end
    // Half a core cycle off the edge, so that every simulator sees the reset between edges.
    #((core_ps / 2) / 1000.0);
    phy_reset(3, phy_min_ns() + 4.0, 1'b1);
    accepted_before = ctl[3].accepted;
    sweep_wait(ctrl);
    if (ctrl[15:8] != 8'h08) begin
      fail($sformatf("SWEEP_CTRL aborted mask %02h, expected 08", ctrl[15:8]));
    end
    read_raw(8, TREG_STEPS, steps);
    if (steps != 32'(expected_steps)) begin
      fail($sformatf("STEPS reads %0d, expected %0d with one partition aborted", steps, expected_steps));
    end
    check_sweep(2);
    expect_field(3, PREG_STATUS, ST_ABORTED, 1'b1, "sweep aborted by a PHY reset");
    expect_field(3, PREG_STATUS, ST_CAL_LOST, 1'b1, "calibration lost by a PHY reset");
    expect_field(2, PREG_STATUS, ST_ABORTED, 1'b0, "no abort in the other partition");
    expect_field(2, PREG_STATUS, ST_CAL_LOST, 1'b0, "calibration lost cleared by SWEEP_END");
    cycles(600);
    if (ctl[3].accepted <= accepted_before) begin
      fail("partition 3 takes no writes after its PHY reset ended its sweep");
    end
    final_checks(8'hFF, 1'b0);
  endtask

  // Minimum reset lengths at every offset over a crossing.
  task automatic test_reset_min();
    traffic(8'hFF, 10, 0);
    cycles(200);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 12; k++) begin
        int p;
        int crossing;
        int waited;
        logic [31:0] status;
        phy_cmd_t cmd;
        p = (kind * 12 + k) % 8;
        crossing = k % 3;
        cmd = phy_cmd(CMD_DIE, 8'd0, 8'(rand_range(0, 7)));
        waited = 0;
        case (crossing)
          0: begin
            while (!(ctl_wr_valid[p] === 1'b1 && ctl_wr_ready[p] === 1'b1) && waited < 2000) begin
              @(posedge clk_core);
              waited++;
            end
          end
          1: begin
            phy[p].maybe.push_back(cmd);
            void'(u_pkt.post_reg_write(p, PREG_PHY_CMD, {8'd0, cmd.code, cmd.lane, 5'd0, cmd.op}));
            while (!(pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) && waited < 2000) begin
              @(posedge clk_core);
              waited++;
            end
          end
          default: begin
            while (!(phy_rvalid[p][0] === 1'b1) && waited < 4000) begin
              @(posedge clk_core);
              waited++;
            end
          end
        endcase
        if (k > 0) begin
          #((k * core_ps + (k * 211) % core_ps) / 1000.0);
        end
        case (kind)
          0: core_reset(core_min_ns(), 1'b1);
          1: phy_reset(p, phy_min_ns(), 1'b1);
          default: begin
            fork
              phy_reset(p, phy_min_ns(), 1'b1);
              begin
                // no zero delay here: Verilator then misses the other branch's reset edge until the next clock
                if (k * 307 % 4000 != 0) begin
                  #((k * 307 % 4000) / 1000.0);
                end
                core_reset(core_min_ns(), 1'b1);
              end
            join
          end
        endcase
        wait_ready(8'hFF, 3000);
        u_pkt.wait_all();
        cycles(60);
        if (crossing == 1 && phy[p].maybe.size() != 0) begin
          phy[p].maybe.delete();
          if (kind == 1) begin
            read_raw(p, PREG_STATUS, status);
            if (!status[ST_CMD_DROPPED]) begin
              fail($sformatf("PHY_CMD lost to a PHY reset of partition %0d without STATUS.cmd_dropped", p));
            end
          end
        end
        write_raw(p, PREG_STATUS, 32'h0000_FFFF);
        waited = 0;
        begin
          longint start;
          start = ctl[p].accepted;
          while (ctl[p].accepted < start + 4 && waited < 3000) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= 3000) begin
            fail($sformatf("partition %0d takes no writes after reset kind %0d at offset %0d", p, kind, k));
          end
        end
      end
    end
    final_checks(8'hFF, 1'b0);
  endtask

  // Long read stalls with skewed strobes: beats may drop, words never mix.
  task automatic test_read_stall();
    traffic(8'hFF, 0, 1);
    cycles(3000);
    quiesce(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end

    for (int p = 0; p < 8; p++) begin
      ctl[p].allow_loss = 1'b1;
    end
    traffic(8'hFF, 0, 2);
    cycles(4000);
    for (int p = 0; p < 8; p++) begin
      ctl[p].stall_mode = 0;
    end
    quiesce(8'hFF, 1'b1);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] drops;
      logic [31:0] status;
      ctl[p].allow_loss = 1'b0;
      read_raw(p, PREG_DROPS, drops);
      read_raw(p, PREG_STATUS, status);
      if (rref[p].lost == 0 && drops == 0) begin
        fail($sformatf("partition %0d dropped nothing under long stalls", p));
      end
      if (rref[p].lost > 0 && drops == 0) begin
        fail($sformatf("partition %0d lost %0d beats with DROPS at 0", p, rref[p].lost));
      end
      if (status[ST_DROP0] != (drops[15:0] != 0) || status[ST_DROP1] != (drops[31:16] != 0)) begin
        fail($sformatf("partition %0d STATUS %08h disagrees with DROPS %08h", p, status, drops));
      end
      write_raw(p, PREG_STATUS, 32'h0000_07FF);
      write_raw(p, PREG_CTRL, 32'h3);
    end

    traffic(8'hFF, 0, 1);
    cycles(2500);
    final_checks(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end
  endtask

  // A looped beat lost in one step marks that pass invalid, and the next pass is clean. The
  // other seven partitions sweep clean beside it, and partition 7 clears its calibration-lost
  // flag as one of its centre codes is queued. Nine codes 8 apart across the middle of the
  // range give many lanes a passing run of all nine, so run lengths count past 8.
  task automatic test_frame_drop();
    logic [31:0] losses;
    load_patterns();
    traffic(8'hFF, 30, 1);
    cycles(600);
    phy[0].drop_step = 2;
    phy[0].drop_beat = 100;
    // the next pass is the next lane window, or the read eye with a single window
    sweep_setup(0, 0, passes_of(slices) > 1 ? 2'b01 : 2'b11, 96, 160, 8);
    sweep_start(8'hFF);
    clear_lost_on_centre(7);
    sweep_finish(8'hFF);
    for (int p = 0; p < 8; p++) begin
      if (invalid_passes[p] != (p == 0 ? 1 : 0)) begin
        fail($sformatf("bench: %0d invalid passes in partition %0d, expected %0d", invalid_passes[p], p, p == 0));
      end
      if (p > 0) begin
        expect_field(p, PREG_STATUS, ST_INVALID_STEP, 1'b0, "no invalid step in a clean sweep");
      end
    end
    expect_field(0, PREG_STATUS, ST_INVALID_STEP, 1'b1, "invalid step after a lost looped beat");
    expect_field(0, PREG_STATUS, ST_JOIN_LOSS, 1'b1, "join loss after a lost looped beat");
    read_raw(0, PREG_LOSSES, losses);
    if (losses[15:0] == 0) begin
      fail("LOSSES counts no join loss after a lost looped beat");
    end
    check_eye(8'h11, 60);
    check_eye(8'hEE, 10);
    cycles(600);
    final_checks(8'hFF, 1'b0);
  endtask

  // Sweep start in full-rate traffic: every beat through before the first sweep command.
  task automatic test_drain();
    load_patterns();
    program_partition(2, PREG_TRACK, {16'd32, 10'd0, 6'd4});
    for (int n = 0; n < 24; n++) begin
      phy[2].set_drift(rand_range(0, 7), rand_range(0, 127), chance(50) ? 6 : -6);
    end
    program_partition(5, PREG_DRAIN_WAIT, 32'd48);
    phy[5].echo_latency = 16;
    traffic(8'hFF, 0, 1);
    cycles(900);
    // The codes cut many eyes at both ends, so in partition 0 a run still open at the end of
    // one lane window meets lanes that pass at the first code of the next.
    sweep(8'h25, 6, 6, 2'b01, 100, 180, 40);
    cycles(900);
    final_checks(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end

    // Drops, then reads that end 9 to 14 ns after ctl_rd_ready rises, where the groups take
    // beats again, a different time in each partition and attempt, with reads due in both
    // halves of the strobe period.
    for (int a = 0; a < 5; a++) begin
      realtime stop_ns[8];
      realtime due_phase[8];
      for (int p = 0; p < 8; p++) begin
        stop_ns[p] = 9.0 + a + 0.125 * p;
        due_phase[p] = (a + p) % 2 ? 0.85 : 0.35;
      end
      drops_then_drain(a, stop_ns, due_phase);
    end

    // Lane 6 expected inverted in every word, against ERR_LIMIT 255 and 254, on the patterns
    // loaded above. Seven codes keep the run short.
    for (int w = 0; w < 256; w++) begin
      logic [127:0] word;
      word = pat.sram[0][w];
      word[6] = ~word[6];
      for (int part = 0; part < 4; part++) begin
        void'(u_pkt.post_pat_write(1, w, part, word[32 * part +: 32]));
      end
    end
    u_pkt.wait_all();
    phy[3].perfect = 1'b1;
    phy[4].perfect = 1'b1;
    u_pkt.reg_write(3, PREG_ERR_LIMIT, 32'd255);
    u_pkt.reg_write(4, PREG_ERR_LIMIT, 32'd254);
    sweep_setup(2, 2, 2'b01, 40, 100, 10);
    sweep_start(8'h18);
    begin
      logic [31:0] ctrl;
      sweep_wait(ctrl);
    end
    check_saturated_lane(3, 2, 6, 40, 100, 1'b1);
    check_saturated_lane(4, 2, 6, 40, 100, 1'b0);
    sweep_finish(8'h18);
    check_eye(8'h18, 100);
    phy[3].perfect = 1'b0;
    phy[4].perfect = 1'b0;

    for (int a = 0; a < 3; a++) begin
      late_half_drain(a);
    end
    if (late_half_checked == 0) begin
      fail("bench: no partition met the window for a read half at the end of DRAIN_WAIT");
    end

    clear_losses();
    traffic(8'hFF, 0, 1);
    cycles(600);
    final_checks(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_no_drops(p);
    end
  endtask

  // Beats only where phy_wvalid is 1, repeats and idle clocks told apart, WSEL and WINV.
  task automatic test_write_capture();
    for (int p = 0; p < 8; p++) begin
      ctl[p].repeat_pct = 30;
    end
    traffic(8'hFF, 40, 0);
    cycles(1200);
    traffic(8'hFF, 0, 0);
    cycles(800);

    quiesce(8'h02, 1'b0);
    program_partition(1, PREG_WSEL, 32'h28);
    traffic(8'h02, 20, 0);
    cycles(500);
    quiesce(8'h02, 1'b0);
    program_partition(1, PREG_WINV0, 32'hFFFF_0000);
    program_partition(1, PREG_WSEL, 32'h02);
    traffic(8'h02, 20, 0);
    cycles(500);
    quiesce(8'h02, 1'b0);
    program_partition(1, PREG_WSEL, 32'h01);
    traffic(8'h02, 20, 0);
    cycles(400);
    quiesce(8'h02, 1'b0);
    program_partition(1, PREG_WSEL, 32'h00);
    for (int k = 0; k < 4; k++) begin
      program_partition(1, 12'(PREG_WINV0 + 4 * k), rand32());
    end
    traffic(8'h02, 0, 0);
    cycles(600);
    quiesce(8'h02, 1'b0);
    for (int k = 0; k < 4; k++) begin
      program_partition(1, 12'(PREG_WINV0 + 4 * k), 32'd0);
    end
    traffic(8'h02, 10, 0);
    cycles(400);
    final_checks(8'hFF, 1'b0);
  endtask

  // Record and centre code of a write lane that mismatched in all 256 beats of every step, so
  // that its count saturated at 255.
  task automatic check_saturated_lane(int p, int die, int lane, int first, int last, bit passes);
    logic [63:0] rsp;
    eye_record_t record;
    eye_record_t want;
    int centres;
    u_pkt.txn(OP_EYE_RD, 4'(2 * p + eye_sram(lane)), eye_packet_addr(1'b0, die, lane), '0, PKT_DONE, '0, '0, rsp);
    record = rsp[31:0];
    want = '0;
    want.written = 1'b1;
    if (passes) begin
      want.low = 8'(first);
      want.high = 8'(last);
      want.centre = 8'((first + last) / 2);
    end else begin
      want.no_eye = 1'b1;
    end
    if (record != want) begin
      fail($sformatf("partition %0d, ERR_LIMIT %0d, lane %0d with 255 errors a step: record %08h, expected %08h", p,
                     preg[p].err_limit, lane, record, want));
    end
    centres = 0;
    for (int i = phy[p].sweep_start; i < phy[p].log.size(); i++) begin
      if (phy[p].log[i].cmd.op == CMD_SET_LANE && phy[p].log[i].cmd.lane == {1'b1, 7'(lane)}) begin
        centres++;
        if (phy[p].log[i].cmd.code != want.centre) begin
          fail($sformatf("partition %0d, ERR_LIMIT %0d, lane %0d with 255 errors a step: SET_LANE code %0d, expected %0d", p,
                         preg[p].err_limit, lane, phy[p].log[i].cmd.code, want.centre));
        end
      end
    end
    if (centres != (passes ? 1 : 0)) begin
      fail($sformatf("partition %0d, ERR_LIMIT %0d, lane %0d with 255 errors a step: %0d SET_LANE commands, expected %0d", p,
                     preg[p].err_limit, lane, centres, passes ? 1 : 0));
    end
  endtask

  // Drifting lanes are nudged in the table of the die that was read.
  task automatic test_drift();
    bit converged;
    int waited;
    int dies[$];
    phy[0].echo_dies = '{1, 3, 6};
    program_partition(0, PREG_TRACK, {16'd48, 10'd0, 6'd8});
    phy[0].expected.push_back(phy_cmd(CMD_DIE, 8'd0, 8'd5));
    u_pkt.reg_write(0, PREG_PHY_CMD, {8'd0, 8'd5, 8'd0, 5'd0, CMD_DIE});
    cycles(60);
    if (phy[0].sel_die != 5) begin
      fail("PHY_CMD DIE 5 never reached the PHY");
    end
    phy[0].set_drift(1, 3, 3);
    phy[0].set_drift(1, 70, -2);
    phy[0].set_drift(3, 10, -3);
    phy[0].set_drift(3, 127, 2);
    phy[0].set_drift(3, 64, 1);
    phy[0].set_drift(6, 0, 2);
    phy[0].set_drift(6, 63, -1);
    phy[0].set_drift(5, 3, 3);
    phy[0].copy_table(4);

    program_partition(1, PREG_TRACK, {16'd48, 10'd0, 6'd4});
    u_pkt.reg_write(1, PREG_CTRL, 32'd0);
    for (int d = 0; d < 8; d++) begin
      phy[1].set_drift(d, 5 + 9 * d, d % 2 == 0 ? 2 : -2);
    end
    traffic(8'h43, 0, 0);

    converged = 1'b0;
    waited = 0;
    while (!converged && waited < 40000) begin
      cycles(400);
      waited += 400;
      converged = 1'b1;
      foreach (phy[0].target[d, i]) begin
        if ((d == 1 || d == 3 || d == 6) && phy[0].table_code[d][1][i] != phy[0].target[d][i]) begin
          converged = 1'b0;
        end
      end
    end
    if (!converged) begin
      fail("drifting lanes of partition 0 never reached their targets");
    end
    foreach (phy[0].table_saved[d, dir, i]) begin
      if ((dir == 0 || !(d == 1 || d == 3 || d == 6)) && phy[0].table_code[d][dir][i] != phy[0].table_saved[d][dir][i]) begin
        fail($sformatf("die %0d %s lane %0d of partition 0 changed without being read", d, dir ? "read" : "write", i));
      end
    end
    if (phy[1].nudges[0] + phy[1].nudges[1] != 0) begin
      fail("partition 1 nudges with CTRL.track at 0");
    end

    u_pkt.reg_write(1, PREG_CTRL, 32'd1);
    converged = 1'b0;
    waited = 0;
    while (!converged && waited < 40000) begin
      cycles(400);
      waited += 400;
      converged = 1'b1;
      for (int d = 0; d < 8; d++) begin
        if (phy[1].table_code[d][1][5 + 9 * d] != phy[1].target[d][5 + 9 * d]) begin
          converged = 1'b0;
        end
      end
    end
    if (!converged) begin
      fail("drifting lanes of partition 1 never reached their targets after CTRL.track rose");
    end
    final_checks(8'hFF, 1'b0);
    cycles(100);
    check_nudges(0);
    check_nudges(1);
    check_nudges(6);

    drift_every_lane(1'b1);
    drift_every_lane(1'b0);
    drift_below_threshold(20, 1'b0);
    drift_below_threshold(TRACK_THRESHOLD_MIN, 1'b1);
    drift_one_crossing();
    drift_drains();
    track_refused();
    for (int p = 0; p < 8; p++) begin
      check_nudges(p);
    end
  endtask

  // DRIFT IN EVERY PARTITION
  // Writes off, tracking off and the next TRACK value in every partition, with echoes of die 0 only.
  task automatic drift_prepare(int threshold);
    quiesce(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      u_pkt.reg_write(p, PREG_CTRL, 32'd0);
      program_partition(p, PREG_TRACK, {16'hFFFF, 10'd0, 6'(threshold)});
      phy[p].echo_dies = '{0};
    end
  endtask

  task automatic drift_start(ref int first[8]);
    cycles(12);
    for (int p = 0; p < 8; p++) begin
      u_pkt.reg_write(p, PREG_CTRL, 32'd1);
    end
    cycles(12);
    for (int p = 0; p < 8; p++) begin
      first[p] = phy[p].log.size();
    end
  endtask

  // About count write beats into every partition, then no more.
  task automatic burst(int count, ref longint start[8]);
    int waited;
    bit busy;
    for (int p = 0; p < 8; p++) begin
      start[p] = ctl[p].accepted;
    end
    traffic(8'hFF, 0, 0);
    waited = 0;
    busy = 1'b1;
    while (busy && waited < 300) begin
      @(posedge clk_core);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (ctl[p].wr_enable && ctl[p].accepted >= start[p] + count) begin
          ctl[p].wr_enable = 1'b0;
        end
        busy |= ctl[p].wr_enable;
      end
    end
  endtask

  function automatic bit on_targets(int p);
    for (int i = 0; i < 128; i++) begin
      if (phy[p].table_code[0][1][i] != phy[p].target[0][i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_targets(int limit, string what);
    bit converged;
    int waited;
    converged = 1'b0;
    waited = 0;
    while (!converged && waited < limit) begin
      cycles(100);
      waited += 100;
      converged = 1'b1;
      for (int p = 0; p < 8; p++) begin
        converged &= on_targets(p);
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (!on_targets(p)) begin
        fail($sformatf("read lanes of partition %0d %s never reached their targets", p, what));
      end
    end
  endtask

  // Nudges since first: one a lane, lanes of a group in order, die 0, each toward its target.
  function automatic void check_one_nudge_a_lane(int p, int first, string what);
    int count[128];
    int last_lane[2];
    count = '{default: 0};
    last_lane = '{-1, -1};
    for (int k = first; k < phy[p].log.size(); k++) begin
      phy_cmd_t cmd;
      int lane;
      int group;
      cmd = phy[p].log[k].cmd;
      if (cmd.op != CMD_NUDGE) begin
        fail($sformatf("phy%0d: %s among the nudges", p, phy_cmd_text(cmd)));
        continue;
      end
      lane = cmd.lane[6:0];
      group = lane / 64;
      count[lane]++;
      if (cmd.code[7:5] != 3'd0) begin
        fail($sformatf("phy%0d: %s, expected die 0", p, phy_cmd_text(cmd)));
      end
      if (count[lane] == 1 && lane < last_lane[group]) begin
        fail($sformatf("phy%0d: lane %0d nudged after lane %0d of its group", p, lane, last_lane[group]));
      end
      if (lane > last_lane[group]) begin
        last_lane[group] = lane;
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (count[i] != 1) begin
        fail($sformatf("phy%0d: read lane %0d nudged %0d times for one threshold crossing, %s", p, i, count[i], what));
      end
    end
  endfunction

  // Every read lane of every partition reaches the threshold on the same beat of die 0, from
  // a burst of about 12 beats. The lanes then wait at the threshold and are nudged one at a
  // time, lowest lane of each group first. No beat follows the burst, so a lane nudged
  // to its target cannot cross again, and with the reset threshold of 16 none crosses.
  task automatic drift_every_lane(bit up);
    int first[8];
    longint start[8];
    drift_prepare(6);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 128; i++) begin
        phy[p].set_drift(0, i, up ? 1 : -1);
      end
    end
    drift_start(first);
    burst(11, start);
    wait_targets(6000, up ? "one code above" : "one code below");
    quiesce(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      if (ctl[p].accepted < start[p] + 11 || ctl[p].accepted > start[p] + 14) begin
        fail($sformatf("burst of %0d beats into partition %0d, not about 12", ctl[p].accepted - start[p], p));
      end
      check_one_nudge_a_lane(p, first[p], "after a burst");
    end
  endtask

  // A burst like the one above, in which no count can reach the threshold: lanes one code
  // off their target with a threshold above the burst, or lanes on their target with the
  // smallest legal threshold. A lane on its target votes here late twice and early twice in
  // turn, starting late, so its count reaches one below the threshold of 3 and falls back to 0
  // again and again, and it must never be nudged.
  task automatic drift_below_threshold(int threshold, bit on_target);
    int first[8];
    longint start[8];
    drift_prepare(threshold);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 128; i++) begin
        phy[p].set_drift(0, i, on_target ? 0 : (i % 2 == 0 ? 1 : -1));
      end
      phy[p].toggle[0] = 1'b1;
      phy[p].tie_beats[0] = 0;
      phy[p].tie_run = 2;
    end
    drift_start(first);
    burst(11, start);
    quiesce(8'hFF, 1'b0);
    cycles(300);
    for (int p = 0; p < 8; p++) begin
      phy[p].tie_run = 1;
      if (ctl[p].accepted - start[p] >= threshold && !on_target) begin
        fail($sformatf("bench: burst of %0d beats reaches the threshold of %0d", ctl[p].accepted - start[p], threshold));
      end
      for (int k = first[p]; k < phy[p].log.size(); k++) begin
        fail($sformatf("phy%0d: %s after a burst that keeps every count below the threshold of %0d (lanes %s their target)",
                       p, phy_cmd_text(phy[p].log[k].cmd), threshold, on_target ? "on" : "one code off"));
      end
    end
  endtask

  // At the smallest legal threshold, lanes one code off their target, half above and half below,
  // with full-rate traffic long after every lane has been nudged. After its nudge a lane can still
  // count one vote read with its old code, and then votes late and early in turn on its target,
  // so its count stays below the threshold and it is nudged exactly once.
  task automatic drift_one_crossing();
    int first[8];
    drift_prepare(TRACK_THRESHOLD_MIN);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 128; i++) begin
        phy[p].set_drift(0, i, (i + p) % 2 == 0 ? 1 : -1);
      end
    end
    drift_start(first);
    traffic(8'hFF, 0, 0);
    wait_targets(6000, $sformatf("at threshold %0d", TRACK_THRESHOLD_MIN));
    cycles(1500);
    quiesce(8'hFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      check_one_nudge_a_lane(p, first[p], $sformatf("with TRACK.threshold %0d and traffic after the nudges",
                                                    TRACK_THRESHOLD_MIN));
    end
  endtask

  // NUDGES DROPPED AT A DRAIN
  // Partition 1 tracks lanes 40 codes off their targets under full-rate traffic, while sweeps with
  // the first die above the last drain it and end at once. A drain drops at most the one nudge that
  // each group has waiting, and the trackers stop before they raise another. The loop runs until
  // LOSSES has counted eight drops, so the count also passes through 8 to 15.
  task automatic drift_drains();
    logic [31:0] losses;
    logic [31:0] ctrl;
    int base;
    int dropped;
    int drains;
    int waited;
    drift_prepare(TRACK_THRESHOLD_MIN);
    for (int i = 0; i < 128; i++) begin
      phy[1].set_drift(0, i, i % 2 == 0 ? 40 : -40);
    end
    u_pkt.reg_write(1, PREG_CTRL, 32'd1);
    read_raw(1, PREG_LOSSES, losses);
    base = int'(losses[31:16]);
    write_raw(8, TREG_SWEEP_DIES, {25'd0, 3'd0, 1'b0, 3'd1});
    write_raw(8, TREG_SWEEP_MASK, 32'h02);
    traffic(8'h02, 0, 0);

    dropped = 0;
    drains = 0;
    while (dropped < 8 && drains < 60) begin
      cycles(rand_range(20, 80));
      write_raw(8, TREG_SWEEP_CTRL, 32'd1);
      drains++;
      waited = 0;
      read_raw(8, TREG_SWEEP_CTRL, ctrl);
      while (!(ctrl[0] == 1'b0 && ctrl[1] == 1'b1) && waited < 2000) begin
        cycles(20);
        waited += 20;
        read_raw(8, TREG_SWEEP_CTRL, ctrl);
      end
      if (!(ctrl[0] == 1'b0 && ctrl[1] == 1'b1) || ctrl[15:8] != 8'd0) begin
        fail($sformatf("sweep with no die not done cleanly, SWEEP_CTRL %08h", ctrl));
        break;
      end
      read_raw(1, PREG_LOSSES, losses);
      dropped = int'(losses[31:16]) - base;
      if (dropped < 0 || dropped > 2 * drains) begin
        fail($sformatf("LOSSES of partition 1 counts %0d dropped nudges after %0d drains, at most 2 each", dropped,
                       drains));
        break;
      end
    end
    if (trace) begin
      $display("%t: %0d nudges of partition 1 dropped in %0d drains", $realtime, dropped, drains);
    end
    quiesce(8'h02, 1'b0);
    u_pkt.reg_write(1, PREG_CTRL, 32'd0);
  endtask

  // The register model refuses a threshold below the legal range, so no run programs one.
  task automatic track_refused();
    logic [31:0] data;
    int earlier;
    earlier = u_pkt.refusals;
    u_pkt.refusal_expected = 1'b1;
    for (int t = 0; t < TRACK_THRESHOLD_MIN; t++) begin
      u_pkt.reg_write(0, PREG_TRACK, {16'd64, 10'd0, 6'(t)});
    end
    u_pkt.refusal_expected = 1'b0;
    if (u_pkt.refusals != earlier + TRACK_THRESHOLD_MIN) begin
      fail($sformatf("the register model took %0d of %0d TRACK.threshold values below %0d", TRACK_THRESHOLD_MIN -
                     (u_pkt.refusals - earlier), TRACK_THRESHOLD_MIN, TRACK_THRESHOLD_MIN));
    end else begin
      $display("%t: refused as illegal programming: %s", $realtime, u_pkt.last_refusal);
    end
    // the model kept its value, so the read is checked against the last legal write
    u_pkt.reg_read(0, PREG_TRACK, data);
  endtask

  // Each register address with one of its twelve bits flipped reads as the map says, which is 0
  // where nothing is listed, so a decode that ignores an address bit shows.
  task automatic alias_reads();
    logic [11:0] part_listed[15];
    logic [11:0] top_listed[16];
    part_listed = '{PREG_CAP, PREG_CTRL, PREG_STATUS, PREG_DROPS, PREG_LOSSES, PREG_NUDGES, PREG_WSEL, 12'h020, 12'h024,
                    12'h028, 12'h02C, PREG_TRACK, PREG_DRAIN_WAIT, PREG_ERR_LIMIT, PREG_PHY_CMD};
    top_listed = '{TREG_CAP, TREG_SWEEP_CTRL, TREG_SWEEP_MASK, TREG_SWEEP_DIES, TREG_SWEEP_DIRS, TREG_CODES, TREG_TIMING,
                   12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, TREG_STEPS};
    for (int b = 0; b < 12; b++) begin
      for (int p = 0; p < 8; p++) begin
        foreach (part_listed[a]) begin
          void'(u_pkt.post_reg_read(p, part_listed[a] ^ 12'(1 << b)));
        end
      end
      foreach (top_listed[a]) begin
        void'(u_pkt.post_reg_read(8, top_listed[a] ^ 12'(1 << b)));
      end
    end
    u_pkt.wait_all();
  endtask

  // Register map, pattern staging, refusals and eye reads during record writes.
  task automatic test_packets();
    logic [31:0] data;
    logic [63:0] rsp;
    logic [11:0] part_rw[9];
    logic [11:0] top_rw[13];
    int eye_index[$];
    int eye_sram_of[$];
    int eye_word_of[$];
    int eye_slot_of[$];
    logic [127:0] old_words[4][256];
    logic [31:0] staged[3];

    // reset values
    for (int a = 0; a <= 12'h048; a += 4) begin
      u_pkt.reg_read(8, 12'(a), data);
    end
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a <= 12'h040; a += 4) begin
        if (a != 12'h008 && a != 12'h00C && a != 12'h010 && a != 12'h014) begin
          void'(u_pkt.post_reg_read(p, 12'(a)));
        end
      end
      void'(u_pkt.post_reg_read(p, 12'h100));
      void'(u_pkt.post_reg_read(p, 12'hFFC));
    end
    u_pkt.wait_all();
    for (int p = 0; p < 8; p++) begin
      read_raw(p, PREG_STATUS, data);
      if (data[ST_CAL_LOST] !== 1'b1 || data[ST_TSV_READY] !== 1'b1 || data[ST_SWEEP_MODE] !== 1'b0 || data[ST_DRAINING] !== 1'b0) begin
        fail($sformatf("STATUS of partition %0d reads %08h after power-up", p, data));
      end
    end

    // read and write
    part_rw = '{PREG_CTRL, PREG_WSEL, 12'h020, 12'h024, 12'h028, 12'h02C, PREG_TRACK, PREG_DRAIN_WAIT, PREG_ERR_LIMIT};
    top_rw = '{TREG_SWEEP_MASK, TREG_SWEEP_DIES, TREG_SWEEP_DIRS, TREG_CODES, TREG_TIMING, 12'h020, 12'h024, 12'h028,
               12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
    // write lanes are not judged while their selectors take random values
    for (int p = 0; p < 8; p++) begin
      phy[p].quiet_until = 64'h7FFF_FFFF_FFFF;
    end
    for (int n = 0; n < 60; n++) begin
      int target;
      logic [11:0] addr;
      logic [31:0] value;
      target = rand_range(0, 8);
      addr = target == 8 ? top_rw[rand_range(0, 12)] : part_rw[rand_range(0, 8)];
      value = rand32();
      if (target < 8 && addr == PREG_TRACK) begin
        value[5:0] = 6'(rand_range(TRACK_THRESHOLD_MIN, TRACK_THRESHOLD_MAX));
      end
      void'(u_pkt.post_reg_write(target, addr, value));
      void'(u_pkt.post_reg_read(target, addr));
    end
    u_pkt.wait_all();
    alias_reads();
    u_pkt.reg_write(8, TREG_CODES, {8'd0, 8'd0, 8'd200, 8'd10});
    u_pkt.reg_read(8, TREG_CODES, data);
    u_pkt.reg_write(3, 12'h01C, 32'hFFFF_FFFF);
    u_pkt.reg_write(3, 12'h040, 32'hFFFF_FFFF);
    u_pkt.reg_write(8, 12'h044, 32'hFFFF_FFFF);
    u_pkt.reg_read(3, 12'h01C, data);
    u_pkt.reg_read(3, 12'h040, data);
    u_pkt.reg_read(8, 12'h044, data);
    for (int a = 0; a <= 12'h03C; a += 4) begin
      if (a != 12'h008 && a != 12'h00C && a != 12'h010 && a != 12'h014) begin
        u_pkt.reg_read(3, 12'(a), data);
      end
    end

    // registers back to their defaults before traffic
    for (int p = 0; p < 8; p++) begin
      program_partition(p, PREG_WSEL, 32'd0);
      for (int k = 0; k < 4; k++) begin
        program_partition(p, 12'(PREG_WINV0 + 4 * k), 32'd0);
      end
      program_partition(p, PREG_TRACK, {16'd1024, 10'd0, 6'd16});
      program_partition(p, PREG_DRAIN_WAIT, 32'd64);
      program_partition(p, PREG_ERR_LIMIT, 32'd0);
    end
    u_pkt.reg_write(8, TREG_TIMING, {16'd0, 8'd12, 8'd12});

    // PHY_CMD
    phy[3].expected.push_back(phy_cmd(CMD_DIE, 8'd0, 8'd2));
    phy[3].expected.push_back(phy_cmd(CMD_SET_LANE, 8'h85, 8'd77));
    phy[3].expected.push_back(phy_cmd(CMD_SET_LANE, 8'h85, phy[3].table_code[2][0][5]));
    phy[3].expected.push_back(phy_cmd(CMD_DIE, 8'd0, 8'd0));
    u_pkt.reg_write(3, PREG_PHY_CMD, {8'd0, 8'd2, 8'd0, 5'd0, CMD_DIE});
    u_pkt.reg_write(3, PREG_PHY_CMD, {8'd0, 8'd77, 8'h85, 5'd0, CMD_SET_LANE});
    cycles(40);
    if (phy[3].table_code[2][0][5] != 8'd77) begin
      fail("PHY_CMD SET_LANE did not reach the table of the selected die");
    end
    u_pkt.reg_write(3, PREG_PHY_CMD, {8'd0, phy[3].table_init[2][0][5], 8'h85, 5'd0, CMD_SET_LANE});
    u_pkt.reg_write(3, PREG_PHY_CMD, {8'd0, 8'd0, 8'd0, 5'd0, CMD_DIE});
    u_pkt.reg_read(3, PREG_PHY_CMD, data);
    cycles(40);

    // counters clear, sticky bits clear by writing 1
    for (int p = 0; p < 8; p++) begin
      u_pkt.reg_write(p, PREG_CTRL, 32'h3);
      u_pkt.reg_read(p, PREG_CTRL, data);
      read_raw(p, PREG_DROPS, data);
      if (data != 0) begin
        fail($sformatf("DROPS of partition %0d reads %08h after a clear", p, data));
      end
      read_raw(p, PREG_LOSSES, data);
      if (data != 0) begin
        fail($sformatf("LOSSES of partition %0d reads %08h after a clear", p, data));
      end
      read_raw(p, PREG_NUDGES, data);
      if (data != 0) begin
        fail($sformatf("NUDGES of partition %0d reads %08h after a clear", p, data));
      end
      write_raw(p, PREG_STATUS, 32'h80);
      poll_field(p, PREG_STATUS, ST_CAL_LOST, 1'b0, 400, "calibration lost cleared by a write of 1");
    end

    // bad op and target
    for (int op = 5; op < 16; op++) begin
      u_pkt.txn(4'(op), 4'd0, 16'h0004, 32'h1234_5678, PKT_BAD, '0, '1, rsp);
    end
    for (int target = 9; target < 16; target++) begin
      u_pkt.txn(OP_REG_WR, 4'(target), 16'h0008, 32'hFF, PKT_BAD, '0, '1, rsp);
      u_pkt.txn(OP_REG_RD, 4'(target), 16'h0000, '0, PKT_BAD, '0, '1, rsp);
    end
    for (int target = 2; target < 16; target++) begin
      u_pkt.txn(OP_PAT_WR, 4'(target), 16'h0003, 32'hFF, PKT_BAD, '0, '1, rsp);
      u_pkt.txn(OP_PAT_RD, 4'(target), 16'h0000, '0, PKT_BAD, '0, '1, rsp);
    end

    // pattern words and the staging register
    load_patterns();
    for (int n = 0; n < 48; n++) begin
      void'(u_pkt.post_pat_read(rand_range(0, 1), rand_range(0, 255), rand_range(0, 3)));
    end
    for (int part = 0; part < 3; part++) begin
      void'(u_pkt.post_pat_write(0, 10, part, rand32()));
    end
    void'(u_pkt.post_pat_write(0, 20, 2, rand32()));
    void'(u_pkt.post_pat_write(0, 20, 0, rand32()));
    void'(u_pkt.post_pat_write(0, 20, 1, rand32()));
    void'(u_pkt.post_pat_write(0, 20, 3, rand32()));
    for (int part = 0; part < 4; part++) begin
      void'(u_pkt.post_pat_read(0, 10, part));
      void'(u_pkt.post_pat_read(0, 20, part));
    end
    u_pkt.wait_all();
    // the looped pattern must stay what the PHY expects, so word 20 goes back into pat_e too
    for (int part = 0; part < 4; part++) begin
      void'(u_pkt.post_pat_write(1, 20, part, pat.sram[0][20][32 * part +: 32]));
    end
    for (int part = 0; part < 3; part++) begin
      staged[part] = pat.sram[0][33][32 * part +: 32];
      void'(u_pkt.post_pat_write(0, 33, part, staged[part]));
    end
    u_pkt.wait_all();

    // sweep with refusals, a start while busy, a top write and eye reads while records are written
    traffic(8'hFF, 30, 1);
    cycles(400);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 256; w++) begin
        old_words[s][w] = eye.words[s][w];
      end
    end
    sweep_setup(2, 2, 2'b01, 0, 255, 64);
    sweep_start(8'h03);
    poll_field(8, TREG_SWEEP_CTRL, 0, 1'b1, 2000, "sweep busy");
    void'(u_pkt.post_pat_write(0, 33, 1, 32'hDEAD_BEEF));
    void'(u_pkt.post_pat_read(1, 7, 2));
    void'(u_pkt.post_pat_write(1, 9, 3, 32'h0BAD_F00D));
    u_pkt.wait_all();
    write_raw(8, TREG_SWEEP_CTRL, 32'd1);
    u_pkt.reg_write(8, TREG_CODES, {8'd0, 8'd8, 8'd200, 8'd100});
    u_pkt.reg_read(8, TREG_CODES, data);
    while (sweeping) begin
      logic [31:0] ctrl;
      for (int n = 0; n < 6; n++) begin
        int s;
        int w;
        int r;
        s = rand_range(0, 3);
        w = {1'b0, 3'd2, 4'(rand_range(0, 15))};
        r = rand_range(0, 3);
        eye_index.push_back(u_pkt.post(OP_EYE_RD, 4'(s), {6'd0, 8'(w), 2'(r)}, '0, PKT_DONE, '0, '0));
        eye_sram_of.push_back(s);
        eye_word_of.push_back(w);
        eye_slot_of.push_back(r);
      end
      read_raw(8, TREG_SWEEP_CTRL, ctrl);
      if (ctrl[0] == 1'b0 && ctrl[1] == 1'b1) begin
        sweeping = 1'b0;
      end
    end
    u_pkt.wait_all();
    read_raw(8, TREG_STEPS, data);
    if (data != 32'(expected_steps)) begin
      fail($sformatf("STEPS reads %0d after a sweep of %0d steps", data, expected_steps));
    end
    check_sweep(0);
    check_sweep(1);
    foreach (eye_index[n]) begin
      bit ok;
      logic [31:0] got;
      logic [31:0] old_record;
      logic [31:0] after;
      got = u_pkt.eye_answers[eye_index[n]];
      old_record = old_words[eye_sram_of[n]][eye_word_of[n]][32 * eye_slot_of[n] +: 32];
      after = eye.read(eye_sram_of[n], eye_word_of[n], eye_slot_of[n]);
      if (got != old_record && got != after) begin
        fail($sformatf("EYE_RD of SRAM %0d word %0d record %0d during record writes gave %08h, neither %08h nor %08h",
                       eye_sram_of[n], eye_word_of[n], eye_slot_of[n], got, old_record, after));
      end
    end
    check_eye(8'h03, 100);
    void'(u_pkt.post_pat_write(0, 33, 3, pat.sram[0][33][127:96]));
    void'(u_pkt.post_pat_read(0, 33, 1));
    void'(u_pkt.post_pat_read(1, 7, 2));
    void'(u_pkt.post_pat_read(1, 9, 3));
    u_pkt.wait_all();

    // a sweep with no partition ends at once
    sweep_start(8'h00);
    sweep_wait(data);
    read_raw(8, TREG_STEPS, data);
    if (data != 0) begin
      fail($sformatf("STEPS reads %0d after a sweep with an empty mask", data));
    end
    cycles(300);
    final_checks(8'hFF, 1'b0);
  endtask

  // RUN
  initial begin
    realtime limit;
    wait (clocks_go);
    limit = test_name == "workload" ? 400000.0 : 250000.0;
    #(limit);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit));
    $display("BENCH FAIL %s: watchdog, first failure: %s", test_name, first_error);
    $finish;
  end

  initial begin : main
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6666;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($value$plusargs("read_lat_extra=%d", read_lat_extra));
    void'($value$plusargs("timing=%h", timing_value));
    $timeformat(-9, 3, " ns", 12);
    core_ps = 2 * int'(period_ns * 500.0);
    tsv_ps = core_ps * 3 / 2;
    seed_random(seed);
    create_objects();
    for (int p = 0; p < 8; p++) begin
      tsv_phase[p] = rand_range(0, tsv_ps - 1);
      strobe_phase[p] = rand_range(0, tsv_ps - 1);
    end
    $display("tcal_tb: test %s, seed %0d, core clock %0d ps, TSV clock %0d ps", test_name, seed, core_ps, tsv_ps);

    if (test_name == "reset_min") begin
      power_up(core_min_ns(), phy_min_ns());
    end else begin
      power_up(40.0, 40.0);
    end
    discover_slices();

    case (test_name)
      "workload": test_workload();
      "reset_traffic": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      "reset_min": test_reset_min();
      "read_stall": test_read_stall();
      "frame_drop": test_frame_drop();
      "drain": test_drain();
      "write_capture": test_write_capture();
      "drift": test_drift();
      "packets": test_packets();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed, first: %s", test_name, errors, first_error);
    end
    $finish;
  end

  task automatic discover_slices();
    logic [31:0] cap;
    read_raw(0, PREG_CAP, cap);
    if (cap[2:0] < 3'd1 || cap[2:0] > 3'd4) begin
      fail($sformatf("CAP reads %08h: SLICES out of range", cap));
      set_slices(4);
    end else begin
      set_slices(int'(cap[2:0]));
    end
    for (int p = 0; p < 8; p++) begin
      u_pkt.reg_read(p, PREG_CAP, cap);
    end
    u_pkt.reg_read(8, TREG_CAP, cap);
  endtask

endmodule
