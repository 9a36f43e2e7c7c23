`timescale 1ns/1ps

module gsu_request_reset_tb;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FRAME = 12'h004;
  localparam logic [11:0] ADDR_NPATCH = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [31:0] CMD_ACCUMULATE = 2;
  localparam logic [1:0] STATE_LOAD = 0;
  localparam logic [1:0] STATE_ACCUMULATE = 1;
  localparam int STATUS_PENDING = 5;
  localparam int RESET_CYCLES = 8;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime TIME_STEP = 0.001;
  localparam realtime SAMPLE_LEAD = 0.1;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic test_mode;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pix_ready;
  logic occ_ready;
  logic patch_ready;
  logic pt_valid;
  logic [63:0] pt_data;
  logic [20:0] scan_out;

  gsu dut (
    .*,
    .scan_en(1'b0),
    .scan_in(21'd0),
    .pix_valid(1'b0),
    .pix_data(64'd0),
    .occ_valid(1'b0),
    .occ_data(32'd0),
    .patch_valid(1'b0),
    .patch_data(64'd0),
    .pt_ready(1'b0)
  );

  int seed;
  real clk_period;
  real pclk_phase;
  int failures;

  // clk rises at (n + 0.5) periods; pclk rises at its phase plus 5 ns plus whole periods
  initial begin
    string text;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    pclk_phase = 0.137 + ((seed * 7919 + 17) % 9700) / 1000.0;
    test_mode = $test$plusargs("test_mode=1");
    failures = 0;
    rst_n = 0;
    presetn = 0;
  end

  initial begin
    clk = 0;
    #(TIME_STEP);
    #(clk_period / 2.0 - TIME_STEP) clk = 1;
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(TIME_STEP);
    #(pclk_phase - TIME_STEP);
    forever
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  function automatic void fail(string text);
    $display("error: %s", text);
    failures++;
  endfunction

  function automatic bit same_time(realtime a, realtime b);
    return a - b < TIME_STEP / 2.0 && b - a < TIME_STEP / 2.0;
  endfunction

  // The bench drives pins between clock edges, so no edge races them. An APB access drives its
  // setup phase at a falling pclk edge, so it ends at the second rising edge after it, and reads
  // the slave's outputs just before that edge. Every access must end in its second cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output realtime end_time);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
    if (apb_pready !== 1'b1)
      fail($sformatf("access to %h: apb_pready is %b in the access phase", address, apb_pready));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("access to %h: apb_pslverr is %b", address, apb_pslverr));
    read_data = apb_prdata;
    @(posedge pclk);
    end_time = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output realtime end_time);
    logic [31:0] unused;
    apb_access(1, address, data, unused, end_time);
  endtask

  task automatic read_status(output logic [31:0] status);
    realtime unused;
    apb_access(0, ADDR_STATUS, 0, status, unused);
  endtask

  // rst_n falls half a cycle after the clk edge at edge_time, so the next edge is the first to see it low
  task automatic core_reset_at(realtime edge_time);
    if (edge_time < $realtime)
      fail($sformatf("bench: core reset due after %0.3f ns, already %0.3f ns", edge_time, $realtime));
    else
      #(edge_time + clk_period / 2.0 - $realtime);
    rst_n = 0;
    #(RESET_CYCLES * clk_period);
    rst_n = 1;
  endtask

  // The status snapshot is renewed within 12 pclk plus 9 clk cycles after rst_n rises.
  task automatic settle();
    #(12 * PCLK_PERIOD + 9 * clk_period + 2 * PCLK_PERIOD);
  endtask

  task automatic power_up();
    logic [31:0] status;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (5)
      @(negedge pclk);
    presetn = 1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    settle();
    read_status(status);
    if (status[STATUS_PENDING:0] !== '0)
      fail($sformatf("after power-up: STATUS %h, expected LOAD with no flag and no request", status));
  endtask

  // Core reset pin falling at each clk edge from c(-1) to c7, where c1 is the first clk edge
  // after the pclk edge that ends a CTRL write of ACCUMULATE. The reset acts in the core's
  // registers at the third clk edge after the pin falls (the first in test mode), and the core
  // takes the command at the fourth clk edge after the write, or the fifth when the first flop
  // of the request synchronizer resolves late. A reset acting at or before c4 meets a command
  // that the core cannot have taken, which must run once the core leaves reset. A reset acting
  // at c6 or later meets a command already taken, which must not run again. At c5 either
  // outcome is allowed.
  task automatic sweep();
    logic [31:0] status;
    realtime unused;
    realtime write_end;
    realtime ended;
    realtime first_edge;
    int reset_edge;
    bit ran;
    string outcome;
    apb_write(ADDR_FRAME, {4'd0, 12'd8, 4'd0, 12'd16}, unused);
    apb_write(ADDR_NPATCH, 1, unused);
    for (int pin_edge = -1; pin_edge <= 7; pin_edge++) begin
      @(posedge pclk);
      write_end = $realtime + 2 * PCLK_PERIOD;
      first_edge = ($floor(write_end / clk_period - 0.5) + 1.5) * clk_period;
      if (first_edge - write_end < TIME_STEP || first_edge - write_end > clk_period + TIME_STEP)
        fail($sformatf("bench: first clk edge after %0.3f ns placed at %0.3f ns", write_end, first_edge));
      fork
        apb_write(ADDR_CTRL, CMD_ACCUMULATE, ended);
        core_reset_at(first_edge + (pin_edge - 1) * clk_period);
      join
      if (!same_time(ended, write_end))
        fail($sformatf("bench: CTRL write ended at %0.3f ns, expected %0.3f ns", ended, write_end));
      reset_edge = pin_edge + (test_mode ? 1 : 3);
      settle();
      read_status(status);
      ran = status[1:0] == STATE_ACCUMULATE;
      outcome = ran ? "ran after the reset" : "taken before it";
      $display("core reset pin at c%0d, acting at c%0d: STATUS %h, command %s", pin_edge, reset_edge, status, outcome);
      if (status[STATUS_PENDING] !== 1'b0)
        fail($sformatf("core reset acting at c%0d: request still pending after the reset", reset_edge));
      if (!ran && status[2:0] !== {1'b0, STATE_LOAD})
        fail($sformatf("core reset acting at c%0d: STATUS %h, expected ACCUMULATE or LOAD without DONE", reset_edge, status));
      if (reset_edge <= 4 && !ran)
        fail($sformatf("core reset acting at c%0d, before the core can take the command: the command did not run after the reset", reset_edge));
      if (reset_edge >= 6 && ran)
        fail($sformatf("core reset acting at c%0d, after the core took the command: it ran again after the reset", reset_edge));

      // a pass left waiting for its record is ended by another reset
      if (ran) begin
        core_reset_at(($floor($realtime / clk_period - 0.5) + 2.5) * clk_period);
        settle();
        read_status(status);
        if (status[STATUS_PENDING:0] !== '0)
          fail($sformatf("core reset in an accumulate pass: STATUS %h, expected LOAD with no flag and no request", status));
      end
    end
  endtask

  initial begin
    #(100000.0);
    fail("watchdog: still running after 100 us");
    $display("TEST FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #(TIME_STEP);
    $display("request against core reset, seed %0d, clk %0.3f ns, pclk phase %0.3f ns, test mode %b", seed, clk_period,
             pclk_phase, test_mode);
    power_up();
    sweep();
    if (failures == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", failures);
    $finish;
  end
endmodule
