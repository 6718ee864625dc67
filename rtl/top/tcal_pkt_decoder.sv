// Configuration packet decoder: one packet at a time, one response each.
module tcal_pkt_decoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [63:0]  pkt_in_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic [63:0]  pkt_out_data,

  input  logic         init_done,
  input  logic         sweep_busy,

  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [23:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,

  output logic         pat_w_valid,
  output logic         pat_e_valid,
  output logic         pat_write,
  output logic [7:0]   pat_addr,
  output logic [127:0] pat_wdata,
  input  logic [127:0] pat_w_rdata,
  input  logic [127:0] pat_e_rdata,

  output logic         cfg_valid,
  output logic         cfg_eye,
  output logic         cfg_write,
  output logic [2:0]   cfg_part,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_rsp_valid,
  input  logic [31:0]  cfg_rsp_data
);

  import tcal_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_EXEC,
    S_TOP_READ,
    S_WAIT_CFG,
    S_WAIT_PAT,
    S_RESP
  } state_t;

  state_t          state;
  logic [63:0]     packet;
  logic [3:0][31:0] staged;       // PAT_WR parts, part 3 written last
  logic [1:0]      pat_wait;
  logic            ready_q;

  logic [3:0]      op;
  logic [3:0]      target;
  logic [15:0]     address;
  logic [31:0]     data;
  logic            is_reg;
  logic            is_pat;
  logic            is_eye;
  logic            bad;
  logic            refused;
  logic            top_access;
  logic [127:0]    pat_word;
  logic [3:0]      status;

  assign op = packet[63:60];
  assign target = packet[59:56];
  assign address = packet[47:32];
  assign data = packet[31:0];

  // DECODE
  assign is_reg = (op == PKT_REG_WR) | (op == PKT_REG_RD);
  assign is_pat = (op == PKT_PAT_WR) | (op == PKT_PAT_RD);
  assign is_eye = op == PKT_EYE_RD;
  assign bad = (is_reg & ((target > 4'd8) | (address[15:12] != 4'd0)))
             | (is_pat & ((target > 4'd1) | (address[15:10] != 6'd0)))
             | (is_eye & (address[15:10] != 6'd0))
             | !(is_reg | is_pat | is_eye);
  assign refused = is_pat & sweep_busy;
  assign top_access = is_reg & (target == 4'd8);
  assign status = bad ? PKT_BAD : (refused ? PKT_REFUSED : PKT_DONE);

  assign reg_write = (state == S_EXEC) & !bad & top_access & (op == PKT_REG_WR);
  assign reg_addr = address[11:0];
  assign reg_wdata = data[23:0];

  assign pat_wdata = staged;
  assign pat_word = target[0] ? pat_e_rdata : pat_w_rdata;
  assign pkt_in_ready = ready_q;

  // PACKET FLOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      ready_q <= 1'b0;
      pkt_out_valid <= 1'b0;
      cfg_valid <= 1'b0;
      pat_w_valid <= 1'b0;
      pat_e_valid <= 1'b0;
      pat_wait <= '0;
      staged <= '0;
    end else begin
      cfg_valid <= 1'b0;
      pat_w_valid <= 1'b0;
      pat_e_valid <= 1'b0;

      case (state)
        S_IDLE: begin
          if (pkt_in_valid && ready_q) begin
            ready_q <= 1'b0;
            state <= S_EXEC;
          end else begin
            ready_q <= init_done;
          end
        end

        S_EXEC: begin
          if (bad || refused || (top_access && op == PKT_REG_WR)) begin
            pkt_out_valid <= 1'b1;
            state <= S_RESP;
          end else if (top_access) begin
            state <= S_TOP_READ;
          end else if (is_reg || is_eye) begin
            cfg_valid <= 1'b1;
            state <= S_WAIT_CFG;
          end else if (op == PKT_PAT_RD) begin
            pat_w_valid <= !target[0];
            pat_e_valid <= target[0];
            pat_wait <= 2'd2;
            state <= S_WAIT_PAT;
          end else begin
            staged[address[1:0]] <= data;
            pat_w_valid <= (address[1:0] == 2'd3) & !target[0];
            pat_e_valid <= (address[1:0] == 2'd3) & target[0];
            pkt_out_valid <= 1'b1;
            state <= S_RESP;
          end
        end

        S_TOP_READ: begin
          pkt_out_valid <= 1'b1;
          state <= S_RESP;
        end

        S_WAIT_CFG: begin
          if (cfg_rsp_valid) begin
            pkt_out_valid <= 1'b1;
            state <= S_RESP;
          end
        end

        // the word reaches the broadcast stage beside the SRAMs two cycles after the read
        S_WAIT_PAT: begin
          pat_wait <= pat_wait - 2'd1;
          if (pat_wait == 2'd0) begin
            pkt_out_valid <= 1'b1;
            state <= S_RESP;
          end
        end

        S_RESP: begin
          if (pkt_out_ready) begin
            pkt_out_valid <= 1'b0;
            ready_q <= init_done;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // PACKET AND REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (state == S_IDLE && pkt_in_valid && ready_q) begin
      packet <= pkt_in_data;
    end

    if (state == S_EXEC) begin
      cfg_eye <= is_eye;
      cfg_write <= op == PKT_REG_WR;
      cfg_part <= is_eye ? target[3:1] : target[2:0];
      cfg_addr <= is_eye ? {1'b0, target[0], address[9:0]} : address[11:0];
      cfg_wdata <= data;
      pat_write <= op == PKT_PAT_WR;
      pat_addr <= address[9:2];
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    case (state)
      S_EXEC: begin
        pkt_out_data <= {op, status, packet[55:32], 32'd0};
      end
      S_TOP_READ: begin
        pkt_out_data[31:0] <= reg_rdata;
      end
      S_WAIT_CFG: begin
        if (cfg_write) begin
          pkt_out_data[31:0] <= 32'd0;
        end else begin
          pkt_out_data[31:0] <= cfg_rsp_data;
        end
      end
      S_WAIT_PAT: begin
        pkt_out_data[31:0] <= pat_word[32*address[1:0] +: 32];
      end
      default: begin
      end
    endcase
  end

endmodule
