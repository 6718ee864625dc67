// Broadcast hub register for four partitions, with the sweep mask on commands and valids.
module tcal_bc_hub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       mask,
  input  logic             in_w_valid,
  input  logic [127:0]     in_w_data,
  input  logic             in_e_valid,
  input  logic [127:0]     in_e_data,
  input  logic [3:0]       in_op,
  input  logic [15:0]      in_arg,
  output logic [3:0]       w_valid,     // one valid per partition
  output logic [127:0]     w_data,
  output logic [3:0]       e_valid,
  output logic [127:0]     e_data,
  output logic [3:0][3:0]  op,          // one command per partition
  output logic [15:0]      arg
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
      e_valid <= '0;
      op <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        w_valid[i] <= mask[i] & in_w_valid;
        e_valid[i] <= mask[i] & in_e_valid;
        op[i] <= mask[i] ? in_op : tcal_pkg::BC_NONE;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    w_data <= in_w_data;
    e_data <= in_e_data;
    arg <= in_arg;
  end

endmodule
