// Asynchronous FIFO with Gray-coded pointers and a first-word-through read port.
module tcal_afifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic                 wr_empty,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty,
  output logic [ADDR_BITS:0]   rd_count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] wr_bin_sync;
  logic               wr_take;
  logic               rd_take;

  // WRITE SIDE
  // Both flags read as busy during a reset of their own side, when the
  // other side's pointer may still be on its way through the synchronizer.
  assign wr_full = !wr_rst_n || (wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]});
  assign wr_empty = (wr_gray == rd_gray_sync);
  assign wr_take = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  tcal_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // READ SIDE
  tcal_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  always_comb begin
    wr_bin_sync[ADDR_BITS] = wr_gray_sync[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      wr_bin_sync[i] = wr_bin_sync[i+1] ^ wr_gray_sync[i];
    end
  end

  assign rd_empty = !rd_rst_n || (rd_gray == wr_gray_sync);
  assign rd_count = wr_bin_sync - rd_bin;
  assign rd_take = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data = mem[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
