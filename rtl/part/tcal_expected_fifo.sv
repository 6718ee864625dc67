// Expected words of a step, in the core domain, cleared at each frame.
module tcal_expected_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             overflow,
  output logic             underflow
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]      mem [DEPTH];
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  is_empty;
  logic                  is_full;
  logic                  wr_take;
  logic                  rd_take;
  logic [PTR_BITS-1:0]   wr_ptr_base;

  assign is_empty = (count == '0);
  assign is_full = (count == FULL);

  // A frame empties the FIFO, and a word that arrives with it is the first.
  assign wr_take = wr_en && (clear || !is_full);
  assign rd_take = rd_en && !clear && !is_empty;
  assign wr_ptr_base = clear ? '0 : wr_ptr;
  assign rd_data = mem[rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow <= wr_en && !clear && is_full;
      underflow <= rd_en && !clear && is_empty;
      if (wr_take) begin
        wr_ptr <= (wr_ptr_base == LAST) ? '0 : wr_ptr_base + 1'b1;
      end else if (clear) begin
        wr_ptr <= '0;
      end
      if (clear) begin
        rd_ptr <= '0;
      end else if (rd_take) begin
        rd_ptr <= (rd_ptr == LAST) ? '0 : rd_ptr + 1'b1;
      end
      if (clear) begin
        count <= COUNT_BITS'(wr_take);
      end else if (wr_take && !rd_take) begin
        count <= count + 1'b1;
      end else if (rd_take && !wr_take) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      mem[wr_ptr_base] <= wr_data;
    end
  end

endmodule
