// Configuration bus between the packet decoder and the partitions and eye writers.
module tcal_cfg_bus (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic             req_eye,     // eye SRAM read in place of a partition register
  input  logic             req_write,
  input  logic [2:0]       req_part,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic [31:0]      rsp_data,

  output logic [7:0]       part_valid,
  output logic [7:0]       eye_valid,
  output logic [1:0]       hub_write,
  output logic [1:0][11:0] hub_addr,
  output logic [1:0][31:0] hub_wdata,
  input  logic [7:0]       part_rsp_valid,
  input  logic [7:0][31:0] part_rsp_data,
  input  logic [7:0]       eye_rsp_valid,
  input  logic [7:0][31:0] eye_rsp_data,  // 0 unless valid

  input  logic [7:0]       seq_ready_in,
  input  logic [7:0]       seq_abort_in,
  output logic [7:0]       seq_ready,
  output logic [7:0]       seq_abort
);

  logic [1:0]       hub_rsp_valid;
  logic [1:0][31:0] hub_rsp_data;
  logic [7:0][31:0] part_rsp_gated;

  for (genvar p = 0; p < 8; p++) begin : gen_gate
    assign part_rsp_gated[p] = part_rsp_valid[p] ? part_rsp_data[p] : 32'd0;
  end

  // HUB REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      eye_valid <= '0;
      hub_rsp_valid <= '0;
      seq_ready <= '0;
      seq_abort <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        part_valid[p] <= req_valid & !req_eye & (req_part == 3'(p));
        eye_valid[p] <= req_valid & req_eye & (req_part == 3'(p));
      end
      hub_rsp_valid[0] <= |{part_rsp_valid[3:0], eye_rsp_valid[3:0]};
      hub_rsp_valid[1] <= |{part_rsp_valid[7:4], eye_rsp_valid[7:4]};
      seq_ready <= seq_ready_in;
      seq_abort <= seq_abort_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      hub_write[h] <= req_write;
      hub_addr[h] <= req_addr;
      hub_wdata[h] <= req_wdata;
      hub_rsp_data[h] <= part_rsp_gated[4*h] | part_rsp_gated[4*h+1]
                       | part_rsp_gated[4*h+2] | part_rsp_gated[4*h+3]
                       | eye_rsp_data[4*h] | eye_rsp_data[4*h+1]
                       | eye_rsp_data[4*h+2] | eye_rsp_data[4*h+3];
    end
  end

  // ROOT RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |hub_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= hub_rsp_data[0] | hub_rsp_data[1];
  end

endmodule
