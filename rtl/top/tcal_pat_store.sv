// Pattern and expected SRAMs and the first two broadcast stages.
module tcal_pat_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   seq_op,
  input  logic [15:0]  seq_arg,
  input  logic         seq_w_valid,
  input  logic [7:0]   seq_w_addr,
  input  logic         seq_e_valid,
  input  logic [7:0]   seq_e_addr,

  input  logic         pkt_w_valid,
  input  logic         pkt_e_valid,
  input  logic         pkt_write,
  input  logic [7:0]   pkt_addr,
  input  logic [127:0] pkt_wdata,

  output logic [3:0]   bc_op,
  output logic [15:0]  bc_arg,
  output logic         bc_w_valid,
  output logic [127:0] bc_w_data,
  output logic         bc_e_valid,
  output logic [127:0] bc_e_data
);

  logic         w_enable;
  logic         w_write;
  logic [7:0]   w_addr;
  logic [127:0] w_rdata;
  logic         e_enable;
  logic         e_write;
  logic [7:0]   e_addr;
  logic [127:0] e_rdata;
  logic [3:0]   read_op;
  logic [15:0]  read_arg;
  logic         read_w_valid;
  logic         read_e_valid;

  // SRAM PORTS
  // Packet access is refused while a sweep runs, so the two never meet; the sweep still wins.
  assign w_enable = seq_w_valid | pkt_w_valid;
  assign w_write = pkt_w_valid & pkt_write & !seq_w_valid;
  assign w_addr = seq_w_valid ? seq_w_addr : pkt_addr;
  assign e_enable = seq_e_valid | pkt_e_valid;
  assign e_write = pkt_e_valid & pkt_write & !seq_e_valid;
  assign e_addr = seq_e_valid ? seq_e_addr : pkt_addr;

  tcal_sram_256x128 u_pat_w (
    .clk    (clk),
    .enable (w_enable),
    .write  (w_write),
    .addr   (w_addr),
    .wdata  (pkt_wdata),
    .rdata  (w_rdata)
  );

  tcal_sram_256x128 u_pat_e (
    .clk    (clk),
    .enable (e_enable),
    .write  (e_write),
    .addr   (e_addr),
    .wdata  (pkt_wdata),
    .rdata  (e_rdata)
  );

  // STAGE BESIDE THE SRAM OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= tcal_pkg::BC_NONE;
      read_w_valid <= 1'b0;
      read_e_valid <= 1'b0;
      bc_op <= tcal_pkg::BC_NONE;
      bc_w_valid <= 1'b0;
      bc_e_valid <= 1'b0;
    end else begin
      read_op <= seq_op;
      read_w_valid <= seq_w_valid;
      read_e_valid <= seq_e_valid;
      bc_op <= read_op;
      bc_w_valid <= read_w_valid;
      bc_e_valid <= read_e_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_arg <= seq_arg;
    bc_arg <= read_arg;
    bc_w_data <= w_rdata;
    bc_e_data <= e_rdata;
  end

endmodule
