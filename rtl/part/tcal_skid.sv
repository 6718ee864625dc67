// Two-entry stream stage with registered ready, valid and data.
module tcal_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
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
  logic             main_free;
  logic             skid_valid_next;

  assign take = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign skid_valid_next = !main_free && (skid_valid || take);
  assign empty = !out_valid && !skid_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !main_free || skid_valid || take;
      skid_valid <= skid_valid_next;
      in_ready <= enable && !skid_valid_next;
    end
  end

  // DATA
  // The skid register follows the input while it is empty, so its load
  // enable does not depend on out_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
  end

endmodule
