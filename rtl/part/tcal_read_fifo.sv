// Read FIFO of one group, from its strobe domain to the core, with drop handling.
module tcal_read_fifo (
  input  logic        clk_strobe,
  input  logic        strobe_rst_n,
  input  logic        cap_valid,
  input  logic [3:0]  cap_seq,
  input  logic [63:0] cap_data,
  output logic        drop_event,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hold,
  output logic        refuse_sync,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [3:0]  head_seq,
  output logic [63:0] head_data,
  output logic        empty
);

  logic        hold_sync;
  logic        hold_seen;
  logic        refuse;
  logic        wr_full;
  logic        wr_en;
  logic        fifo_empty;
  logic [67:0] fifo_data;
  logic        fifo_pop;

  // STROBE SIDE
  // A beat that finds the FIFO full is dropped, and from then on every beat
  // is refused until the core has emptied both groups and lowered hold.
  tcal_sync u_hold_sync (
    .clk (clk_strobe),
    .d   (hold),
    .q   (hold_sync)
  );

  assign wr_en = cap_valid && !refuse && !wr_full;

  always_ff @(posedge clk_strobe) begin
    if (!strobe_rst_n) begin
      hold_seen <= 1'b0;
      refuse <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      hold_seen <= hold_sync;
      drop_event <= cap_valid && (refuse || wr_full);
      if (hold_seen && !hold_sync) begin
        refuse <= 1'b0;
      end else if (hold_sync || (cap_valid && wr_full)) begin
        refuse <= 1'b1;
      end
    end
  end

  tcal_afifo #(.WIDTH(68), .ADDR_BITS(3)) u_fifo (
    .wr_clk   (clk_strobe),
    .wr_rst_n (strobe_rst_n),
    .wr_en    (wr_en),
    .wr_data  ({cap_seq, cap_data}),
    .wr_full  (wr_full),
    .wr_empty (),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty),
    .rd_count ()
  );

  // CORE SIDE
  tcal_sync u_refuse_sync (
    .clk (clk_core),
    .d   (refuse),
    .q   (refuse_sync)
  );

  assign fifo_pop = !fifo_empty && (!head_valid || head_pop);
  assign empty = fifo_empty && !head_valid;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= !fifo_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_pop) begin
      head_seq <= fifo_data[67:64];
      head_data <= fifo_data[63:0];
    end
  end

endmodule
