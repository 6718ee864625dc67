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
  logic             write_ptr;
  logic             read_ptr;
  logic             take;
  logic [1:0]       full_kept;
  logic [1:0]       full_given;

  // in_ready is 0 whenever both entries are full, so a taken beat always has a place
  assign out_valid = |full;
  assign in_ready = !(&full);
  assign empty = !(|full);
  assign take = in_valid & in_ready;

  // Both next states come from registered state, and out_ready only picks one at the last gate.
  always_comb begin
    full_kept = full;
    if (take) begin
      full_kept[write_ptr] = 1'b1;
    end
    full_given = full_kept;
    if (out_valid) begin
      full_given[read_ptr] = 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      full <= out_ready ? full_given : full_kept;
      write_ptr <= write_ptr ^ take;
      read_ptr <= read_ptr ^ (out_ready & out_valid);
    end
  end

  // DATA
  // A free entry follows in_data on every edge and the output is muxed from the entries, so
  // out_ready reaches three control flops and no data enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!full[i]) begin
        entry[i] <= in_data;
      end
    end
  end

  assign out_data = entry[read_ptr];

endmodule
