`timescale 1ns/1ps

module gsu_slice_tb;

  import gsu_pkg::*;
  import gsu_slice_model::*;

  localparam int LATENCY = DIVIDERS == 3 ? 14 : 13;
  localparam int QUERY_SPACING = DIVIDERS == 3 ? 2 : 1;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int FIFO_DEPTH = 4;
  localparam int DRAIN_CYCLES = 24;
  localparam int RESPONSE_SLACK = 40;
  localparam int RING = 4096;
  localparam int MAX_COMMANDS = 1 << 17;
  localparam int NEVER = 32'h3fff_ffff;

  typedef struct {
    int x;
    int y;
    int z;
  } cell_t;

  typedef struct {
    logic [1:0] op;
    logic [CMD_WIDTH-1:0] data;
    int gap;
    bit forced;
    int fate;
    bit in_reset;
  } plan_item_t;

  localparam int FATE_ACCEPTED = 0;
  localparam int FATE_LOST = 1;
  localparam int FATE_EITHER = 2;

  // clock and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = 2'd0;
  logic [CMD_WIDTH-1:0] cmd_data = '0;
  logic cmd_ready;
  logic rsp_valid;
  logic [RSP_WIDTH-1:0] rsp_data;
  logic [31:0] sts_drop;
  logic [7:0] sts_flags;
  logic [3:0] scan_out;

  gsu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_op    (cmd_op),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .sts_drop  (sts_drop),
    .sts_flags (sts_flags)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state
  slice_model model;
  string test_name = "random";
  int max_failures = 1;
  int failures = 0;
  int cycle = 0;
  int cycle_limit = 400000;
  int parity_x = 0;
  int parity_y = 0;
  int gap_percent = 0;
  int gap_max = 0;
  int reset_left = RESET_CYCLES + 2;
  plan_item_t plan [$];
  event monitor_tick;

  // accepted commands of the run
  int commands = 0;
  int cmd_cycle [MAX_COMMANDS];
  logic [1:0] cmd_opcode [MAX_COMMANDS];
  int cmd_pop [MAX_COMMANDS];
  int cmd_status [MAX_COMMANDS];
  int cmd_exact [MAX_COMMANDS];
  bit cmd_chain [MAX_COMMANDS];
  int cmd_last_clear [MAX_COMMANDS];
  int cmd_clear_rise [MAX_COMMANDS];
  int cmd_clear_fall [MAX_COMMANDS];
  logic [RSP_WIDTH-1:0] cmd_response [MAX_COMMANDS];
  bit cmd_response_known [MAX_COMMANDS];
  logic [CMD_WIDTH-1:0] cmd_payload [MAX_COMMANDS];

  // status after each accepted command, with reset entries between
  int statuses = 0;
  longint status_drop [MAX_COMMANDS + 256];
  bit status_conflict [MAX_COMMANDS + 256];
  bit status_full [MAX_COMMANDS + 256];
  int status_min [MAX_COMMANDS + 256];
  int status_pos = 0;
  int status_floor = 0;
  int floor_pending = -1;
  int floor_pending_from = NEVER;

  // monitor state
  bit started = 0;
  bit reset_previous = 0;
  int epoch_start = 0;
  int epoch_base = 0;
  int last_clear_command = -1;
  int pending_rsp [$];
  int popped_index [$];
  int popped_cycle [$];
  int pop_ptr = -1;
  int clear_queue [$];
  bit clearing = 0;
  int clear_rise = -1;
  int clear_index = -1;
  int last_clear_high = -NEVER;
  int last_fall = 0;
  bit forced_since_reset = 0;
  slice_timing timing [3];
  string timing_verdict = "";
  bit arrival_valid = 0;
  logic [1:0] arrival_op = 2'd0;
  int arrival_key = 0;
  int arrival_fate = FATE_ACCEPTED;
  int ready_hold_from = NEVER;
  int ready_hold_to = NEVER;
  int ready_eval = NEVER;
  bit ready_ring [RING];
  int pushed_ring [RING];

  // figures of the run
  int responses_checked = 0;
  int latency_exact = 0;
  int ready_exact = 0;
  int ready_clear = 0;
  int ready_idle = 0;
  int ready_skipped = 0;
  int status_cycles = 0;
  int clears_checked = 0;
  int overflow_cycles = 0;
  int timing_cycles = 0;
  int trace_from = NEVER;
  int trace_to = NEVER;
  int lost_commands = 0;
  int ready_low_cycles = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL test %s stopped after %0d failure(s)", test_name, failures);
      $finish;
    end
  endtask

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic bit in_hold(input int at);
    return at >= ready_hold_from && at <= ready_hold_to;
  endfunction

  function automatic bit slice_drained(input int at);
    if (commands > epoch_base && cmd_cycle[commands - 1] > at - DRAIN_CYCLES) return 0;
    if (clear_queue.size() != 0 || clearing) return 0;
    return last_clear_high <= at - DRAIN_CYCLES;
  endfunction

  function automatic void append_status(input longint drop, input bit conflict, input bit full, input int visible);
    status_drop[statuses] = drop;
    status_conflict[statuses] = conflict;
    status_full[statuses] = full;
    status_min[statuses] = visible;
    statuses++;
  endfunction

  function automatic string status_text(input int index);
    return $sformatf("drop %0d conflict %0d full %0d", status_drop[index], status_conflict[index], status_full[index]);
  endfunction

  // driver
  task automatic accept(input logic [1:0] op, input logic [CMD_WIDTH-1:0] data);
    int index;
    bit drained;
    index = commands;
    if (index >= MAX_COMMANDS) begin
      fail("bench: command log full");
      return;
    end
    drained = slice_drained(cycle);
    cmd_cycle[index] = cycle;
    cmd_opcode[index] = op;
    cmd_payload[index] = data;
    cmd_pop[index] = -1;
    cmd_exact[index] = -1;
    cmd_chain[index] = 0;
    cmd_clear_rise[index] = -1;
    cmd_clear_fall[index] = -1;
    cmd_last_clear[index] = last_clear_command;
    cmd_response_known[index] = 0;
    case (op)
      OP_ACC: begin
        if (!model.known) fail("bench: ACC sent while the cell table is undefined");
        model.accumulate(data);
      end
      OP_QRY: begin
        cmd_response[index] = model.query(data);
        cmd_response_known[index] = model.known;
        if (drained) cmd_exact[index] = cycle + 1 + LATENCY;
        else if (index > epoch_base && cmd_opcode[index - 1] == OP_QRY) cmd_chain[index] = 1;
        pending_rsp.push_back(index);
      end
      OP_CLR: begin
        model.clear();
        if (drained) cmd_exact[index] = cycle + 1;
        clear_queue.push_back(index);
        last_clear_command = index;
      end
      default: ;
    endcase
    append_status(model.drop, model.conflict, model.full, cycle + 2);
    cmd_status[index] = statuses - 1;
    commands++;
  endtask

  task automatic drive_item(input plan_item_t item);
    cmd_valid = 1'b1;
    cmd_op = item.op;
    cmd_data = item.data;
    if (item.forced) forced_since_reset = 1;
    if (!rst_n) begin
      lost_commands++;
      return;
    end
    arrival_valid = 1;
    arrival_op = item.op;
    arrival_key = int'(cell_key(7'(item.data[9:3]), 7'(item.data[19:13]), 7'(item.data[29:23])).index);
    arrival_fate = item.fate;
    if (item.fate == FATE_LOST) lost_commands++;
    else accept(item.op, item.data);
  endtask

  always @(negedge clk) begin
    bit permitted;
    plan_item_t item;
    if (reset_left > 0) begin
      if (rst_n) model.reset();
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    cmd_valid = 1'b0;
    arrival_valid = 0;
    cmd_op = 2'($urandom);
    cmd_data = {22'($urandom), $urandom};
    permitted = cycle >= 2 && ready_ring[(cycle - 2) % RING];
    if (plan.size() != 0) begin
      if (plan[0].gap > 0) begin
        plan[0].gap--;
      end else if ((!rst_n && plan[0].in_reset) || (rst_n && (plan[0].forced || permitted))) begin
        item = plan[0];
        plan.delete(0);
        drive_item(item);
      end
    end
  end

  // monitor
  task automatic begin_reset(input int at);
    pending_rsp.delete();
    clear_queue.delete();
    popped_index.delete();
    popped_cycle.delete();
    pop_ptr = -1;
    clearing = 0;
    clear_index = -1;
    last_clear_high = -NEVER;
    last_clear_command = -1;
    epoch_base = commands;
    forced_since_reset = 0;
    ready_eval = NEVER;
    floor_pending = -1;
    floor_pending_from = NEVER;
    append_status(0, 0, 0, at + 1);
    status_pos = statuses - 1;
    status_floor = statuses - 1;
  endtask

  task automatic check_reset_values();
    if (rsp_valid !== 1'b0) fail("rsp_valid high in reset");
    if (cmd_ready !== 1'b0) fail("cmd_ready high in reset");
    if (sts_drop !== 32'd0) fail($sformatf("sts_drop %0d in reset", sts_drop));
    if (sts_flags !== 8'd0) fail($sformatf("sts_flags %02h in reset", sts_flags));
  endtask

  task automatic start_clear(input int index, input int at);
    clearing = 1;
    clear_rise = at;
    clear_index = index;
    cmd_clear_rise[index] = at;
    floor_pending = cmd_status[index];
    floor_pending_from = at + 1;
  endtask

  task automatic check_clearing(input int at);
    bit flag;
    int index;
    int deadline;
    flag = sts_flags[3];
    if (flag) last_clear_high = at;
    if (flag && !clearing) begin
      if (clear_queue.size() == 0) begin
        fail("CLEARING set with no CLR sent");
        return;
      end
      index = clear_queue[0];
      clear_queue.delete(0);
      if (at < cmd_cycle[index] + 1) fail($sformatf("CLEARING set in cycle %0d for a CLR sent in %0d", at, cmd_cycle[index]));
      if (cmd_exact[index] >= 0 && at != cmd_exact[index] + 1)
        fail($sformatf("CLEARING set in cycle %0d, CLR reached the head of an empty FIFO in %0d", at, cmd_exact[index]));
      start_clear(index, at);
    end else if (flag && clearing && at - clear_rise == CLEAR_CYCLES && clear_queue.size() != 0
                 && cmd_cycle[clear_queue[0]] < at - 1) begin
      cmd_clear_fall[clear_index] = at;
      last_fall = at;
      clears_checked++;
      index = clear_queue[0];
      clear_queue.delete(0);
      start_clear(index, at);
    end else if (!flag && clearing) begin
      if (at - clear_rise != CLEAR_CYCLES)
        fail($sformatf("CLEARING high for %0d cycles, from cycle %0d for the CLR of cycle %0d", at - clear_rise, clear_rise,
                       cmd_cycle[clear_index]));
      clearing = 0;
      cmd_clear_fall[clear_index] = at;
      last_fall = at;
      clears_checked++;
    end else if (flag && at - clear_rise >= CLEAR_CYCLES) begin
      fail($sformatf("CLEARING still high %0d cycles after it rose", at - clear_rise));
    end
    if (!clearing && clear_queue.size() != 0) begin
      index = clear_queue[0];
      deadline = cmd_exact[index] >= 0 ? cmd_exact[index] + 1 : max2(cmd_cycle[index], last_fall) + RESPONSE_SLACK;
      if (at > deadline) fail($sformatf("CLR sent in cycle %0d has not started", cmd_cycle[index]));
    end
  endtask

  task automatic check_overflow(input int at);
    if (sts_flags[2] === 1'b1) overflow_cycles++;
    if (!forced_since_reset && sts_flags[2] !== 1'b0) fail("OVERFLOW set with no command sent against cmd_ready");
  endtask

  task automatic check_responses(input int at);
    int query;
    int exact;
    int earliest;
    int deadline;
    int last_clear;
    if (pending_rsp.size() == 0) begin
      if (rsp_valid !== 1'b0) fail("rsp_valid high with no response due");
      return;
    end
    query = pending_rsp[0];
    exact = cmd_exact[query];
    if (exact < 0 && cmd_chain[query] && cmd_pop[query - 1] >= 0)
      exact = max2(cmd_cycle[query] + 1, cmd_pop[query - 1] + QUERY_SPACING) + LATENCY;
    earliest = cmd_cycle[query] + 1 + LATENCY;
    deadline = cmd_cycle[query] + LATENCY + RESPONSE_SLACK;
    last_clear = cmd_last_clear[query];
    if (last_clear >= epoch_base) begin
      if (cmd_clear_rise[last_clear] < 0) earliest = NEVER;
      else earliest = max2(earliest, cmd_clear_rise[last_clear] + CLEAR_CYCLES - 1 + LATENCY);
      if (cmd_clear_fall[last_clear] < 0) deadline = NEVER;
      else deadline = max2(cmd_cycle[query], cmd_clear_fall[last_clear]) + LATENCY + RESPONSE_SLACK;
    end
    if (rsp_valid === 1'b1) begin
      if (at < earliest)
        fail($sformatf("response to the QRY of cycle %0d came early", cmd_cycle[query]));
      if (exact >= 0) begin
        if (at != exact) fail($sformatf("response to the QRY of cycle %0d in cycle %0d, expected %0d", cmd_cycle[query], at, exact));
        latency_exact++;
      end
      if (cmd_response_known[query] && rsp_data !== cmd_response[query])
        fail($sformatf("response to the QRY of cycle %0d (data %014h): %011h, expected %011h", cmd_cycle[query],
                       cmd_payload[query], rsp_data, cmd_response[query]));
      cmd_pop[query] = at - LATENCY;
      popped_index.push_back(query);
      popped_cycle.push_back(at - LATENCY);
      if (cmd_status[query] > status_floor) status_floor = cmd_status[query];
      pending_rsp.delete(0);
      responses_checked++;
    end else if (rsp_valid !== 1'b0) begin
      fail("rsp_valid unknown");
    end else begin
      if (exact >= 0 && at >= exact) fail($sformatf("no response to the QRY of cycle %0d in cycle %0d", cmd_cycle[query], exact));
      else if (at > deadline) fail($sformatf("no response to the QRY of cycle %0d", cmd_cycle[query]));
    end
  endtask

  task automatic check_status(input int at, input bit idle);
    int first;
    int limit;
    int index;
    if (at >= floor_pending_from) begin
      if (floor_pending > status_floor) status_floor = floor_pending;
      floor_pending = -1;
      floor_pending_from = NEVER;
    end
    if (idle && statuses - 1 > status_floor) status_floor = statuses - 1;
    first = status_pos > status_floor ? status_pos : status_floor;
    limit = statuses - 1;
    while (limit > first && status_min[limit] > at) limit--;
    index = first;
    while (index <= limit && !(status_drop[index] == longint'(sts_drop) && status_conflict[index] == sts_flags[0]
                               && status_full[index] == sts_flags[1]))
      index++;
    if (index > limit) begin
      fail($sformatf("status drop %0d conflict %0d full %0d, expected %s%s", sts_drop, sts_flags[0], sts_flags[1],
                     status_text(first), limit > first ? $sformatf(" up to %s", status_text(limit)) : ""));
      return;
    end
    status_pos = index;
    status_cycles++;
  endtask

  // command FIFO occupancy while a CLR runs: the CLR has left and the entries behind it cannot
  task automatic check_ready_clearing(input int at);
    int behind;
    int evaluated;
    evaluated = at - 1;
    if (!clearing || evaluated < clear_rise || evaluated > clear_rise + CLEAR_CYCLES - 2 || in_hold(evaluated)) return;
    behind = pushed_ring[evaluated % RING] - (clear_index + 1);
    if (behind >= 2) begin
      if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready high with %0d commands waiting behind a CLR", behind));
    end else if (behind == 0) begin
      if (cmd_ready !== 1'b1) fail("cmd_ready low with no command behind a running CLR");
    end else begin
      if (cmd_ready !== 1'b1) fail("cmd_ready low with one command behind a running CLR");
    end
    ready_clear++;
  endtask

  // exact occupancy wherever the commands that left the FIFO are known
  task automatic check_ready_exact(input int at);
    int evaluated;
    int last_popped;
    int next;
    int pushed;
    int occupancy;
    while (ready_eval < at) begin
      evaluated = ready_eval;
      if (at - evaluated > RING - 16 || in_hold(evaluated)) begin
        ready_eval++;
        ready_skipped++;
        continue;
      end
      while (pop_ptr + 1 < popped_cycle.size() && popped_cycle[pop_ptr + 1] <= evaluated) pop_ptr++;
      last_popped = (pop_ptr >= 0 && popped_cycle[pop_ptr] <= evaluated) ? popped_index[pop_ptr] : epoch_base - 1;
      next = last_popped + 1;
      pushed = pushed_ring[evaluated % RING];
      if (next < pushed && cmd_cycle[next] < evaluated && cmd_pop[next] < 0) begin
        if (cmd_opcode[next] == OP_QRY) break;
        ready_eval++;
        ready_skipped++;
        continue;
      end
      occupancy = pushed - next;
      if (ready_ring[(evaluated + 1) % RING] != (occupancy <= FIFO_DEPTH - 3))
        fail($sformatf("cmd_ready %0d in cycle %0d with %0d FIFO entries after cycle %0d", ready_ring[(evaluated + 1) % RING],
                       evaluated + 1, occupancy, evaluated));
      ready_exact++;
      ready_eval++;
    end
  endtask

  // every reading of the pipeline timing that the design has matched so far stays alive
  task automatic check_timing(input int at);
    int alive;
    alive = 0;
    foreach (timing[i]) begin
      if (!timing[i].alive) continue;
      if (at != epoch_start && cmd_ready !== timing[i].ready_next)
        timing[i].kill($sformatf("cmd_ready %0d in cycle %0d, expected %0d", cmd_ready, at, timing[i].ready_next));
      if (rsp_valid !== timing[i].response_due(at))
        timing[i].kill($sformatf("rsp_valid %0d in cycle %0d, expected %0d", rsp_valid, at, timing[i].response_due(at)));
      timing[i].retire(at);
      if (timing[i].responses.size() != 0 && timing[i].responses[0] < at)
        timing[i].kill($sformatf("response due in cycle %0d missing", timing[i].responses[0]));
      if (sts_flags[3] !== timing[i].clearing(at))
        timing[i].kill($sformatf("CLEARING %0d in cycle %0d, expected %0d", sts_flags[3], at, timing[i].clearing(at)));
      if (sts_flags[2] !== timing[i].overflow_next)
        timing[i].kill($sformatf("OVERFLOW %0d in cycle %0d, expected %0d", sts_flags[2], at, timing[i].overflow_next));
      if (timing[i].alive) alive++;
    end
    if (alive == 0) begin
      foreach (timing[i]) timing_verdict = {timing_verdict, $sformatf("; with %0d after a clear, %s", i, timing[i].verdict)};
      fail({"pipeline timing", timing_verdict});
    end
    timing_cycles++;
  endtask

  task automatic step_timing(input int at);
    bit accepted;
    foreach (timing[i]) begin
      if (!timing[i].alive) continue;
      accepted = timing[i].step(at, arrival_valid, int'(arrival_op), arrival_key);
      if (arrival_valid && arrival_fate == FATE_ACCEPTED && !accepted)
        timing[i].kill($sformatf("command of cycle %0d lost", at));
      if (arrival_valid && arrival_fate == FATE_LOST && accepted)
        timing[i].kill($sformatf("command of cycle %0d taken by a full FIFO", at));
    end
  endtask

  always @(posedge clk) begin
    bit idle;
    if (started && reset_previous) begin
      check_reset_values();
    end else if (started) begin
      if (sts_flags[7:4] !== 4'd0) fail($sformatf("spare status bits %01h", sts_flags[7:4]));
      check_clearing(cycle);
      check_overflow(cycle);
      check_responses(cycle);
      idle = slice_drained(cycle);
      check_status(cycle, idle);
      check_ready_clearing(cycle);
      if (idle) begin
        if (cmd_ready !== 1'b1) fail("cmd_ready low in a drained slice");
        ready_idle++;
      end
      if (cmd_ready !== 1'b1) ready_low_cycles++;
    end
    if (trace_from <= cycle && cycle <= trace_to)
      $display("trace %0d: rst %0d cmd %0d/%0d key %03h ready %0d rsp %0d flags %02h drop %0d | fifo %0d stage %0d:%03h update %0d:%03h buffer %0d responses %0d first %0d",
               cycle, rst_n, cmd_valid, cmd_op, arrival_key, cmd_ready, rsp_valid, sts_flags, sts_drop, timing[0].fifo_op.size(),
               timing[0].stage_valid, timing[0].stage_key, timing[0].update_valid, timing[0].update_key,
               timing[0].buffer_key.size(), timing[0].responses.size(), timing[0].responses.size() ? timing[0].responses[0] : -1);
    if (started && !reset_previous) check_timing(cycle);
    if (rst_n === 1'b0) foreach (timing[i]) timing[i].reset();
    else if (started) step_timing(cycle);
    ready_ring[cycle % RING] = cmd_ready === 1'b1;
    pushed_ring[cycle % RING] = commands;
    if (rst_n === 1'b0) begin
      if (!reset_previous) begin_reset(cycle);
      started = 1;
      reset_previous = 1;
    end else if (reset_previous) begin
      epoch_start = cycle;
      ready_eval = cycle;
      reset_previous = 0;
    end
    if (started && !reset_previous) check_ready_exact(cycle);
    if (cycle >= cycle_limit) fail("watchdog: cycle limit reached");
    cycle++;
    ->monitor_tick;
  end

  // stimulus helpers
  task automatic step(input int count = 1);
    repeat (count) @(monitor_tick);
  endtask

  function automatic int draw_gap();
    if (gap_percent == 0 || $urandom_range(99) >= gap_percent) return 0;
    return $urandom_range(gap_max, 1);
  endfunction

  function automatic logic [CMD_WIDTH-1:0] random_data();
    return {22'($urandom), $urandom};
  endfunction

  function automatic logic [CMD_WIDTH-1:0] point_data(input int x, input int y, input int z);
    logic [CMD_WIDTH-1:0] data;
    data = random_data();
    data[9:0] = 10'(x);
    data[19:10] = 10'(y);
    data[29:20] = 10'(z);
    return data;
  endfunction

  function automatic logic [CMD_WIDTH-1:0] query_data(input int x, input int y, input int z, input int qx, input int qy,
                                                       input int qz, input int wz);
    logic [CMD_WIDTH-1:0] data;
    data = point_data(x, y, z);
    data[36:30] = 7'(qx);
    data[43:37] = 7'(qy);
    data[50:44] = 7'(qz);
    data[53:51] = 3'(wz);
    return data;
  endfunction

  function automatic int clamp_axis(input int p);
    int q;
    q = p - 4;
    if (q < 0) q = 0;
    if (q > 1016) q = 1016;
    return q;
  endfunction

  function automatic int cell_of_parity(input int p, input int parity);
    int low;
    low = clamp_axis(p) >> 3;
    return (low & 1) == parity ? low : (low + 1) & 127;
  endfunction

  // QRY as the distributor builds it for a boundary point
  function automatic logic [CMD_WIDTH-1:0] query_point(input int x, input int y, input int z);
    int q;
    q = clamp_axis(z);
    return query_data(x, y, z, cell_of_parity(x, parity_x), cell_of_parity(y, parity_y), q >> 3, q & 7);
  endfunction

  function automatic cell_t cell_at(input int bank, input int macro, input int address, input int tag);
    cell_t target;
    int high_x;
    int high_y;
    int high_z;
    high_x = ((tag & 3) << 4) | ((address & 7) << 1) | (macro & 1);
    high_y = (((tag >> 2) & 3) << 4) | (((address >> 3) & 7) << 1) | ((macro >> 1) & 1);
    high_z = (((tag >> 4) & 15) << 2) | ((address >> 6) & 3);
    target.x = high_x * 2 + parity_x;
    target.y = high_y * 2 + parity_y;
    target.z = high_z * 2 + (bank & 1);
    return target;
  endfunction

  function automatic int cell_index(input cell_t target);
    return int'(cell_key(7'(target.x), 7'(target.y), 7'(target.z)).index);
  endfunction

  function automatic int cell_tag(input cell_t target);
    return int'(cell_key(7'(target.x), 7'(target.y), 7'(target.z)).tag);
  endfunction

  function automatic cell_t cell_entry(input int index, input int tag);
    return cell_at(index >> 10, (index >> 8) & 3, index & 255, tag);
  endfunction

  function automatic cell_t random_cell();
    return cell_entry($urandom_range(2047), $urandom_range(255));
  endfunction

  function automatic cell_t other_tag(input cell_t target);
    return cell_entry(cell_index(target), (cell_tag(target) + $urandom_range(255, 1)) & 255);
  endfunction

  task automatic push(input logic [1:0] op, input logic [CMD_WIDTH-1:0] data, input int gap = -1, input bit forced = 0,
                      input int fate = FATE_ACCEPTED, input bit in_reset = 0);
    plan_item_t item;
    item.op = op;
    item.data = data;
    item.gap = gap < 0 ? draw_gap() : gap;
    item.forced = forced;
    item.fate = fate;
    item.in_reset = in_reset;
    plan.push_back(item);
  endtask

  task automatic acc_at(input cell_t target, input int ox, input int oy, input int oz, input int gap = -1);
    push(OP_ACC, point_data(target.x * 8 + ox, target.y * 8 + oy, target.z * 8 + oz), gap);
  endtask

  task automatic acc(input cell_t target, input int gap = -1);
    acc_at(target, $urandom_range(7), $urandom_range(7), $urandom_range(7), gap);
  endtask

  // QRY reading the cell as its lower z cell
  task automatic qry(input cell_t target, input int gap = -1);
    push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), target.x, target.y, target.z,
                            $urandom_range(7)), gap);
  endtask

  // QRY reading the cell as its upper z cell
  task automatic qry_upper(input cell_t target, input int gap = -1);
    push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), target.x, target.y,
                            (target.z + 127) & 127, $urandom_range(7, 1)), gap);
  endtask

  task automatic qry_near(input cell_t target, input int gap = -1);
    push(OP_QRY, query_point(target.x * 8 + $urandom_range(23) - 8 & 1023, target.y * 8 + $urandom_range(23) - 8 & 1023,
                             target.z * 8 + $urandom_range(23) - 8 & 1023), gap);
  endtask

  task automatic qry_any(input int gap = -1);
    push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023),
                            $urandom_range(63) * 2 + parity_x, $urandom_range(63) * 2 + parity_y, $urandom_range(127),
                            $urandom_range(7)), gap);
  endtask

  task automatic clr(input int gap = -1);
    push(OP_CLR, random_data(), gap);
  endtask

  task automatic reserved(input int gap = -1);
    push(2'd3, random_data(), gap);
  endtask

  task automatic set_gaps(input int percent, input int longest);
    gap_percent = percent;
    gap_max = longest;
  endtask

  task automatic wait_plan(input int depth = 0);
    int waited;
    waited = 0;
    while (plan.size() > depth) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail("bench: commands not taken");
        return;
      end
    end
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (plan.size() != 0 || pending_rsp.size() != 0 || !slice_drained(cycle)) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail("bench: slice did not settle");
        return;
      end
    end
  endtask

  // reset of the given length; the plan is dropped, as a distributor in reset sends nothing
  task automatic apply_reset(input int length = RESET_CYCLES);
    plan.delete();
    reset_left = length;
    step();
    if (ready_hold_to == NEVER && ready_hold_from != NEVER) ready_hold_to = cycle;
  endtask

  // the first access after a reset goes out without the registered permission, because the FIFO is known empty
  task automatic first_access(input logic [1:0] op, input cell_t target);
    push(op, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), target.x, target.y, target.z,
                        $urandom_range(7)), 0, 1);
  endtask

  // a test that follows another in the same run finds the slice out of reset
  task automatic wait_reset_done();
    if (started && !reset_previous && reset_left == 0) return;
    while (reset_left > 0 || !reset_previous) step();
    while (reset_previous) step();
  endtask

  task automatic start();
    wait_reset_done();
    clr(0);
    settle();
  endtask

  task automatic random_command(input cell_t pool [$], input int acc_weight, input int qry_weight,
                                input int reserved_weight, input int clr_weight);
    int draw;
    cell_t target;
    draw = $urandom_range(acc_weight + qry_weight + reserved_weight + clr_weight - 1);
    target = $urandom_range(9) < 8 ? pool[$urandom_range(pool.size() - 1)] : random_cell();
    if (draw < acc_weight) begin
      acc(target);
    end else if (draw < acc_weight + qry_weight) begin
      case ($urandom_range(3))
        0: qry(target);
        1: qry_upper(target);
        2: qry_near(target);
        default: qry_any();
      endcase
    end else if (draw < acc_weight + qry_weight + reserved_weight) begin
      reserved();
    end else begin
      clr();
    end
  endtask

  // pool of cells with shared entries across a few macros
  function automatic void build_pool(ref cell_t pool [$], input int entries, input int spare);
    cell_t target;
    int tags;
    pool.delete();
    for (int entry = 0; entry < entries; entry++) begin
      target = random_cell();
      pool.push_back(target);
      tags = $urandom_range(2);
      for (int extra = 0; extra < tags; extra++) pool.push_back(other_tag(target));
    end
    for (int extra = 0; extra < spare; extra++) pool.push_back(random_cell());
  endfunction

  task automatic query_pool(input cell_t pool [$]);
    foreach (pool[i]) begin
      qry(pool[i], 0);
      qry_upper(pool[i], 0);
    end
  endtask

  // breach of the protocol: commands sent to a full FIFO behind a running CLR
  task automatic overflow_burst(input cell_t target);
    ready_hold_from = cycle;
    ready_hold_to = NEVER;
    clr(0);
    repeat (3) push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), target.x, target.y,
                                       target.z, $urandom_range(7)), 0, 1, FATE_ACCEPTED);
    push(2'd3, random_data(), 0, 1, FATE_ACCEPTED);
    push(2'd3, random_data(), 0, 1, FATE_LOST);
    push(OP_QRY, query_data(0, 0, 0, target.x, target.y, target.z, 0), 0, 1, FATE_LOST);
  endtask

  task automatic end_hold();
    ready_hold_to = cycle;
  endtask

  // tests
  task automatic test_protocol();
    cell_t pool [$];
    int tags [64];
    start();
    build_pool(pool, 5, 6);

    // random gaps
    set_gaps(40, 4);
    repeat (400) random_command(pool, 55, 35, 10, 0);
    settle();

    // commands queued behind a running CLR
    set_gaps(0, 0);
    for (int round = 0; round < 3; round++) begin
      clr(0);
      repeat (40) random_command(pool, 45, 45, 10, 0);
      settle();
    end

    // query burst
    repeat (40) qry(pool[$urandom_range(pool.size() - 1)], 0);
    settle();

    // accumulate burst in one macro, then read back
    foreach (tags[i]) tags[i] = $urandom_range(255);
    foreach (tags[i]) acc(cell_at(0, 1, i, tags[i]), 0);
    foreach (tags[i]) acc(cell_at(0, 1, i, tags[i]), 0);
    foreach (tags[i]) qry(cell_at(0, 1, i, tags[i]), 0);
    settle();

    // sticky OVERFLOW, kept until the next CLR
    overflow_burst(pool[0]);
    settle();
    end_hold();
    set_gaps(30, 3);
    repeat (40) random_command(pool, 60, 40, 0, 0);
    settle();
    clr(0);
    repeat (40) random_command(pool, 60, 40, 0, 0);
    settle();

    // back-to-back CLRs, with commands arriving at the full FIFO as the second one leaves the head
    ready_hold_from = cycle;
    ready_hold_to = NEVER;
    clr(0);
    push(OP_CLR, random_data(), 0, 1);
    repeat (3) push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), pool[1].x,
                                       pool[1].y, pool[1].z, $urandom_range(7)), 0, 1);
    push(2'd3, random_data(), CLEAR_CYCLES - 12, 1, FATE_EITHER);
    repeat (16) push(2'd3, random_data(), 0, 1, FATE_EITHER);
    settle();
    end_hold();
    repeat (20) random_command(pool, 60, 40, 0, 0);
    settle();
    clr(0);
    query_pool(pool);
    settle();
  endtask

  task automatic test_accumulate();
    cell_t a;
    cell_t full;
    cell_t other;
    cell_t g;
    start();
    a = random_cell();

    // allocate, then add
    acc(a, 0);
    qry(a, 0);
    settle();
    for (int i = 0; i < 6; i++) begin
      acc(a);
      qry(a);
    end
    settle();

    // count 1023, then drops
    full = random_cell();
    while (cell_index(full) == cell_index(a)) full = random_cell();
    repeat (COUNT_MAX) acc(full, 0);
    qry(full, 0);
    settle();
    repeat (3) acc(full, 0);
    qry(full, 0);
    qry_upper(full, 0);
    settle();

    // other tag on a valid entry
    other = other_tag(a);
    repeat (2) acc(other, 0);
    acc(a, 0);
    qry(a, 0);
    qry(other, 0);
    settle();

    // other tag on the full entry
    acc(other_tag(full), 0);
    qry(full, 0);
    settle();

    // CLR clears counter and flags, then the other tag allocates
    clr(0);
    settle();
    acc(other, 0);
    acc(other, 1);
    acc(a, 0);
    qry(other, 0);
    qry(a, 0);
    settle();

    // many cells, random gaps
    set_gaps(50, 3);
    for (int i = 0; i < 200; i++) begin
      g = random_cell();
      acc(g);
      acc(g);
      qry(g);
    end
    settle();

    // counts above 128 in both banks, offsets leaning low or high, read at many counts
    set_gaps(0, 0);
    for (int i = 0; i < 8; i++) begin
      int count;
      int lean;
      g = cell_entry(((i & 1) << 10) | $urandom_range(1023), $urandom_range(255));
      count = $urandom_range(COUNT_MAX, 129);
      lean = $urandom_range(3);
      for (int point = 1; point <= count; point++) begin
        case (lean)
          0: acc_at(g, $urandom_range(2), $urandom_range(7), $urandom_range(7, 5), 0);
          1: acc_at(g, $urandom_range(7, 5), $urandom_range(2), $urandom_range(7), 0);
          2: acc_at(g, $urandom_range(7, 6), $urandom_range(7, 6), $urandom_range(1), 0);
          default: acc(g, 0);
        endcase
        if (point % 16 == 0 || point == count) begin
          qry(g, 0);
          qry_upper(g, 0);
        end
      end
      settle();
    end

    // full sums carried through the forwarding paths at distances 1, 2 and 3
    for (int bank = 0; bank < 2; bank++) begin
      cell_t trio [3];
      clr(0);
      foreach (trio[i]) trio[i] = cell_entry((bank << 10) | (i << 8) | $urandom_range(255), $urandom_range(255));
      for (int i = 0; i < COUNT_MAX; i++) begin
        acc_at(trio[0], 7, 7, 7, 0);
        acc_at(trio[i % 2 + 1], 7, 0, 7, 0);
      end
      for (int i = 0; i < COUNT_MAX; i++) acc_at(trio[i % 3], 7, 7, 7, 0);
      foreach (trio[i]) begin
        qry(trio[i], 0);
        qry_upper(trio[i], 0);
      end
      settle();
    end

    // drop counter past bit 14
    clr(0);
    acc(a, 0);
    repeat (16400) acc(other, 0);
    qry(a, 0);
    settle();
  endtask

  task automatic test_collide();
    cell_t a;
    cell_t b;
    cell_t swap;
    cell_t fill [2];
    int index;
    start();
    for (int setting = 0; setting < 2; setting++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        for (int filler = 0; filler < 3; filler++) begin
          index = $urandom_range(2047);
          a = cell_entry(index, $urandom_range(255));
          b = other_tag(a);
          if ($urandom_range(1)) begin
            swap = a;
            a = b;
            b = swap;
          end
          foreach (fill[i]) begin
            case (filler)
              0: fill[i] = cell_entry((index & 12'h700) | ((index + 1 + i) & 255), $urandom_range(255));
              1: fill[i] = cell_entry(index ^ (((i + 1) & 3) << 8), $urandom_range(255));
              default: fill[i] = cell_entry(index ^ 1024 ^ $urandom_range(1023), $urandom_range(255));
            endcase
          end
          if (setting == 0) begin
            clr(0);
          end else begin
            repeat (5) acc(a, 0);
            settle();
          end
          acc(a, 0);
          for (int i = 0; i < distance - 1; i++) acc(fill[i], 0);
          acc(b, 0);
          for (int i = 0; i < distance - 1; i++) acc(fill[i], 0);
          acc(a, 0);
          for (int i = 0; i < distance - 1; i++) acc(fill[i], 0);
          acc(b, 0);
          qry(a, 0);
          qry(b, 0);
          qry_upper(a, 0);
          foreach (fill[i]) qry(fill[i], 0);
          settle();
        end
      end
    end

    // interleaved streams on one entry, random distances
    clr(0);
    a = random_cell();
    b = other_tag(a);
    set_gaps(20, 2);
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(3))
        0: acc(a);
        1: acc(b);
        2: acc(cell_entry(cell_index(a) ^ $urandom_range(1, 2047), $urandom_range(255)));
        default: acc(cell_entry((cell_index(a) & 12'h700) | $urandom_range(255), $urandom_range(255)));
      endcase
      if (i % 50 == 49) begin
        qry(a, 0);
        qry(b, 0);
      end
      if (i == 150) clr(0);
    end
    settle();
  endtask

  task automatic test_stale();
    cell_t k;
    cell_t spread [6];
    start();
    for (int round = 0; round < 8; round++) begin
      k = random_cell();

      // ACC, QRY, CLR, ACC on one cell
      repeat (40) acc(k, 0);
      qry(k, 0);
      clr(round & 3);
      acc(k, 0);
      qry(k, 0);
      settle();

      // ACC directly followed by CLR, then ACC
      repeat (5) acc(k, 0);
      clr(round & 3);
      acc(k, round >> 2);
      qry(k, 0);
      qry_upper(k, 0);
      settle();
    end

    // writes pending in several macros before a CLR
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) spread[i] = cell_entry(((i % 2) << 10) | ((i / 2) << 8) | $urandom_range(255), $urandom_range(255));
      foreach (spread[i]) acc(spread[i], 0);
      foreach (spread[i]) acc(spread[i], 0);
      clr(round);
      foreach (spread[i]) qry(spread[i], 0);
      acc(other_tag(spread[0]), 0);
      qry(other_tag(spread[0]), 0);
      qry(spread[0], 0);
      settle();
    end

    // a dropped point directly before a CLR, for another tag and for a full cell
    k = random_cell();
    acc(k, 0);
    settle();
    for (int round = 0; round < 4; round++) begin
      acc(k, 0);
      acc(other_tag(k), 0);
      clr(round);
      acc(k, 0);
      qry(k, 0);
      settle();
    end
    for (int round = 0; round < 3; round++) begin
      repeat (COUNT_MAX) acc(k, 0);
      settle();
      acc(k, 0);
      clr(round);
      acc(k, 0);
      qry(k, 0);
      settle();
    end

    // first and last clear addresses of every macro, read directly after the clear
    //
    // Only the valid bit of a word written by CLR can reach a port. An ACC that reads an invalid
    // entry rebuilds every field (u_accum.result) and counts no drop, because drop_conflict and
    // drop_full need current.valid. A QRY uses a cell's count and sums only under u_query.found,
    // which needs the valid bit too. A CLR word (u_bank0/u_bank1.mem_wdata under clear_valid)
    // that differs in any other bit is therefore equivalent to the design. The mutant check cuts
    // the macros out of its proofs, so it reports such a word as a survivor.
    for (int round = 0; round < 2; round++) begin
      cell_t ends [$];
      spread[0] = random_cell();
      repeat (3) acc(spread[0], 0);
      clr(0);
      for (int macro = 0; macro < 8; macro++) begin
        ends.push_back(cell_entry((macro << 8) | (round == 0 ? 255 : 0), $urandom_range(255)));
        ends.push_back(cell_entry((macro << 8) | (round == 0 ? 0 : 255), $urandom_range(255)));
      end
      foreach (ends[i]) acc(ends[i], 0);
      foreach (ends[i]) qry(ends[i], 0);
      qry(spread[0], 0);
      settle();
    end

    // ACC after QRY reads the written entry
    for (int round = 0; round < 6; round++) begin
      k = random_cell();
      repeat (3) acc(k, 0);
      qry(k, round % 3);
      repeat (3) acc(k, 0);
      qry(k, 0);
      settle();
    end
  endtask

  task automatic test_macro();
    int tags [200];
    int order [200];
    int macro;
    int index;
    int swap_index;
    int tag_a [16];
    int tag_b [16];
    start();
    for (int bank = 0; bank < 2; bank++) begin
      macro = $urandom_range(3);
      clr(0);
      foreach (tags[i]) begin
        tags[i] = $urandom_range(255);
        order[i] = i;
      end
      for (int i = 199; i > 0; i--) begin
        swap_index = $urandom_range(i);
        index = order[i];
        order[i] = order[swap_index];
        order[swap_index] = index;
      end

      // every cell once, again in another order, then pairs
      foreach (tags[i]) acc(cell_at(bank, macro, i, tags[i]), 0);
      foreach (order[i]) acc(cell_at(bank, macro, order[i], tags[order[i]]), 0);
      for (int i = 0; i < 100; i++) begin
        acc(cell_at(bank, macro, order[i], tags[order[i]]), 0);
        acc(cell_at(bank, macro, order[i + 1], tags[order[i + 1]]), 0);
        acc(cell_at(bank, macro, order[i], tags[order[i]]), 0);
      end
      foreach (tags[i]) qry(cell_at(bank, macro, i, tags[i]), 0);
      settle();
    end

    // one macro, two tags on each of sixteen entries
    clr(0);
    foreach (tag_a[i]) begin
      tag_a[i] = $urandom_range(255);
      tag_b[i] = (tag_a[i] + $urandom_range(255, 1)) & 255;
    end
    macro = $urandom_range(3);
    for (int round = 0; round < 4; round++) begin
      foreach (tag_a[i]) begin
        acc(cell_at(1, macro, i * 13, tag_a[i]), 0);
        acc(cell_at(1, macro, i * 13, tag_b[i]), 0);
      end
    end
    foreach (tag_a[i]) begin
      qry(cell_at(1, macro, i * 13, tag_a[i]), 0);
      qry(cell_at(1, macro, i * 13, tag_b[i]), 0);
    end
    settle();

    // write buffer with its oldest entry blocked by a read and its newest free
    for (int bank = 0; bank < 2; bank++) begin
      int address;
      int macro_of [6];
      cell_t target;
      cell_t written [$];
      clr(0);
      address = 0;
      for (int triple = 0; triple < 24; triple++) begin
        macro_of[0] = triple / 6;
        macro_of[1] = (macro_of[0] + 1 + (triple / 2) % 3) & 3;
        macro_of[4] = 0;
        while (macro_of[4] == macro_of[0] || macro_of[4] == macro_of[1]) macro_of[4]++;
        macro_of[2] = macro_of[0];
        macro_of[3] = macro_of[0];
        macro_of[5] = macro_of[1];
        foreach (macro_of[i]) begin
          target = cell_at(bank, macro_of[i], address % 200, tags[address % 200]);
          address++;
          written.push_back(target);
          acc(target, 0);
        end
      end
      foreach (written[i]) qry(written[i], 0);
      settle();

      // random macros of one bank, distinct addresses
      clr(0);
      written.delete();
      for (int i = 0; i < 250; i++) begin
        written.push_back(cell_at(bank, $urandom_range(2), i, $urandom_range(255)));
        acc(written[i], 0);
      end
      for (int i = 0; i < 250; i += 2) qry(written[i], 0);
      settle();
    end

    // streams over two macros of one bank
    clr(0);
    for (int i = 0; i < 120; i++) acc(cell_at(0, i & 1, i / 2, tags[i]), 0);
    for (int i = 0; i < 120; i++) acc(cell_at(0, (i >> 2) & 1, i, tags[i]), 0);
    for (int i = 0; i < 120; i++) qry(cell_at(0, i & 1, i / 2, tags[i]), 0);
    for (int i = 0; i < 120; i++) qry(cell_at(0, (i >> 2) & 1, i, tags[i]), 0);
    settle();
  endtask

  task automatic test_visible();
    cell_t letter [6];
    int word;
    start();
    for (int round = 0; round < 3; round++) begin
      letter[0] = random_cell();
      letter[1] = cell_entry((cell_index(letter[0]) & 12'h700) | ((cell_index(letter[0]) + 1 + $urandom_range(253)) & 255),
                             $urandom_range(255));
      letter[2] = cell_entry(cell_index(letter[0]) ^ ($urandom_range(3, 1) << 8), $urandom_range(255));
      letter[3] = cell_entry(cell_index(letter[0]) ^ 1024, $urandom_range(255));
      letter[4] = other_tag(letter[0]);
      letter[5] = other_tag(letter[1]);
      clr(0);

      // every word of three letters, back to back
      for (word = 0; word < 216; word++) begin
        acc(letter[word % 6], 0);
        acc(letter[(word / 6) % 6], 0);
        acc(letter[word / 36], 0);
        if (word % 12 == 11) foreach (letter[i]) qry(letter[i], 0);
      end
      settle();

      // one cell twenty times
      repeat (20) acc(letter[0], 0);
      qry(letter[0], 0);
      qry(letter[4], 0);
      settle();
    end

    // few entries in two macros of one bank, back to back, so that forwarding and blocked writes meet
    for (int bank = 0; bank < 2; bank++) begin
      clr(0);
      foreach (letter[i]) letter[i] = cell_at(bank, i % 2, $urandom_range(255), $urandom_range(255));
      for (int i = 0; i < 1500; i++) begin
        acc(letter[$urandom_range(5)], 0);
        if (i % 250 == 249) foreach (letter[j]) qry(letter[j], 0);
      end
      settle();
    end
  endtask

  function automatic int edge_coordinate(input int parity, input bit any_parity);
    int choice;
    int column;
    choice = $urandom_range(9);
    if (any_parity) begin
      if (choice < 2) return $urandom_range(3);
      if (choice < 4) return 1020 + $urandom_range(3);
      if (choice < 5) return 8 + $urandom_range(7);
      if (choice < 6) return 1008 + $urandom_range(7);
      return $urandom_range(1023);
    end
    if (choice < 4) return parity == 0 ? $urandom_range(3) : 1016 + $urandom_range(7);
    if (choice < 6) return parity == 0 ? 1008 + $urandom_range(7) : 8 + $urandom_range(7);
    column = $urandom_range(63) * 2 + parity;
    return column * 8 + $urandom_range(7);
  endfunction

  function automatic int query_coordinate();
    case ($urandom_range(5))
      0: return $urandom_range(3);
      1: return 1020 + $urandom_range(3);
      2: return 4 + $urandom_range(7);
      3: return 1012 + $urandom_range(7);
      default: return $urandom_range(1023);
    endcase
  endfunction

  task automatic test_edges();
    cell_t target;
    cell_t top;
    int x;
    int y;
    int z;
    wait_reset_done();
    for (int parity = 0; parity < 4; parity++) begin
      parity_x = parity & 1;
      parity_y = parity >> 1;
      clr(0);
      settle();

      // points on the grid edges
      for (int i = 0; i < 160; i++) begin
        x = edge_coordinate(parity_x, 0);
        y = edge_coordinate(parity_y, 0);
        z = edge_coordinate(0, 1);
        push(OP_ACC, point_data(x, y, z), 0);
      end
      settle();

      // boundary points near the edges, as the distributor sends them
      for (int i = 0; i < 200; i++) push(OP_QRY, query_point(query_coordinate(), query_coordinate(), query_coordinate()), 0);
      settle();

      // the missing cell 128 is read as cell 0
      target.x = parity_x == 0 ? 0 : 127;
      target.y = parity_y == 0 ? 0 : 127;
      target.z = 0;
      top = target;
      top.z = 127;
      acc(target, 0);
      acc(top, 0);
      for (int wz = 0; wz < 8; wz++) push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), 1020 + wz % 4,
                                                            target.x, target.y, 127, wz), 0);
      push(OP_QRY, query_point(target.x * 8 + $urandom_range(7), target.y * 8 + $urandom_range(7), 1023), 0);
      push(OP_QRY, query_point(target.x * 8 + $urandom_range(7), target.y * 8 + $urandom_range(7), 0), 0);
      settle();

      // invalid and other-tag cells give the point itself
      target = random_cell();
      acc(target, 0);
      for (int wz = 0; wz < 8; wz++) begin
        push(OP_QRY, query_data($urandom_range(1023), $urandom_range(1023), $urandom_range(1023), target.x, target.y, target.z, wz), 0);
        qry(other_tag(target), 0);
        qry_upper(other_tag(target), 0);
        qry(random_cell(), 0);
      end
      settle();
    end
  endtask

  task automatic test_latency();
    cell_t pool [$];
    start();
    build_pool(pool, 4, 4);
    foreach (pool[i]) repeat (3) acc(pool[i], 0);
    settle();

    // isolated queries to a drained slice
    repeat (12) begin
      qry(pool[$urandom_range(pool.size() - 1)], 0);
      settle();
    end

    // back-to-back and gapped query streams
    repeat (4) begin
      repeat (16) qry(pool[$urandom_range(pool.size() - 1)], 0);
      settle();
    end
    set_gaps(50, 3);
    repeat (4) begin
      repeat (16) qry(pool[$urandom_range(pool.size() - 1)]);
      settle();
    end
    set_gaps(0, 0);

    // queries after accumulation
    repeat (10) begin
      acc(pool[$urandom_range(pool.size() - 1)], 0);
      qry(pool[$urandom_range(pool.size() - 1)], 0);
      settle();
    end
    repeat (3) begin
      repeat (10) begin
        qry(pool[$urandom_range(pool.size() - 1)], 0);
        acc(pool[$urandom_range(pool.size() - 1)], 0);
      end
      settle();
    end

    // queries behind a CLR
    clr(0);
    repeat (6) qry(pool[$urandom_range(pool.size() - 1)], 0);
    settle();
    foreach (pool[i]) acc(pool[i], 0);
    clr(0);
    step(100);
    qry(pool[0], 0);
    qry(pool[1], 0);
    settle();
  endtask

  task automatic test_reset();
    cell_t pool [$];
    cell_t target;
    start();
    build_pool(pool, 4, 4);

    // mid-traffic, with drops counted and commands in flight
    acc(pool[0], 0);
    acc(other_tag(pool[0]), 0);
    set_gaps(0, 0);
    repeat (30) random_command(pool, 60, 40, 0, 0);
    step(20);
    apply_reset();
    push(OP_QRY, random_data(), 2, 0, FATE_LOST, 1);
    push(OP_ACC, random_data(), 1, 0, FATE_LOST, 1);
    first_access(OP_QRY, pool[0]);
    clr(0);
    repeat (40) random_command(pool, 60, 40, 0, 0);
    settle();

    // during a CLR
    clr(0);
    step(60);
    apply_reset();
    first_access(OP_CLR, pool[0]);
    repeat (20) random_command(pool, 60, 40, 0, 0);
    settle();

    // with responses due
    foreach (pool[i]) acc(pool[i], 0);
    settle();
    repeat (8) qry(pool[$urandom_range(pool.size() - 1)], 0);
    step(12);
    apply_reset();
    first_access(OP_QRY, pool[1]);
    step(30);
    clr(0);
    repeat (20) random_command(pool, 60, 40, 0, 0);
    settle();

    // with FULL, CONFLICT and OVERFLOW set
    target = pool[2];
    repeat (COUNT_MAX + 2) acc(target, 0);
    acc(other_tag(target), 0);
    settle();
    overflow_burst(target);
    step(30);
    apply_reset();
    first_access(OP_QRY, target);
    clr(0);
    settle();
    end_hold();
    repeat (40) random_command(pool, 60, 40, 0, 0);
    settle();

    // longer reset, then a CLR in its first cycle
    set_gaps(30, 2);
    repeat (30) random_command(pool, 60, 40, 0, 0);
    step(10);
    apply_reset(RESET_CYCLES + 5);
    first_access(OP_CLR, pool[0]);
    repeat (40) random_command(pool, 60, 40, 0, 0);
    settle();
    query_pool(pool);
    settle();
  endtask

  task automatic test_random();
    cell_t pool [$];
    int count;
    int resets;
    int regime;
    int spacing;
    if (!$value$plusargs("commands=%d", count)) count = 6000;
    if (!$value$plusargs("resets=%d", resets)) resets = 0;
    spacing = count / (resets + 1);
    parity_x = $urandom_range(1);
    parity_y = $urandom_range(1);
    start();
    build_pool(pool, 6, 10);
    for (int i = 0; i < count; i++) begin
      if (i % 400 == 0) begin
        regime = $urandom_range(3);
        case (regime)
          0: set_gaps(0, 0);
          1: set_gaps(30, 2);
          2: set_gaps(10, 40);
          default: set_gaps(60, 6);
        endcase
      end
      if (resets > 0 && i % spacing == spacing / 2) begin
        wait_plan(4);
        step($urandom_range(6));
        apply_reset(RESET_CYCLES + $urandom_range(4));
        resets--;
        first_access(OP_CLR, pool[0]);
      end
      random_command(pool, 560, 360, 30, 4);
      if (plan.size() > 32) wait_plan(8);
    end
    settle();
    query_pool(pool);
    settle();
  endtask

  function automatic int pick(input int weight [$]);
    int draw;
    draw = $urandom_range(weight.sum() - 1);
    foreach (weight[i]) begin
      if (draw < weight[i]) return i;
      draw -= weight[i];
    end
    return weight.size() - 1;
  endfunction

  function automatic int cell_number(input cell_t target);
    return (target.x << 14) | (target.y << 7) | target.z;
  endfunction

  function automatic cell_t z_neighbour(input cell_t target, input int step_z);
    target.z = (target.z + step_z) & 127;
    return target;
  endfunction

  // The busiest slice of the top's workload frame (u_slice_sw in the top testbench's workload
  // run) took one CLR, 9,278 ACCs on 322 cells and 3,968 QRYs. The tables below are that
  // slice's counts: points of one cell in a row, cycles between ACCs, QRY bursts and the
  // cells of each QRY that had been accumulated. Gaps and QRY kinds are dealt from their
  // exact counts, and each gap range keeps its measured mean.
  task automatic test_workload();
    localparam int POINTS = 9278;
    localparam int CELLS = 322;
    localparam int QUERIES = 3968;
    int run_count [$] = '{489, 276, 193, 181, 149, 165, 138, 529};
    int gap_count [11] = '{7755, 448, 147, 86, 85, 352, 82, 67, 124, 113, 18};
    int gap_low [11] = '{1, 2, 3, 4, 5, 9, 10, 17, 33, 65, 129};
    int gap_high [11] = '{1, 2, 3, 4, 6, 9, 15, 31, 50, 93, 191};
    int burst_count [4] = '{954, 2, 2, 3};
    int burst_size [4] = '{2, 3, 256, 514};
    int kind_count [4] = '{1752, 678, 612, 926};
    cell_t cells [$];
    cell_t lower [$];
    cell_t top [$];
    cell_t bottom [$];
    cell_t target;
    bit accumulated [int];
    int bursts [$];
    int gaps [$];
    int kinds [$];
    int first_command;
    int first_response;
    int first_ready_low;
    int clear_sent;
    int quota;
    int run;
    int size;
    int qz;
    int wz;
    int acc_first;
    int acc_last;
    int qry_first;
    int qry_last;
    int acc_sent;
    int qry_sent;
    int lower_hits;
    int upper_hits;

    start();
    clear_sent = cmd_cycle[commands - 1];

    // cells in short columns along z, as a surface crosses them
    while (cells.size() < CELLS) begin
      target = random_cell();
      for (int level = $urandom_range(3); level >= 0 && cells.size() < CELLS; level--) begin
        if (accumulated.exists(cell_number(target))) break;
        accumulated[cell_number(target)] = 1;
        cells.push_back(target);
        target = z_neighbour(target, 1);
      end
    end
    foreach (cells[i]) begin
      if (accumulated.exists(cell_number(z_neighbour(cells[i], 1)))) lower.push_back(cells[i]);
      else top.push_back(cells[i]);
      if (!accumulated.exists(cell_number(z_neighbour(cells[i], -1)))) bottom.push_back(cells[i]);
    end

    // accumulate pass, 405 cycles after the CLR
    // Rows run over groups of 8 to 28 cells, so that a cell comes back after about as many
    // others as in the frame.
    while (cycle < clear_sent + 404) step();
    first_command = commands;
    first_ready_low = ready_low_cycles;
    foreach (gap_count[i]) repeat (gap_count[i]) gaps.push_back(i);
    gaps.shuffle();
    gaps.push_front(0);
    for (int first = 0; first < CELLS; first += size) begin
      size = $urandom_range(28, 8);
      if (size > CELLS - first) size = CELLS - first;
      quota = POINTS * (first + size) / CELLS - POINTS * first / CELLS;
      while (quota > 0)
        for (int i = first; i < first + size && quota > 0; i++) begin
          run = pick(run_count) + 1;
          if (run > quota) run = quota;
          quota -= run;
          repeat (run) begin
            int range;
            range = gaps.pop_front();
            acc(cells[i], $urandom_range(gap_high[range], gap_low[range]) - 1);
            if (plan.size() > 32) wait_plan(8);
          end
        end
    end
    wait_plan();

    // query pass, 778 cycles after the last ACC, in bursts 31 cycles apart
    step(777);
    first_response = responses_checked;
    foreach (burst_count[i]) repeat (burst_count[i]) bursts.push_back(burst_size[i]);
    bursts.shuffle();
    foreach (kind_count[i]) repeat (kind_count[i]) kinds.push_back(i);
    kinds.shuffle();
    foreach (bursts[b])
      for (int i = 0; i < bursts[b]; i++) begin
        case (kinds.pop_front())
          0: begin
            target = lower[$urandom_range(lower.size() - 1)];
            qz = target.z;
          end
          1: begin
            target = top[$urandom_range(top.size() - 1)];
            qz = target.z;
          end
          2: begin
            target = bottom[$urandom_range(bottom.size() - 1)];
            qz = (target.z + 127) & 127;
          end
          default: begin
            do target = random_cell();
            while (accumulated.exists(cell_number(target)) || accumulated.exists(cell_number(z_neighbour(target, 1))));
            qz = target.z;
          end
        endcase
        wz = $urandom_range(7);
        push(OP_QRY, query_data(target.x * 8 + $urandom_range(7), target.y * 8 + $urandom_range(7), (qz * 8 + 4 + wz) & 1023,
                                target.x, target.y, qz, wz), i == 0 && b != 0 ? 30 : 0);
        if (plan.size() > 32) wait_plan(8);
      end
    settle();

    // what the slice took, against the frame's figures
    acc_sent = 0;
    qry_sent = 0;
    lower_hits = 0;
    upper_hits = 0;
    for (int index = first_command; index < commands; index++)
      if (cmd_opcode[index] == OP_ACC) begin
        if (acc_sent == 0) acc_first = cmd_cycle[index];
        acc_last = cmd_cycle[index];
        acc_sent++;
      end else if (cmd_opcode[index] == OP_QRY) begin
        if (qry_sent == 0) qry_first = cmd_cycle[index];
        qry_last = cmd_cycle[index];
        qry_sent++;
        lower_hits += cmd_response[index][42];
        upper_hits += cmd_response[index][43];
      end
    if (acc_sent != POINTS || qry_sent != QUERIES || responses_checked - first_response != QUERIES)
      fail($sformatf("bench: workload sent %0d ACC and %0d QRY with %0d responses checked", acc_sent, qry_sent,
                     responses_checked - first_response));
    $display("workload: %0d ACC on %0d cells (%0.2f%% repeated), %0.4f ACC a cycle over %0d cycles", acc_sent, cells.size(),
             100.0 * (acc_sent - cells.size()) / acc_sent, real'(acc_sent) / (acc_last - acc_first + 1), acc_last - acc_first + 1);
    $display("workload: %0d QRY, %0.4f QRY a cycle over %0d cycles, cell qz found in %0d responses, qz + 1 in %0d",
             qry_sent, real'(qry_sent) / (qry_last - qry_first + 1), qry_last - qry_first + 1, lower_hits, upper_hits);
    $display("workload: %0d cells with the cell above accumulated, cmd_ready low in %0d cycles from the first ACC to the end",
             lower.size(), ready_low_cycles - first_ready_low);
  endtask

  // bench self-check of the cell helpers against the model
  task automatic check_helpers();
    cell_t target;
    int index;
    int tag;
    for (int i = 0; i < 64; i++) begin
      index = $urandom_range(2047);
      tag = $urandom_range(255);
      target = cell_entry(index, tag);
      if (cell_index(target) != index || cell_tag(target) != tag || (target.x & 1) != parity_x || (target.y & 1) != parity_y)
        fail("bench: cell helper disagrees with the model");
    end
  endtask

  initial begin
    int seed;
    model = new();
    foreach (timing[i]) timing[i] = new(i, LATENCY, QUERY_SPACING);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    parity_x = $urandom_range(1);
    parity_y = $urandom_range(1);
    check_helpers();

    // tests named with commas between them run one after another
    begin
      string names [$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[n]) begin
        set_gaps(0, 0);
        case (names[n])
          "protocol": test_protocol();
          "accumulate": test_accumulate();
          "collide": test_collide();
          "stale": test_stale();
          "macro": test_macro();
          "visible": test_visible();
          "edges": test_edges();
          "latency": test_latency();
          "reset": test_reset();
          "random": test_random();
          "workload": test_workload();
          default: fail($sformatf("unknown test %s", names[n]));
        endcase
      end
    end
    settle();
    if (pending_rsp.size() != 0 || plan.size() != 0) fail("bench: run ended with work left");
    if (responses_checked == 0) fail("bench: no response checked");
    $display("test %s parity %0d%0d dividers %0d: %0d commands, %0d lost, %0d responses (%0d exact latency), %0d CLR",
             test_name, parity_y, parity_x, DIVIDERS, commands, lost_commands, responses_checked, latency_exact,
             clears_checked);
    $display("status cycles %0d, OVERFLOW cycles %0d, cmd_ready exact %0d, behind CLR %0d, drained %0d, undecided %0d",
             status_cycles, overflow_cycles, ready_exact, ready_clear, ready_idle, ready_skipped);
    foreach (timing[i])
      $display("pipeline timing with %0d cycle(s) after a clear: %s", i, timing[i].alive ? "matched" : timing[i].verdict);
    $display("pipeline timing checked in %0d cycles", timing_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failure(s)", failures);
    $finish;
  end

endmodule
