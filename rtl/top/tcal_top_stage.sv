// Skid buffer of one controller stream at the north pins.
module tcal_top_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,       // upstream may send, seen one cycle later on in_ready
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             out_free;
  logic             skid_next;
  logic             out_next;

  // in_ready is 0 whenever the skid holds a beat, so a taken beat always has a place
  assign take = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign skid_next = !out_free & (skid_valid | take);
  assign out_next = out_free ? (skid_valid | take) : 1'b1;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      out_valid <= out_next;
      skid_valid <= skid_next;
      in_ready <= !skid_next & allow;
      empty <= !out_next & !skid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
