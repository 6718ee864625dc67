// Sends the eye records of a pass and queues each lane's centre code.
module tcal_record_writer #(
  parameter int SLICES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic [1:0]       window,
  input  logic [2:0]       die,
  input  logic             read_eye,
  input  logic             pass_invalid,
  output logic             busy,

  output logic [SLICES-1:0] read_next,
  input  logic [7:0]       read_low [SLICES],
  input  logic [7:0]       read_high [SLICES],
  input  logic             read_none [SLICES],

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [9:0]       rec_addr,
  output logic [31:0]      rec_data,

  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [7:0]       cmd_lane,
  output logic [7:0]       cmd_code
);

  localparam int SLICE_BITS = (SLICES > 1) ? $clog2(SLICES) : 1;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_FETCH,
    WRITER_SEND
  } writer_state_t;

  writer_state_t         state;
  logic [SLICE_BITS-1:0] slice;
  logic [4:0]            read_lane;
  logic [1:0]            fetch_wait;
  logic [2:0]            block;
  logic [2:0]            next_block;
  logic [6:0]            lane;
  logic [7:0]            low;
  logic [7:0]            high;
  logic                  none;
  logic [8:0]            sum;
  logic                  rec_done;
  logic                  cmd_done;
  logic                  last_lane;
  logic [SLICE_BITS-1:0] next_slice;

  assign block = 3'(SLICES * window) + 3'(slice);
  assign next_slice = slice + 1'b1;
  assign next_block = 3'(SLICES * window) + 3'(next_slice);
  assign lane = {block[1:0], read_lane};
  // With SLICES = 1 the slice counter still has a bit, so an index could leave the array.
  always_comb begin
    low = read_low[0];
    high = read_high[0];
    none = read_none[0];
    for (int s = 1; s < SLICES; s++) begin
      if (32'(slice) == s) begin
        low = read_low[s];
        high = read_high[s];
        none = read_none[s];
      end
    end
  end
  assign sum = {1'b0, low} + {1'b0, high};
  assign rec_done = !rec_valid || rec_ready;
  assign cmd_done = !cmd_valid || cmd_ready;
  assign last_lane = (read_lane == 5'd31) &&
                     ((32'(slice) == SLICES - 1) || (next_block > 3'd3));
  assign busy = (state != WRITER_IDLE) || rec_valid || cmd_valid;

  // Each sent lane turns its slice's ring by one, so 32 lanes bring it back
  // to lane 0.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_next[s] = (state == WRITER_SEND) && (32'(slice) == s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= WRITER_IDLE;
      slice <= '0;
      read_lane <= '0;
      fetch_wait <= '0;
      rec_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      case (state)
        WRITER_IDLE: begin
          slice <= '0;
          read_lane <= '0;
          fetch_wait <= '0;
          if (start && (3'(SLICES * window) <= 3'd3)) begin
            state <= WRITER_FETCH;
          end
        end
        WRITER_FETCH: begin
          // two cycles for the turned ring and the last record's handshake
          fetch_wait <= fetch_wait + 1'b1;
          if ((fetch_wait == 2'd2) && rec_done && cmd_done) begin
            fetch_wait <= '0;
            rec_valid <= 1'b1;
            cmd_valid <= !none;
            state <= WRITER_SEND;
          end else if (fetch_wait == 2'd2) begin
            fetch_wait <= 2'd2;
          end
        end
        default: begin
          if (last_lane) begin
            state <= WRITER_IDLE;
          end else begin
            state <= WRITER_FETCH;
            if (read_lane == 5'd31) begin
              slice <= next_slice;
            end
            read_lane <= read_lane + 1'b1;
          end
        end
      endcase
    end
  end

  // RECORD AND CENTRE CODE
  always_ff @(posedge clk) begin
    if ((state == WRITER_FETCH) && (fetch_wait == 2'd2) && rec_done && cmd_done) begin
      rec_addr <= {die, lane};
      rec_data <= {1'b1, pass_invalid, none, read_eye, 4'd0,
                   none ? 8'd0 : sum[8:1], none ? 8'd0 : high, none ? 8'd0 : low};
      cmd_lane <= {!read_eye, lane};
      cmd_code <= sum[8:1];
    end
  end

endmodule
