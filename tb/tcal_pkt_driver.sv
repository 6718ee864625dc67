module tcal_pkt_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data
);

  import tcal_ref_pkg::*;
  import tcal_bench_pkg::*;

  typedef struct {
    int          index;
    logic [63:0] pkt;
    int          status;   // -1 takes any status
    logic [31:0] data;
    logic [31:0] mask;
  } request_t;

  request_t waiting[$];
  request_t taken[$];
  request_t shown;
  bit presenting = 1'b0;
  logic [63:0] answers[int];
  logic [31:0] eye_answers[int];
  bit voided[int];
  int issued = 0;
  int answered = 0;
  logic [7:0] next_tag = 8'd0;
  int ready_pct = 75;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
  end

  function automatic int post(logic [3:0] op, logic [3:0] target, logic [15:0] addr, logic [31:0] data, int status,
                              logic [31:0] expect_data, logic [31:0] mask);
    request_t req;
    req.index = issued;
    req.pkt = packet(op, target, next_tag, addr, data);
    req.status = status;
    req.data = expect_data;
    req.mask = mask;
    issued++;
    next_tag++;
    waiting.push_back(req);
    return req.index;
  endfunction

  // Shows the next packet at once, for an access in the first cycle after a reset.
  function automatic void present_now();
    if (!presenting && waiting.size() > 0) begin
      shown = waiting.pop_front();
      presenting = 1'b1;
      in_valid <= 1'b1;
      in_data <= shown.pkt;
    end
  endfunction

  // Packets taken before a core reset get no answer.
  function automatic void core_reset();
    foreach (taken[i]) begin
      voided[taken[i].index] = 1'b1;
    end
    taken.delete();
  endfunction

  function automatic void check(logic [63:0] rsp);
    request_t req;
    packet_t got;
    packet_t sent;
    got = rsp;
    if (taken.size() == 0) begin
      fail($sformatf("packet response %016h with no packet owed", rsp));
      return;
    end
    req = taken.pop_front();
    sent = req.pkt;
    answers[req.index] = rsp;
    answered++;
    if (sent.op == OP_EYE_RD) begin
      eye_answers[req.index] = got.data;
    end
    if (got.op != sent.op || got.tag != sent.tag || got.addr != sent.addr) begin
      fail($sformatf("packet %016h answered by %016h: op, tag or address differ", req.pkt, rsp));
    end
    if (req.status >= 0 && got.target != 4'(req.status)) begin
      fail($sformatf("packet %016h answered with status %0d, expected %0d", req.pkt, got.target, req.status));
    end
    if (got.target == PKT_DONE && ((got.data ^ req.data) & req.mask) != '0) begin
      fail($sformatf("packet %016h returned %08h, expected %08h under mask %08h", req.pkt, got.data, req.data,
                     req.mask));
    end
    if (got.target != PKT_DONE && got.data != '0) begin
      fail($sformatf("packet %016h refused or bad, but returned data %08h", req.pkt, got.data));
    end
  endfunction

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      taken.push_back(shown);
      presenting = 1'b0;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1 && rst_n && started) begin
      check(out_data);
    end
    if (!presenting && waiting.size() > 0) begin
      shown = waiting.pop_front();
      presenting = 1'b1;
      in_valid <= 1'b1;
      in_data <= shown.pkt;
    end else if (!presenting) begin
      in_valid <= 1'b0;
    end
    out_ready <= chance(ready_pct);
  end

  // WAITING FOR ANSWERS
  task automatic wait_answer(int index, output logic [63:0] rsp, output bit ok);
    int guard;
    guard = 0;
    rsp = '0;
    while (!answers.exists(index) && !voided.exists(index) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    ok = answers.exists(index);
    if (ok) begin
      rsp = answers[index];
      answers.delete(index);
    end else if (!voided.exists(index)) begin
      fail($sformatf("no answer to packet %0d", index));
    end
  endtask

  task automatic wait_all();
    int guard;
    guard = 0;
    while ((waiting.size() > 0 || taken.size() > 0 || presenting) && guard < 800000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 800000) begin
      fail("packets still owed an answer");
    end
    answers.delete();
  endtask

  task automatic txn(logic [3:0] op, logic [3:0] target, logic [15:0] addr, logic [31:0] data, int status,
                     logic [31:0] expect_data, logic [31:0] mask, output logic [63:0] rsp);
    int index;
    bit ok;
    index = post(op, target, addr, data, status, expect_data, mask);
    wait_answer(index, rsp, ok);
  endtask

  // REGISTERS
  // A write that the register model refuses is illegal programming and never sent. Only a check
  // that sets refusal_expected may meet one; it then counts the refusal and goes on.
  bit refusal_expected = 1'b0;
  int refusals = 0;
  string last_refusal = "";

  task automatic reg_write(int target, logic [11:0] addr, logic [31:0] data);
    logic [63:0] rsp;
    if (note_write(target, addr, data)) begin
      txn(OP_REG_WR, 4'(target), {4'd0, addr}, data, PKT_DONE, '0, '1, rsp);
    end
  endtask

  function automatic bit note_write(int target, logic [11:0] addr, logic [31:0] data);
    string refusal;
    refusal = "";
    if (target == 8) begin
      treg.write(addr, data);
    end else if (target < 8) begin
      refusal = preg[target].write(addr, data);
    end
    if (refusal == "") begin
      return 1'b1;
    end
    last_refusal = $sformatf("partition %0d: %s", target, refusal);
    refusals++;
    if (!refusal_expected) begin
      fail($sformatf("illegal programming, %s", last_refusal));
    end
    return 1'b0;
  endfunction

  function automatic int post_reg_write(int target, logic [11:0] addr, logic [31:0] data);
    if (!note_write(target, addr, data)) begin
      return -1;
    end
    return post(OP_REG_WR, 4'(target), {4'd0, addr}, data, PKT_DONE, '0, '1);
  endfunction

  function automatic int post_reg_read(int target, logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] mask;
    if (target == 8) begin
      treg.read(addr, value, mask);
    end else begin
      preg[target].read(addr, value, mask);
    end
    return post(OP_REG_RD, 4'(target), {4'd0, addr}, '0, PKT_DONE, value, mask);
  endfunction

  // Checked against the register model where it knows the bits.
  task automatic reg_read(int target, logic [11:0] addr, output logic [31:0] data);
    logic [63:0] rsp;
    bit ok;
    wait_answer(post_reg_read(target, addr), rsp, ok);
    data = rsp[31:0];
  endtask

  // PATTERN SRAMS
  function automatic int post_pat_write(int target, int word, int part, logic [31:0] data);
    logic [3:0] status;
    logic [15:0] addr;
    addr = {6'd0, 8'(word), 2'(part)};
    status = pat.write(4'(target), addr, data, sweeping);
    return post(OP_PAT_WR, 4'(target), addr, data, status, '0, '1);
  endfunction

  function automatic int post_pat_read(int target, int word, int part);
    logic [3:0] status;
    logic [15:0] addr;
    logic [31:0] value;
    bit known;
    addr = {6'd0, 8'(word), 2'(part)};
    status = pat.read(4'(target), addr, sweeping, value, known);
    return post(OP_PAT_RD, 4'(target), addr, '0, status, value, known ? '1 : '0);
  endfunction

  // EYE SRAMS
  function automatic int post_eye_read(int sram, int word, int slot);
    logic [15:0] addr;
    addr = {6'd0, 8'(word), 2'(slot)};
    return post(OP_EYE_RD, 4'(sram), addr, '0, PKT_DONE, eye.read(sram, word, slot), eye_stale[sram][word] ? '0 : '1);
  endfunction

endmodule
