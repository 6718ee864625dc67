// Event count carried across clocks as a 4-bit Gray counter.
module tcal_event_cross (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       src_event,
  input  logic       dst_clk,
  input  logic       dst_rst_n,
  output logic [3:0] dst_delta
);

  logic [3:0] src_bin;
  logic [3:0] src_gray;
  logic [3:0] src_bin_next;
  logic [3:0] dst_gray;
  logic [3:0] dst_bin;
  logic [3:0] dst_seen;

  // SOURCE COUNTER
  assign src_bin_next = src_bin + 1'b1;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_bin <= '0;
      src_gray <= '0;
    end else if (src_event) begin
      src_bin <= src_bin_next;
      src_gray <= src_bin_next ^ (src_bin_next >> 1);
    end
  end

  tcal_sync #(.WIDTH(4)) u_gray_sync (
    .clk (dst_clk),
    .d   (src_gray),
    .q   (dst_gray)
  );

  // DESTINATION DIFFERENCE
  // While the destination is in reset it follows the count, so a source
  // reset or a destination reset never shows up as a burst of events.
  assign dst_bin[3] = dst_gray[3];
  assign dst_bin[2] = dst_bin[3] ^ dst_gray[2];
  assign dst_bin[1] = dst_bin[2] ^ dst_gray[1];
  assign dst_bin[0] = dst_bin[1] ^ dst_gray[0];

  always_ff @(posedge dst_clk) begin
    dst_seen <= dst_bin;
    if (!dst_rst_n) begin
      dst_delta <= '0;
    end else begin
      dst_delta <= dst_bin - dst_seen;
    end
  end

endmodule
