// Eye record store of one partition: packs records into its two eye SRAMs and serves reads.
module tcal_eye_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [9:0]  rec_addr,        // {die, lane}
  input  logic [31:0] rec_data,

  input  logic        read_valid,
  input  logic [10:0] read_addr,       // {group, word, record}
  output logic        rsp_valid,
  output logic [31:0] rsp_data,        // 0 unless rsp_valid

  output logic        ready            // every word cleared after reset
);

  logic               in_valid;
  logic [9:0]         in_addr;
  logic [31:0]        in_data;
  logic [2:0][31:0]   held;
  logic               in_last;
  logic               in_group;
  logic [7:0]         in_word;

  logic               clearing;
  logic [7:0]         clear_addr;

  logic               pend_valid;
  logic [10:0]        pend_addr;
  logic               read_go;
  logic               read_done;
  logic               read_group;
  logic [1:0]         read_record;

  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [7:0]         sram_addr;
  logic [127:0]       sram_wdata;
  logic [1:0][127:0]  sram_rdata;
  logic [127:0]       read_word;

  // RECORD INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      in_valid <= rec_valid & rec_ready;
      rec_ready <= !clearing;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= rec_addr;
  end

  // PACKING
  // Records arrive in lane order, so the fourth record of a word writes it with the three held ones.
  assign in_last = in_addr[1:0] == 2'd3;
  assign in_group = in_addr[6];
  assign in_word = {in_data[28], in_addr[9:7], in_addr[5:2]};

  always_ff @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      in_data <= rec_data;
    end
    for (int i = 0; i < 3; i++) begin
      if (in_valid && in_addr[1:0] == 2'(i)) begin
        held[i] <= in_data;
      end
    end
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // PACKET READS
  // A read waits for a cycle without a record in the input register, so record writes go first.
  assign read_go = pend_valid & !in_valid & !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      read_done <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (read_valid) begin
        pend_valid <= 1'b1;
      end else if (read_go) begin
        pend_valid <= 1'b0;
      end
      read_done <= read_go;
      rsp_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pend_addr <= read_addr;
    end
    if (read_go) begin
      read_group <= pend_addr[10];
      read_record <= pend_addr[1:0];
    end
    rsp_data <= read_done ? read_word[32*read_record +: 32] : 32'd0;
  end

  // SRAM PORTS
  assign sram_addr = clearing ? clear_addr : (in_valid ? in_word : pend_addr[9:2]);
  assign sram_wdata = clearing ? 128'd0 : {in_data, held[2], held[1], held[0]};
  assign read_word = sram_rdata[read_group];

  for (genvar g = 0; g < 2; g++) begin : gen_group
    assign sram_write[g] = clearing | (in_valid & in_last & (in_group == 1'(g)));
    assign sram_enable[g] = sram_write[g] | (read_go & (pend_addr[10] == 1'(g)));
  end

  tcal_sram_256x128 u_sram_0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata[0])
  );

  tcal_sram_256x128 u_sram_1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata[1])
  );

endmodule
