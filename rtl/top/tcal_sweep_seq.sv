// Sweep sequencer: steps every enabled partition through dies, directions, passes and codes.
module tcal_sweep_seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [7:0]      mask,
  input  logic [2:0]      die_first,
  input  logic [2:0]      die_last,
  input  logic [1:0]      dirs,
  input  logic [7:0]      code_start,
  input  logic [7:0]      code_stop,
  input  logic [7:0]      code_step,
  input  logic [7:0]      settle,
  input  logic [7:0]      tail,
  input  logic [7:0][7:0] read_lat,

  input  logic [7:0]      seq_ready,
  input  logic [7:0]      seq_abort,
  input  logic [7:0]      wr_empty,
  input  logic [7:0]      rd_empty,

  output logic            busy,
  output logic            done,
  output logic [7:0]      aborted,
  output logic [15:0]     steps,
  output logic [7:0]      hold,         // keeps ctl<p>_wr_ready at 0
  output logic [7:0]      active,       // partitions that receive commands

  output logic [3:0]      op,
  output logic [15:0]     arg,
  output logic            w_valid,
  output logic [7:0]      w_addr,
  output logic            e_valid,
  output logic [7:0]      e_addr
);

  import tcal_pkg::*;

  // Partitions change seq_ready some cycles after a command reaches them, so the
  // sequencer waits this long after DRAIN and PASS_END before it looks.
  localparam logic [4:0] GUARD = 5'd12;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HOLD,
    S_WAIT,
    S_DIE,
    S_LOOP,
    S_PASS,
    S_CODE,
    S_SETTLE,
    S_STREAM,
    S_TAIL,
    S_STEP_END,
    S_PASS_END,
    S_NEXT_PASS,
    S_NEXT_DIE,
    S_END
  } state_t;

  state_t          state;

  // sweep setup, taken at start
  logic [2:0]      c_first;
  logic [2:0]      c_last;
  logic [1:0]      c_dirs;
  logic [7:0]      c_start;
  logic [7:0]      c_stop;
  logic [7:0]      c_step;
  logic [7:0]      c_settle;
  logic [7:0]      c_tail;
  logic [7:0][7:0] c_lat;

  logic [7:0]      ready_q;
  logic [7:0]      abort_q;
  logic [7:0]      wr_empty_q;
  logic [7:0]      rd_empty_q;

  logic            watching;     // aborts count from the end of the first wait
  logic            after_drain;
  logic [4:0]      guard;
  logic [7:0]      count;
  logic [9:0]      slot;
  logic [8:0]      e_count;
  logic [1:0]      phase;
  logic [7:0]      offset;
  logic [2:0]      die;
  logic            dir;
  logic [1:0]      pass;
  logic [7:0]      code;

  logic [7:0]      live;
  logic            none_live;
  logic            all_ready;
  logic            all_written;
  logic [8:0]      code_next;
  logic [7:0]      lat;

  // STATUS INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      abort_q <= '0;
      wr_empty_q <= '0;
      rd_empty_q <= '0;
      none_live <= 1'b0;
      all_ready <= 1'b0;
      all_written <= 1'b0;
    end else begin
      ready_q <= seq_ready;
      abort_q <= seq_abort;
      wr_empty_q <= wr_empty;
      rd_empty_q <= rd_empty;
      none_live <= live == 8'd0;
      all_ready <= &(~live | (ready_q & rd_empty_q));
      all_written <= &(~active | wr_empty_q);
    end
  end

  assign live = watching ? (active & ~abort_q) : active;
  assign code_next = {1'b0, code} + {1'b0, c_step};
  assign lat = c_lat[die];

  // LOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= '0;
      steps <= '0;
      hold <= '0;
      active <= '0;
      watching <= 1'b0;
      after_drain <= 1'b0;
      guard <= '0;
      op <= BC_NONE;
      w_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      op <= BC_NONE;
      w_valid <= 1'b0;
      e_valid <= 1'b0;
      if (guard != 5'd0) begin
        guard <= guard - 5'd1;
      end

      if (watching) begin
        aborted <= aborted | (active & abort_q);
        active <= active & ~abort_q;
        hold <= hold & ~abort_q;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            done <= (mask == 8'd0);
            busy <= (mask != 8'd0);
            aborted <= '0;
            steps <= '0;
            watching <= 1'b0;
            hold <= mask;
            active <= mask;
            guard <= GUARD;
            if (mask != 8'd0) begin
              state <= S_HOLD;
            end
          end
        end

        S_HOLD: begin
          if (guard == 5'd0 && all_written) begin
            op <= BC_DRAIN;
            arg <= '0;
            guard <= GUARD;
            after_drain <= 1'b1;
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (guard == 5'd0) begin
            watching <= 1'b1;
            if (none_live) begin
              state <= S_END;
            end else if (all_ready) begin
              if (!after_drain) begin
                state <= S_NEXT_PASS;
              end else if (c_first > c_last) begin
                state <= S_END;
              end else begin
                die <= c_first;
                state <= S_DIE;
              end
            end
          end
        end

        S_DIE: begin
          op <= BC_DIE;
          arg <= {13'd0, die};
          offset <= (lat > 8'd4) ? lat - 8'd4 : 8'd0;
          dir <= !c_dirs[0];
          if (c_dirs != 2'b00) begin
            state <= S_LOOP;
          end else begin
            state <= S_NEXT_DIE;
          end
        end

        S_LOOP: begin
          op <= BC_LOOP;
          arg <= {15'd0, dir};
          pass <= 2'd0;
          state <= S_PASS;
        end

        S_PASS: begin
          op <= BC_PASS;
          arg <= {14'd0, pass};
          code <= c_start;
          if (c_start > c_stop) begin
            state <= S_PASS_END;
          end else begin
            state <= S_CODE;
          end
        end

        S_CODE: begin
          if (none_live) begin
            state <= S_END;
          end else begin
            op <= BC_CODE;
            arg <= {8'd0, code};
            count <= c_settle;
            slot <= '0;
            e_count <= '0;
            phase <= 2'd0;
            state <= (c_settle == 8'd0) ? S_STREAM : S_SETTLE;
          end
        end

        S_SETTLE: begin
          count <= count - 8'd1;
          if (count <= 8'd1) begin
            state <= S_STREAM;
          end
        end

        // two slots in every three cycles, one pattern and one expected word a slot
        S_STREAM: begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
          if (phase != 2'd2) begin
            slot <= slot + 10'd1;
            if (slot < 10'd256) begin
              w_valid <= 1'b1;
              w_addr <= slot[7:0];
              if (slot == 10'd0) begin
                op <= BC_FRAME;
                arg <= '0;
              end
            end
            if (slot >= {2'd0, offset}) begin
              e_valid <= 1'b1;
              e_addr <= e_count[7:0];
              e_count <= e_count + 9'd1;
              if (e_count == 9'd255) begin
                count <= c_tail;
                state <= (c_tail == 8'd0) ? S_STEP_END : S_TAIL;
              end
            end
          end
        end

        S_TAIL: begin
          count <= count - 8'd1;
          if (count <= 8'd1) begin
            state <= S_STEP_END;
          end
        end

        S_STEP_END: begin
          op <= BC_STEP_END;
          arg <= '0;
          steps <= steps + 16'd1;
          if (code_next > {1'b0, c_stop}) begin
            state <= S_PASS_END;
          end else begin
            code <= code_next[7:0];
            state <= S_CODE;
          end
        end

        S_PASS_END: begin
          op <= BC_PASS_END;
          arg <= '0;
          guard <= GUARD;
          after_drain <= 1'b0;
          state <= S_WAIT;
        end

        S_NEXT_PASS: begin
          if (pass != 2'(PASSES - 1)) begin
            pass <= pass + 2'd1;
            state <= S_PASS;
          end else if (!dir && c_dirs[1]) begin
            dir <= 1'b1;
            state <= S_LOOP;
          end else begin
            state <= S_NEXT_DIE;
          end
        end

        S_NEXT_DIE: begin
          if (die == c_last) begin
            state <= S_END;
          end else begin
            die <= die + 3'd1;
            state <= S_DIE;
          end
        end

        S_END: begin
          op <= BC_SWEEP_END;
          arg <= '0;
          hold <= '0;
          watching <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // SETUP AT START
  // Copied in every idle cycle, so the sweep runs on the values that stood when start came.
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      c_first <= die_first;
      c_last <= die_last;
      c_dirs <= dirs;
      c_start <= code_start;
      c_stop <= code_stop;
      c_step <= code_step;
      c_settle <= settle;
      c_tail <= tail;
      c_lat <= read_lat;
    end
  end

endmodule
