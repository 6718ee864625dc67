// Two-entry stage of one controller read stream at the north pins.
module tcal_top_read_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       full;
  logic [1:0]       full_next;
  logic             write_ptr;
  logic             read_ptr;
  logic             take;
  logic             give;

  // in_ready is 0 whenever both entries could be full, so a taken beat always has a place
  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;

  always_comb begin
    full_next = full;
    if (give) begin
      full_next[read_ptr] = 1'b0;
    end
    if (take) begin
      full_next[write_ptr] = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      full <= full_next;
      write_ptr <= write_ptr ^ take;
      read_ptr <= read_ptr ^ give;
      out_valid <= |full_next;
      in_ready <= !(&full_next);
      empty <= !(|full_next);
    end
  end

  // DATA
  // A free entry follows in_data on every edge and the output is muxed from the entries, so the
  // controller's ready reaches a few control flops and no data enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!full[i]) begin
        entry[i] <= in_data;
      end
    end
  end

  assign out_data = entry[read_ptr];

endmodule
