diff --git b/tb/gsu_slice_status_tb.sv b/tb/gsu_slice_status_tb.sv
new file mode 100644
index 0000000..62e58e2
--- /dev/null
+++ b/tb/gsu_slice_status_tb.sv
@@ -0,0 +1,145 @@
+`timescale 1ns/1ps
+
+module gsu_slice_status_tb;
+
+  localparam longint DROP_MAX = 64'hFFFF_FFFF;
+  localparam logic [31:0] DROP_START = 32'hFFFF_FFF0;
+  localparam int CYCLES = 40000;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic clear_start = 1'b0;
+  logic clear_write = 1'b0;
+  logic drop_conflict = 1'b0;
+  logic drop_full = 1'b0;
+  logic replace = 1'b0;
+  logic [1:0] replace_count = 2'd0;
+  logic overflow = 1'b0;
+  logic [31:0] sts_drop;
+  logic [7:0] sts_flags;
+
+  gsu_slice_status #(
+    .DROP_RESET (DROP_START)
+  ) dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .clear_start   (clear_start),
+    .clear_write   (clear_write),
+    .drop_conflict (drop_conflict),
+    .drop_full     (drop_full),
+    .replace       (replace),
+    .replace_count (replace_count),
+    .overflow      (overflow),
+    .sts_drop      (sts_drop),
+    .sts_flags     (sts_flags)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // expected state, one clock edge at a time
+  longint drop = DROP_START;
+  int evicted = 0;
+  bit conflict = 0;
+  bit full = 0;
+  bit overflow_flag = 0;
+  bit clearing = 0;
+  bit replace_flag = 0;
+
+  int failures = 0;
+  int cycle = 0;
+  int saturating = 0;
+  int held_at_top = 0;
+  int replacements = 0;
+  int resets = 0;
+  int clears = 0;
+
+  task automatic fail(input string message);
+    failures++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    if (failures >= 5) begin
+      $display("BENCH FAIL stopped after %0d failures", failures);
+      $finish;
+    end
+  endtask
+
+  task automatic expect_outputs();
+    logic [7:0] flags;
+    flags = {3'b000, replace_flag, clearing, overflow_flag, full, conflict};
+    if (sts_drop !== 32'(drop))
+      fail($sformatf("sts_drop %08h, expected %08h", sts_drop, 32'(drop)));
+    if (sts_flags !== flags)
+      fail($sformatf("sts_flags %02h, expected %02h", sts_flags, flags));
+  endtask
+
+  // the inputs of the edge that just passed decide the next state
+  task automatic advance();
+    longint added;
+    if (!rst_n) begin
+      drop = DROP_START;
+      evicted = 0;
+      conflict = 0;
+      full = 0;
+      overflow_flag = 0;
+      clearing = 0;
+      replace_flag = 0;
+      return;
+    end
+    added = evicted + int'(drop_conflict || drop_full);
+    if (clear_start) begin
+      drop = 0;
+    end else if (added != 0) begin
+      if (drop + added > DROP_MAX) saturating++;
+      if (drop == DROP_MAX) held_at_top++;
+      drop = drop + added > DROP_MAX ? DROP_MAX : drop + added;
+    end
+    replace_flag = !clear_start && (replace_flag || evicted != 0);
+    conflict = !clear_start && (conflict || drop_conflict);
+    full = !clear_start && (full || drop_full);
+    overflow_flag = overflow || (overflow_flag && !clear_start);
+    clearing = clear_write;
+    evicted = replace ? int'(replace_count) : 0;
+  endtask
+
+  initial begin
+    int seed;
+    int reset_left;
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    reset_left = 4;
+    while (cycle < CYCLES) begin
+      @(negedge clk);
+
+      // stimulus; replace_count is random in every cycle and must count only with replace
+      if (reset_left > 0) begin
+        rst_n = 1'b0;
+        reset_left--;
+      end else begin
+        rst_n = 1'b1;
+        if ($urandom_range(999) < 4) reset_left = $urandom_range(3, 1);
+      end
+      clear_start = $urandom_range(999) < 3;
+      clear_write = $urandom_range(99) < 10;
+      drop_conflict = $urandom_range(99) < 15;
+      drop_full = $urandom_range(99) < 5;
+      replace = $urandom_range(99) < 30;
+      replace_count = replace ? 2'($urandom_range(3, 1)) : 2'($urandom);
+      overflow = $urandom_range(99) < 3;
+      if (!rst_n && reset_left == 0) resets++;
+      if (rst_n && clear_start) clears++;
+      if (rst_n && replace) replacements++;
+
+      @(posedge clk);
+      #0.1;
+      advance();
+      expect_outputs();
+      cycle++;
+    end
+
+    $display("status: %0d cycles, %0d resets, %0d CLRs, %0d replacements, %0d saturating additions, %0d with the counter at its top",
+             cycle, resets, clears, replacements, saturating, held_at_top);
+    if (saturating < 20 || held_at_top < 20) fail("bench: too few additions at the top of the counter");
+    if (failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d failure(s)", failures);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/gsu_slice_tb.sv b/tb/gsu_slice_tb.sv
index 873e008..f59ee6a 100644
--- a/tb/gsu_slice_tb.sv
+++ b/tb/gsu_slice_tb.sv
@@ -100,12 +100,19 @@ module gsu_slice_tb;
   logic [RSP_WIDTH-1:0] cmd_response [MAX_COMMANDS];
   bit cmd_response_known [MAX_COMMANDS];
   logic [CMD_WIDTH-1:0] cmd_payload [MAX_COMMANDS];
+  int cmd_evicted [MAX_COMMANDS];
+
+  // accepted ACCs in FIFO order for each timing reading, and the replacements by entry source
+  int acc_queue [3][$];
+  int replace_source [3][4];
+  string case_name = "all";
 
   // status after each accepted command, with reset entries between
   int statuses = 0;
   longint status_drop [MAX_COMMANDS + 256];
   bit status_conflict [MAX_COMMANDS + 256];
   bit status_full [MAX_COMMANDS + 256];
+  bit status_replace [MAX_COMMANDS + 256];
   int status_min [MAX_COMMANDS + 256];
   int status_pos = 0;
   int status_floor = 0;
@@ -180,16 +187,19 @@ module gsu_slice_tb;
     return last_clear_high <= at - DRAIN_CYCLES;
   endfunction
 
-  function automatic void append_status(input longint drop, input bit conflict, input bit full, input int visible);
+  function automatic void append_status(input longint drop, input bit conflict, input bit full, input bit replace,
+                                        input int visible);
     status_drop[statuses] = drop;
     status_conflict[statuses] = conflict;
     status_full[statuses] = full;
+    status_replace[statuses] = replace;
     status_min[statuses] = visible;
     statuses++;
   endfunction
 
   function automatic string status_text(input int index);
-    return $sformatf("drop %0d conflict %0d full %0d", status_drop[index], status_conflict[index], status_full[index]);
+    return $sformatf("drop %0d conflict %0d full %0d replace %0d", status_drop[index], status_conflict[index],
+                     status_full[index], status_replace[index]);
   endfunction
 
   // driver
@@ -216,6 +226,8 @@ module gsu_slice_tb;
       OP_ACC: begin
         if (!model.known) fail("bench: ACC sent while the cell table is undefined");
         model.accumulate(data);
+        cmd_evicted[index] = model.evicted;
+        foreach (acc_queue[i]) acc_queue[i].push_back(index);
       end
       OP_QRY: begin
         cmd_response[index] = model.query(data);
@@ -232,7 +244,7 @@ module gsu_slice_tb;
       end
       default: ;
     endcase
-    append_status(model.drop, model.conflict, model.full, cycle + 2);
+    append_status(model.drop, model.conflict, model.full, model.replaced, cycle + 2);
     cmd_status[index] = statuses - 1;
     commands++;
   endtask
@@ -293,10 +305,11 @@ module gsu_slice_tb;
     last_clear_command = -1;
     epoch_base = commands;
     forced_since_reset = 0;
+    foreach (acc_queue[i]) acc_queue[i].delete();
     ready_eval = NEVER;
     floor_pending = -1;
     floor_pending_from = NEVER;
-    append_status(0, 0, 0, at + 1);
+    append_status(0, 0, 0, 0, at + 1);
     status_pos = statuses - 1;
     status_floor = statuses - 1;
   endtask
@@ -427,11 +440,12 @@ module gsu_slice_tb;
     while (limit > first && status_min[limit] > at) limit--;
     index = first;
     while (index <= limit && !(status_drop[index] == longint'(sts_drop) && status_conflict[index] == sts_flags[0]
-                               && status_full[index] == sts_flags[1]))
+                               && status_full[index] == sts_flags[1] && status_replace[index] == sts_flags[4]))
       index++;
     if (index > limit) begin
-      fail($sformatf("status drop %0d conflict %0d full %0d, expected %s%s", sts_drop, sts_flags[0], sts_flags[1],
-                     status_text(first), limit > first ? $sformatf(" up to %s", status_text(limit)) : ""));
+      fail($sformatf("status drop %0d conflict %0d full %0d replace %0d, expected %s%s", sts_drop, sts_flags[0],
+                     sts_flags[1], sts_flags[4], status_text(first),
+                     limit > first ? $sformatf(" up to %s", status_text(limit)) : ""));
       return;
     end
     status_pos = index;
@@ -519,6 +533,10 @@ module gsu_slice_tb;
     foreach (timing[i]) begin
       if (!timing[i].alive) continue;
       accepted = timing[i].step(at, arrival_valid, int'(arrival_op), arrival_key);
+      if (timing[i].issued_source >= 0 && acc_queue[i].size() != 0) begin
+        if (cmd_evicted[acc_queue[i][0]] != 0) replace_source[i][timing[i].issued_source]++;
+        acc_queue[i].delete(0);
+      end
       if (arrival_valid && arrival_fate == FATE_ACCEPTED && !accepted)
         timing[i].kill($sformatf("command of cycle %0d lost", at));
       if (arrival_valid && arrival_fate == FATE_LOST && accepted)
@@ -531,7 +549,7 @@ module gsu_slice_tb;
     if (started && reset_previous) begin
       check_reset_values();
     end else if (started) begin
-      if (sts_flags[7:4] !== 4'd0) fail($sformatf("spare status bits %01h", sts_flags[7:4]));
+      if (sts_flags[7:5] !== 3'd0) fail($sformatf("spare status bits %01h", sts_flags[7:5]));
       check_clearing(cycle);
       check_overflow(cycle);
       check_responses(cycle);
@@ -1707,6 +1725,275 @@ module gsu_slice_tb;
              lower.size(), ready_low_cycles - first_ready_low);
   endtask
 
+  // status of a settled slice against values worked out for the case, and the model against the same
+  task automatic expect_status(input string label, input longint drop, input bit conflict, input bit replace);
+    if (model.drop != drop || model.conflict != conflict || model.replaced != replace)
+      fail($sformatf("bench: model status for %s is drop %0d conflict %0d replace %0d", label, model.drop, model.conflict,
+                     model.replaced));
+    if (longint'(sts_drop) != drop || sts_flags[0] !== conflict || sts_flags[4] !== replace)
+      fail($sformatf("%s: drop %0d conflict %0d replace %0d, expected drop %0d conflict %0d replace %0d", label, sts_drop,
+                     sts_flags[0], sts_flags[4], drop, conflict, replace));
+  endtask
+
+  function automatic bit run_case(input string name);
+    return case_name == "all" || case_name == name;
+  endfunction
+
+  function automatic int alive_timing();
+    foreach (timing[i]) if (timing[i].alive) return i;
+    return -1;
+  endfunction
+
+  // cells on entries not used since the last CLR of the case, so that each expectation stands alone
+  int used_entries [$];
+
+  function automatic cell_t fresh_cell();
+    cell_t target;
+    do target = random_cell();
+    while (cell_index(target) inside {used_entries});
+    used_entries.push_back(cell_index(target));
+    return target;
+  endfunction
+
+  task automatic clear_cells(input int gap);
+    clr(gap);
+    used_entries.delete();
+  endtask
+
+  task automatic test_replace();
+    cell_t a;
+    cell_t b;
+    cell_t c;
+    cell_t fill [3];
+    longint drop;
+    int count;
+    int index;
+    int reading;
+    int source_before [3][4];
+    string source_name [4] = '{"the macro", "cycle 1", "the update register", "the write buffer"};
+
+    // after another test of the run the slice is out of reset already
+    if (!started || reset_previous || reset_left > 0) wait_reset_done();
+    set_gaps(0, 0);
+    clear_cells(0);
+    settle();
+    source_before = replace_source;
+
+    // replacement at counts 1, 2 and 3, alone and after a conflict drop
+    if (run_case("counts")) begin
+      for (int setting = 0; setting < 2; setting++) begin
+        clear_cells(0);
+        drop = 0;
+        if (setting == 1) begin
+          c = fresh_cell();
+          repeat (4) acc(c, 0);
+          acc(other_tag(c), 0);
+          drop = 1;
+        end
+        for (count = 1; count <= 3; count++) begin
+          a = fresh_cell();
+          b = other_tag(a);
+          repeat (count) acc(a, 0);
+          settle();
+          acc(b, 0);
+          qry(a, 0);
+          qry(b, 0);
+          qry_upper(b, 0);
+          settle();
+          drop += count;
+          expect_status($sformatf("replacement at count %0d", count), drop, setting, 1);
+        end
+      end
+    end
+
+    // no replacement at 4 or more, read from the macro and forwarded
+    if (run_case("four")) begin
+      clear_cells(0);
+      drop = 0;
+      for (int round = 0; round < 3; round++) begin
+        a = fresh_cell();
+        b = other_tag(a);
+        count = round == 2 ? $urandom_range(COUNT_MAX - 1, 5) : 4;
+        repeat (count) acc(a, 0);
+        if (round != 1) settle();
+        acc(b, 0);
+        qry(a, 0);
+        qry(b, 0);
+        settle();
+        drop++;
+        expect_status($sformatf("other tag at count %0d", count), drop, 1, 0);
+      end
+    end
+
+    // forwarded entries: the point in cycle 1, the update register and the write buffer
+    if (run_case("forward")) begin
+      clear_cells(0);
+      drop = 0;
+      for (int distance = 1; distance <= 4; distance++) begin
+        for (int filler = 0; filler < 3; filler++) begin
+          index = $urandom_range(2047);
+          a = cell_entry(index, $urandom_range(255));
+          b = other_tag(a);
+          foreach (fill[i]) begin
+            case (filler)
+              0: fill[i] = cell_entry((index & 12'h700) | ((index + 1 + i) & 255), $urandom_range(255));
+              1: fill[i] = cell_entry(index ^ (((i + 1) & 3) << 8), $urandom_range(255));
+              default: fill[i] = cell_entry(index ^ 1024 ^ $urandom_range(1023), $urandom_range(255));
+            endcase
+          end
+          count = 1 + (distance + filler) % 3;
+          repeat (count) acc(a, 0);
+          for (int i = 0; i < distance - 1; i++) acc(fill[i], 0);
+          acc(b, 0);
+          for (int i = 0; i < distance - 1; i++) acc(fill[i], 0);
+          qry(a, 0);
+          qry(b, 0);
+          foreach (fill[i]) qry(fill[i], 0);
+          settle();
+          drop += count;
+          expect_status($sformatf("forwarded replacement at distance %0d", distance), drop, 0, 1);
+          clear_cells(0);
+          drop = 0;
+        end
+      end
+    end
+
+    // alternating tags on one entry replace on every point but the first
+    if (run_case("alternate")) begin
+      clear_cells(0);
+      drop = 0;
+      for (int gap = 0; gap < 3; gap++) begin
+        a = fresh_cell();
+        b = other_tag(a);
+        for (int i = 0; i < 30; i++) acc(i % 2 == 0 ? a : b, gap);
+        qry(a, 0);
+        qry(b, 0);
+        settle();
+        drop += 29;
+        expect_status($sformatf("alternating tags %0d cycles apart", gap + 1), drop, 0, 1);
+      end
+    end
+
+    // a replacement followed at once by a QRY that waits for the drain, then idle cycles
+    if (run_case("drain")) begin
+      clear_cells(0);
+      drop = 0;
+      for (int round = 0; round < 6; round++) begin
+        a = fresh_cell();
+        b = other_tag(a);
+        count = 1 + round % 3;
+        repeat (count) acc(a, 0);
+        if (round < 3) settle();
+        acc(b, 0);
+        qry(b, 0);
+        qry(a, 0);
+        settle();
+        step(40);
+        drop += count;
+        expect_status($sformatf("QRY directly after a replacement, round %0d", round), drop, 0, 1);
+      end
+      c = fresh_cell();
+      acc(c, 0);
+      acc(c, 0);
+      step(100);
+      settle();
+      expect_status("allocations after the replacements", drop, 0, 1);
+    end
+
+    // REPLACE is cleared by CLR, and a replacement directly ahead of a CLR is discarded with it
+    if (run_case("clear")) begin
+      clear_cells(0);
+      a = fresh_cell();
+      b = other_tag(a);
+      repeat (2) acc(a, 0);
+      settle();
+      acc(b, 0);
+      settle();
+      expect_status("replacement before a CLR", 2, 0, 1);
+      clear_cells(0);
+      settle();
+      expect_status("CLR after a replacement", 0, 0, 0);
+      for (int gap = 0; gap < 4; gap++) begin
+        a = fresh_cell();
+        b = other_tag(a);
+        repeat (3) acc(a, 0);
+        settle();
+        acc(b, 0);
+        clear_cells(gap);
+        settle();
+        expect_status($sformatf("replacement %0d cycles ahead of a CLR", gap + 1), 0, 0, 0);
+      end
+      a = fresh_cell();
+      b = other_tag(a);
+      clear_cells(0);
+      acc(a, 0);
+      acc(b, 0);
+      qry(b, 0);
+      settle();
+      expect_status("replacement behind a running CLR", 1, 0, 1);
+    end
+
+    // REPLACE across a core reset in mid-pass
+    if (run_case("reset")) begin
+      clear_cells(0);
+      a = fresh_cell();
+      b = other_tag(a);
+      acc(a, 0);
+      acc(b, 0);
+      settle();
+      expect_status("replacement before a reset", 1, 0, 1);
+      for (int i = 0; i < 40; i++) acc(i % 2 == 0 ? a : b, 0);
+      step(12);
+      apply_reset();
+      first_access(OP_CLR, a);
+      settle();
+      expect_status("reset after replacements", 0, 0, 0);
+      repeat (3) acc(b, 0);
+      acc(a, 0);
+      qry(a, 0);
+      settle();
+      expect_status("replacement after a reset", 3, 0, 1);
+    end
+
+    // queries see the replacing tag's centroid, and the evicted cell gives the point itself
+    if (run_case("query")) begin
+      clear_cells(0);
+      drop = 0;
+      for (int round = 0; round < 6; round++) begin
+        a = fresh_cell();
+        b = other_tag(a);
+        count = 1 + round % 3;
+        for (int i = 0; i < count; i++) acc_at(a, 7, 7, 7, 0);
+        if (round % 2 == 0) settle();
+        acc_at(b, $urandom_range(6), $urandom_range(6), $urandom_range(6), 0);
+        qry(b, 0);
+        qry_upper(b, 0);
+        qry(a, 0);
+        qry_near(b, 0);
+        settle();
+        if (model.query(query_data(0, 0, 0, b.x, b.y, b.z, 0))[42] !== 1'b1
+            || model.query(query_data(0, 0, 0, a.x, a.y, a.z, 0))[42] !== 1'b0)
+          fail("bench: model keeps the evicted cell");
+
+        // the evicted tag comes back while the replacing one still holds fewer than four
+        repeat (2) acc(b, 0);
+        acc(a, 0);
+        qry(a, 0);
+        qry(b, 0);
+        settle();
+        drop += count + 3;
+        expect_status($sformatf("queries after replacements, round %0d", round), drop, 0, 1);
+      end
+    end
+
+    // every entry source must have served a replacement of this test in the full case list
+    reading = alive_timing();
+    if (case_name == "all" && reading >= 0)
+      foreach (source_name[i])
+        if (replace_source[reading][i] == source_before[reading][i])
+          fail($sformatf("bench: no replacement of an entry taken from %s", source_name[i]));
+  endtask
+
   // bench self-check of the cell helpers against the model
   task automatic check_helpers();
     cell_t target;
@@ -1733,6 +2020,7 @@ module gsu_slice_tb;
     void'($value$plusargs("trace_to=%d", trace_to));
     parity_x = $urandom_range(1);
     parity_y = $urandom_range(1);
+    void'($value$plusargs("case=%s", case_name));
     check_helpers();
 
     // tests named with commas between them run one after another
@@ -1759,6 +2047,7 @@ module gsu_slice_tb;
           "reset": test_reset();
           "random": test_random();
           "workload": test_workload();
+          "replace": test_replace();
           default: fail($sformatf("unknown test %s", names[n]));
         endcase
       end
@@ -1774,6 +2063,10 @@ module gsu_slice_tb;
     foreach (timing[i])
       $display("pipeline timing with %0d cycle(s) after a clear: %s", i, timing[i].alive ? "matched" : timing[i].verdict);
     $display("pipeline timing checked in %0d cycles", timing_cycles);
+    if (alive_timing() >= 0)
+      $display("replacements %0d: from the macro %0d, cycle 1 %0d, update register %0d, write buffer %0d",
+               model.replacements, replace_source[alive_timing()][0], replace_source[alive_timing()][1],
+               replace_source[alive_timing()][2], replace_source[alive_timing()][3]);
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failure(s)", failures);
