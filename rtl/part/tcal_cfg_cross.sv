// Configuration word carried across clocks by a request and acknowledge toggle.
module tcal_cfg_cross #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             ack_sync;
  logic             request_sync;
  logic             ack;

  // SOURCE
  // The held word changes only when the last request has been answered.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      held <= RESET;
      request <= 1'b0;
    end else if ((request == ack_sync) && (src_data != held)) begin
      held <= src_data;
      request <= !request;
    end
  end

  tcal_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // DESTINATION
  tcal_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
      dst_data <= RESET;
    end else if (request_sync != ack) begin
      ack <= request_sync;
      dst_data <= held;
    end
  end

endmodule
