// Pairs the heads of the two read FIFOs by beat number.
module tcal_read_join (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_rst_n,

  input  logic         head0_valid,
  input  logic [3:0]   head0_seq,
  input  logic [63:0]  head0_data,
  output logic         head0_pop,
  input  logic         empty0,
  input  logic         refuse0,

  input  logic         head1_valid,
  input  logic [3:0]   head1_seq,
  input  logic [63:0]  head1_data,
  output logic         head1_pop,
  input  logic         empty1,
  input  logic         refuse1,

  input  logic         flush,
  output logic         hold,
  output logic [1:0]   loss_count,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  typedef enum logic [1:0] {
    HOLD_IDLE,
    HOLD_ON,
    HOLD_RELEASE
  } hold_state_t;

  hold_state_t hold_state;
  logic [1:0]  settle;
  logic [3:0]  distance;
  logic        pair;
  logic        out_free;
  logic        discard0;
  logic        discard1;
  logic        lone0;
  logic        lone1;
  logic [1:0]  lone_settle;

  // HEAD DECISION
  // A distance of 1 to 7 means group 0 is behind, 9 to 15 group 1, and 8
  // leaves no way to tell, so both heads go. Under flush, a head whose
  // partner FIFO has stayed empty for three cycles goes too.
  assign distance = head1_seq - head0_seq;
  assign out_free = !out_valid || out_ready;
  assign pair = head0_valid && head1_valid && (distance == 4'd0);
  assign lone0 = head0_valid && empty1;
  assign lone1 = head1_valid && empty0;

  always_comb begin
    discard0 = 1'b0;
    discard1 = 1'b0;
    if (head0_valid && head1_valid) begin
      if (distance != 4'd0) begin
        discard0 = !distance[3] || (distance == 4'd8);
        discard1 = distance[3];
      end
    end else if (hold) begin
      discard0 = head0_valid;
      discard1 = head1_valid;
    end else if (flush && (lone_settle == 2'd3)) begin
      discard0 = lone0;
      discard1 = lone1;
    end
  end

  // LONE HEAD UNDER FLUSH
  // Three cycles cover a partner whose pointer is still in its synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush || !(lone0 || lone1)) begin
      lone_settle <= '0;
    end else if (lone_settle != 2'd3) begin
      lone_settle <= lone_settle + 1'b1;
    end
  end

  assign head0_pop = (pair && out_free) || discard0;
  assign head1_pop = (pair && out_free) || discard1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_count <= '0;
    end else begin
      loss_count <= {1'b0, discard0} + {1'b0, discard1};
    end
  end

  // OUTPUT REGISTER
  // A joined beat is kept through a PHY-side reset.
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && pair) begin
      out_data <= {head1_data, head0_data};
    end
  end

  // HOLD AFTER DROP
  // Hold stays up until both groups refuse and both FIFOs have stayed empty
  // for three cycles, which covers a pointer still in its synchronizer. It
  // is then released, and armed again once both refusals have cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= HOLD_IDLE;
      hold <= 1'b0;
      settle <= '0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          settle <= '0;
          if (refuse0 || refuse1) begin
            hold_state <= HOLD_ON;
            hold <= 1'b1;
          end
        end
        HOLD_ON: begin
          if (refuse0 && refuse1 && empty0 && empty1) begin
            if (settle == 2'd3) begin
              hold_state <= HOLD_RELEASE;
              hold <= 1'b0;
            end else begin
              settle <= settle + 1'b1;
            end
          end else begin
            settle <= '0;
          end
        end
        default: begin
          settle <= '0;
          if (!refuse0 && !refuse1) begin
            hold_state <= HOLD_IDLE;
          end
        end
      endcase
    end
  end

endmodule
