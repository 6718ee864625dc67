// Input register of the pattern broadcast and sweep commands.
module tcal_bc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_w_valid,
  input  logic [127:0] bc_w_data,
  input  logic         bc_e_valid,
  input  logic [127:0] bc_e_data,
  input  logic [3:0]   bc_op,
  input  logic [15:0]  bc_arg,
  output logic         w_valid,
  output logic [127:0] w_data,
  output logic         e_valid,
  output logic [127:0] e_data,
  output logic [3:0]   op,
  output logic [15:0]  arg
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      e_valid <= 1'b0;
      op <= '0;
    end else begin
      w_valid <= bc_w_valid;
      e_valid <= bc_e_valid;
      op <= bc_op;
    end
  end

  always_ff @(posedge clk) begin
    w_data <= bc_w_data;
    e_data <= bc_e_data;
    arg <= bc_arg;
  end

endmodule
