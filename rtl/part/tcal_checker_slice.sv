// Checker slice of 32 lanes: error budgets and the widest passing run of codes.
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
  input  logic         read_next,
  output logic [7:0]   read_low,
  output logic [7:0]   read_high,
  output logic         read_none
);

  logic        sel_valid;
  logic [31:0] sel_err;
  logic [31:0] window_err;
  logic [2:0]  block;

  logic [7:0]  budget [32];
  logic [31:0] failed;
  logic        no_limit;
  logic [31:0] passed;
  logic [5:0]  turns;
  logic [7:0]  update_code;
  logic        rotate;

  logic [7:0]  run_low [32];
  logic [8:0]  run_length [32];
  logic [7:0]  best_low [32];
  logic [7:0]  best_high [32];
  logic [8:0]  best_length [32];

  logic [8:0]  next_run_length;
  logic [7:0]  next_run_low;
  logic        better;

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

  // ERROR BUDGETS
  // Each lane starts the window with ERR_LIMIT errors to spend, and fails on
  // one more, unless ERR_LIMIT is 255: a count that saturates at 255 never
  // exceeds it. This gives the same result as a saturating count compared
  // with the limit.
  always_ff @(posedge clk) begin
    if (frame) begin
      no_limit <= (err_limit == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (frame) begin
        budget[i] <= err_limit;
      end else if (sel_valid && sel_err[i] && (budget[i] != '0)) begin
        budget[i] <= budget[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n || frame) begin
        failed[i] <= 1'b0;
      end else if (sel_valid && sel_err[i] && (budget[i] == '0) && !no_limit) begin
        failed[i] <= 1'b1;
      end
    end
  end

  // STEP RESULT
  // The result is taken at the step end, because the next window clears
  // the budgets before the lanes have all been through the update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turns <= '0;
    end else if (step_eval) begin
      turns <= 6'd32;
    end else if (turns != '0) begin
      turns <= turns - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_eval) begin
      passed <= step_valid ? ~failed : '0;
      update_code <= code;
    end else if (turns != '0) begin
      passed <= {1'b0, passed[31:1]};
    end
  end

  // EDGE UPDATE
  // The edge state is a ring of 32 entries. One update unit sits at entry 0,
  // and each lane passes it once as the ring turns 32 times after a step.
  // The record reads turn the ring once for each lane too.
  assign rotate = (turns != '0) || read_next;
  assign next_run_length = passed[0] ? run_length[0] + 1'b1 : '0;
  assign next_run_low = (run_length[0] == '0) ? update_code : run_low[0];
  assign better = (next_run_length > best_length[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int i = 0; i < 32; i++) begin
        run_length[i] <= '0;
        best_length[i] <= '0;
      end
    end else if (rotate) begin
      for (int i = 0; i < 31; i++) begin
        run_length[i] <= run_length[i+1];
        best_length[i] <= best_length[i+1];
      end
      if (turns != '0) begin
        run_length[31] <= next_run_length;
        best_length[31] <= better ? next_run_length : best_length[0];
      end else begin
        run_length[31] <= run_length[0];
        best_length[31] <= best_length[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int i = 0; i < 31; i++) begin
        run_low[i] <= run_low[i+1];
        best_low[i] <= best_low[i+1];
        best_high[i] <= best_high[i+1];
      end
      if ((turns != '0) && better) begin
        run_low[31] <= next_run_low;
        best_low[31] <= next_run_low;
        best_high[31] <= update_code;
      end else if (turns != '0) begin
        run_low[31] <= next_run_low;
        best_low[31] <= best_low[0];
        best_high[31] <= best_high[0];
      end else begin
        run_low[31] <= run_low[0];
        best_low[31] <= best_low[0];
        best_high[31] <= best_high[0];
      end
    end
  end

  // RECORD READ
  assign read_low = best_low[0];
  assign read_high = best_high[0];
  assign read_none = (best_length[0] == '0);

endmodule
