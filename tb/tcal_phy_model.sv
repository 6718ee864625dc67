module tcal_phy_model #(
  parameter int PART = 0
) (
  input  logic        tsv_clk,
  input  logic        rst_n,
  input  logic        wclk0,
  input  logic        wclk1,
  input  logic [63:0] wdata0,
  input  logic [63:0] wdata1,
  input  logic        wvalid0,
  input  logic        wvalid1,
  input  logic        rstrobe0,
  input  logic        rstrobe1,
  output logic [63:0] rdata0,
  output logic [63:0] rdata1,
  output logic [63:0] redge0,
  output logic [63:0] redge1,
  output logic        rvalid0,
  output logic        rvalid1,
  output logic [3:0]  rseq0,
  output logic [3:0]  rseq1,
  output logic [2:0]  rdie0,
  output logic [2:0]  rdie1,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_lane,
  input  logic [7:0]  cmd_code
);

  import tcal_ref_pkg::*;
  import tcal_bench_pkg::*;

  // WRITE CAPTURE
  logic        captured_valid[2] = '{1'b0, 1'b0};
  logic [63:0] captured_data[2] = '{64'd0, 64'd0};
  realtime     captured_time[2] = '{-1.0, -1.0};

  always @(posedge wclk0) begin
    captured_valid[0] = wvalid0;
    captured_data[0] = wdata0;
    captured_time[0] = $realtime;
  end

  always @(posedge wclk1) begin
    captured_valid[1] = wvalid1;
    captured_data[1] = wdata1;
    captured_time[1] = $realtime;
  end

  // COMMAND AND RESET SAMPLES
  logic     sampled_cmd_valid = 1'b0;
  phy_cmd_t sampled_cmd = '0;
  logic     sampled_rst_low = 1'b0;
  realtime  edge_time = 0.0;
  int       reset_edges = 0;

  // An edge in the instant of the assertion does not count, and the first edge
  // after it may still carry a transfer, so ports are judged from the second.
  always @(posedge tsv_clk) begin
    sampled_cmd_valid = cmd_valid;
    sampled_cmd = phy_cmd(cmd_op, cmd_lane, cmd_code);
    sampled_rst_low = !rst_n;
    edge_time = $realtime;
    if (rst_n) begin
      reset_edges = 0;
    end else if ($realtime > phy_reset_time[PART]) begin
      reset_edges++;
    end
    if (reset_edges >= 2 && phy_was_out[PART] && (cmd_valid !== 1'b0 || wvalid0 !== 1'b0 || wvalid1 !== 1'b0 || wdata0 !== '0 || wdata1 !== '0)) begin
      fail($sformatf("phy%0d: on TSV edge %0d of phy_rst_n, cmd_valid %b, wvalid %b %b, wdata %016h %016h", PART,
                     reset_edges, cmd_valid, wvalid0, wvalid1, wdata0, wdata1));
    end
  end

  // A quarter period later both write clocks have had their edge.
  always @(posedge tsv_clk) begin
    bit valid[2];
    logic [63:0] data[2];
    bit clocked[2];
    #(tsv_ps / 4000.0);
    for (int g = 0; g < 2; g++) begin
      valid[g] = captured_valid[g] === 1'b1;
      data[g] = captured_data[g];
      clocked[g] = captured_time[g] == edge_time;
    end
    phy[PART].tick(sampled_rst_low, sampled_cmd_valid === 1'b1, sampled_cmd, valid, data, clocked, $realtime);
  end

  // READ RETURN
  // Beats change at the falling strobe edge, half a period from either capture edge.
  initial begin
    rdata0 = '0;
    rdata1 = '0;
    redge0 = '0;
    redge1 = '0;
    rvalid0 = 1'b0;
    rvalid1 = 1'b0;
    rseq0 = '0;
    rseq1 = '0;
    rdie0 = '0;
    rdie1 = '0;
  end

  always @(negedge rstrobe0) begin
    read_beat_t beat;
    if (rst_n && phy[PART].next_beat(0, $realtime, beat)) begin
      rdata0 = beat.data;
      redge0 = beat.edges;
      rseq0 = beat.seq;
      rdie0 = beat.die;
      rvalid0 = 1'b1;
    end else begin
      rvalid0 = 1'b0;
    end
  end

  always @(negedge rstrobe1) begin
    read_beat_t beat;
    if (rst_n && phy[PART].next_beat(1, $realtime, beat)) begin
      rdata1 = beat.data;
      redge1 = beat.edges;
      rseq1 = beat.seq;
      rdie1 = beat.die;
      rvalid1 = 1'b1;
    end else begin
      rvalid1 = 1'b0;
    end
  end

endmodule
