// Top registers: sweep setup and status.
module tcal_top_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write,
  input  logic [11:0]     addr,
  input  logic [23:0]     wdata,
  output logic [31:0]     rdata,

  output logic            start,
  output logic [7:0]      mask,
  output logic [2:0]      die_first,
  output logic [2:0]      die_last,
  output logic [1:0]      dirs,
  output logic [7:0]      code_start,
  output logic [7:0]      code_stop,
  output logic [7:0]      code_step,
  output logic [7:0]      settle,
  output logic [7:0]      tail,
  output logic [7:0][7:0] read_lat,

  input  logic            busy,
  input  logic            done,
  input  logic [7:0]      aborted,
  input  logic [15:0]     steps
);

  import tcal_pkg::*;

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      mask <= 8'h00;
      die_first <= 3'd0;
      die_last <= 3'd7;
      dirs <= 2'b11;
      code_start <= 8'd0;
      code_stop <= 8'd255;
      code_step <= 8'd1;
      settle <= 8'd12;
      tail <= 8'd12;
      for (int d = 0; d < 8; d++) begin
        read_lat[d] <= 8'd20;
      end
    end else begin
      start <= write && addr == TOP_SWEEP_CTRL && wdata[0];
      if (write) begin
        case (addr)
          TOP_SWEEP_MASK: mask <= wdata[7:0];
          TOP_SWEEP_DIES: begin
            die_first <= wdata[2:0];
            die_last <= wdata[6:4];
          end
          TOP_SWEEP_DIRS: dirs <= wdata[1:0];
          TOP_CODES: begin
            code_start <= wdata[7:0];
            code_stop <= wdata[15:8];
            code_step <= (wdata[23:16] == 8'd0) ? 8'd1 : wdata[23:16];
          end
          TOP_TIMING: begin
            settle <= wdata[7:0];
            tail <= wdata[15:8];
          end
          default: begin
            for (int d = 0; d < 8; d++) begin
              if (addr == TOP_READ_LAT0 + 12'(4 * d)) begin
                read_lat[d] <= wdata[7:0];
              end
            end
          end
        endcase
      end
    end
  end

  // READS
  // rdata follows addr one cycle later, to keep the decode out of the response path
  always_ff @(posedge clk) begin
    rdata <= 32'd0;
    case (addr)
      TOP_CAP: rdata <= {16'h7CA0, 4'd0, 4'd8, 5'd0, 3'(SLICES)};
      TOP_SWEEP_CTRL: rdata <= {16'd0, aborted, 6'd0, done, busy};
      TOP_SWEEP_MASK: rdata <= {24'd0, mask};
      TOP_SWEEP_DIES: rdata <= {25'd0, die_last, 1'b0, die_first};
      TOP_SWEEP_DIRS: rdata <= {30'd0, dirs};
      TOP_CODES: rdata <= {8'd0, code_step, code_stop, code_start};
      TOP_TIMING: rdata <= {16'd0, tail, settle};
      TOP_STEPS: rdata <= {16'd0, steps};
      default: begin
        for (int d = 0; d < 8; d++) begin
          if (addr == TOP_READ_LAT0 + 12'(4 * d)) begin
            rdata <= {24'd0, read_lat[d]};
          end
        end
      end
    endcase
  end

endmodule
