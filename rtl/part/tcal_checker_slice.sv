// Checker slice of 32 lanes: error counts and the widest passing run of codes.
module tcal_checker_slice #(
  parameter int SLICES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   window,
  input  logic         err_valid,
  input  logic [127:0] err,
  input  logic         frame,
  input  logic         pass_start,
  input  logic         step_eval,
  input  logic         step_valid,
  input  logic [7:0]   code,
  input  logic [7:0]   err_limit,
  input  logic [4:0]   read_lane,
  output logic [7:0]   read_low,
  output logic [7:0]   read_high,
  output logic         read_none
);

  logic        sel_valid;
  logic [31:0] sel_err;
  logic [31:0] window_err;
  logic [2:0]  block;

  logic [7:0]  count [32];
  logic [7:0]  run_low [32];
  logic [8:0]  run_length [32];
  logic [7:0]  best_low [32];
  logic [7:0]  best_high [32];
  logic [8:0]  best_length [32];
  logic        compare_run;
  logic [7:0]  run_high;
  logic [4:0]  read_lane_q;

  // WINDOW SELECT
  assign block = 3'(SLICES * window + INDEX);

  always_comb begin
    case (block)
      3'd0: window_err = err[31:0];
      3'd1: window_err = err[63:32];
      3'd2: window_err = err[95:64];
      3'd3: window_err = err[127:96];
      default: window_err = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      sel_err <= window_err;
    end
  end

  // ERROR COUNTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n || frame) begin
        count[i] <= '0;
      end else if (sel_valid && sel_err[i] && (count[i] != 8'hFF)) begin
        count[i] <= count[i] + 1'b1;
      end
    end
  end

  // EDGE UPDATE
  // The run is extended on the evaluation cycle and compared with the best
  // run on the next, so a tie keeps the earlier run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_run <= 1'b0;
    end else begin
      compare_run <= step_eval;
    end
  end

  always_ff @(posedge clk) begin
    if (step_eval) begin
      run_high <= code;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n || pass_start) begin
        run_length[i] <= '0;
      end else if (step_eval) begin
        if (step_valid && (count[i] <= err_limit)) begin
          run_length[i] <= run_length[i] + 1'b1;
        end else begin
          run_length[i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (step_eval && (run_length[i] == '0)) begin
        run_low[i] <= code;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n || pass_start) begin
        best_length[i] <= '0;
      end else if (compare_run && (run_length[i] > best_length[i])) begin
        best_length[i] <= run_length[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (compare_run && (run_length[i] > best_length[i])) begin
        best_low[i] <= run_low[i];
        best_high[i] <= run_high;
      end
    end
  end

  // RECORD READ
  always_ff @(posedge clk) begin
    read_lane_q <= read_lane;
    read_low <= best_low[read_lane_q];
    read_high <= best_high[read_lane_q];
    read_none <= (best_length[read_lane_q] == '0);
  end

endmodule
