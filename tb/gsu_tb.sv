`timescale 1ns/1ps

module gsu_tb;

  import gsu_model::*;
  import gsu_tb_bench::*;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic occ_valid;
  logic occ_ready;
  logic [31:0] occ_data;
  logic patch_valid;
  logic patch_ready;
  logic [63:0] patch_data;
  logic pt_valid;
  logic pt_ready;
  logic [63:0] pt_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  gsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_data(occ_data),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  string test_name;
  int seed;
  bit scan_mode;
  real clk_period;
  real pclk_phase;
  longint cycle;
  bench b;

  function automatic void read_plusargs();
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stress";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scan_mode = $test$plusargs("test_mode=1");
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    pclk_phase = 0.137 + ((seed * 7919 + 17) % 9700) / 1000.0;
  endfunction

  initial begin
    read_plusargs();
    clk = 0;
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  // the clocks are asynchronous, so every seed starts pclk at another phase
  initial begin
    read_plusargs();
    pclk = 0;
    #(pclk_phase);
    forever
      #5.0 pclk = ~pclk;
  end

  initial begin
    cycle = 0;
    rst_n = 0;
    presetn = 0;
    test_mode = scan_mode;
    scan_en = 0;
    scan_in = '0;
    pix_valid = 0;
    pix_data = '0;
    occ_valid = 0;
    occ_data = '0;
    patch_valid = 0;
    patch_data = '0;
    pt_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    read_plusargs();
    b = new(test_name, seed, clk_period, pclk_phase);
    b.run();
  end

  // pins seen by the sequences, and pins they drive
  always @(posedge clk) begin
    cycle <= cycle + 1;
    b.cycle = cycle;
    b.patch_valid = patch_valid;
    if (cycle == b.watchdog_cycles) begin
      b.fail($sformatf("watchdog: test %s still running after %0d cycles", b.test_name, cycle));
      b.finish_run();
    end
    rst_n <= b.rst_n;
    presetn <= b.presetn;
    apb_psel <= b.apb_psel;
    apb_penable <= b.apb_penable;
    apb_pwrite <= b.apb_pwrite;
    apb_paddr <= b.apb_paddr;
    apb_pwdata <= b.apb_pwdata;
    -> b.clk_edge;
  end

  always @(posedge pclk) begin
    b.apb_pready = apb_pready;
    b.apb_prdata = apb_prdata;
    b.apb_pslverr = apb_pslverr;
    -> b.pclk_edge;
  end

  // records loaded as of the previous edge, so a pixel beat cannot lean on a record of its own cycle
  int records_before;
  bit pt_waiting;
  bit [63:0] pt_held;
  int pt_burst_left;
  bit reset_acted;
  initial begin
    reset_acted = 0;
    pt_burst_left = 0;
    records_before = 0;
    pt_waiting = 0;
    pt_held = '0;
  end

  // patch driver
  always @(posedge clk) begin
    if (patch_valid && patch_ready) begin
      if (b.patch_rule == PATCH_CLOSED)
        b.fail($sformatf("patch beat %h taken while patch_ready must be low", patch_data));
      if (b.patch_rule == PATCH_UNTIL_NPATCH && !b.model.have_low && b.model.records >= b.records_needed)
        b.fail($sformatf("patch beat %h taken after NPATCH = %0d records were loaded", patch_data, b.records_needed));
      b.model.patch_beat(patch_data);
    end
    records_before <= b.model.records;
    if (b.streams_abandon) begin
      patch_valid <= 0;
    end else if (!patch_valid || patch_ready) begin
      if (b.patch_queue.size() != 0 && !b.patch_hold && !b.patch_noise.chance(b.patch_gap)) begin
        patch_valid <= 1;
        patch_data <= b.patch_queue.pop_front();
      end else begin
        patch_valid <= 0;
        patch_data <= b.patch_noise.next();
      end
    end
  end

  // occupancy driver
  always @(posedge clk) begin
    if (occ_valid && occ_ready) begin
      if (b.occ_allowed == 0)
        b.fail($sformatf("occupancy beat %h taken outside a pass", occ_data));
      else if (b.gate_on_records && records_before < b.records_needed)
        b.fail($sformatf("occupancy beat taken with %0d of %0d records loaded", records_before, b.records_needed));
      else
        b.occ_allowed--;
    end
    if (b.streams_abandon) begin
      occ_valid <= 0;
    end else if (!occ_valid || occ_ready) begin
      if (b.occ_queue.size() != 0 && !b.occ_noise.chance(b.occ_gap)) begin
        occ_valid <= 1;
        occ_data <= b.occ_queue.pop_front();
      end else begin
        occ_valid <= 0;
        occ_data <= 32'(b.occ_noise.next());
      end
    end
  end

  // pixel driver
  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      if (b.pix_allowed == 0) begin
        b.fail($sformatf("pixel beat %h taken outside a pass", pix_data));
      end else if (b.gate_on_records && records_before < b.records_needed) begin
        b.fail($sformatf("pixel beat taken with %0d of %0d records loaded", records_before, b.records_needed));
      end else begin
        if (b.pix_beats_taken == 0)
          b.pix_first_cycle = cycle;
        b.pix_last_cycle = cycle;
        b.pix_beats_taken++;
        b.pix_allowed--;
        if (b.patch_rule != PATCH_ANY)
          b.patch_rule = PATCH_CLOSED;
        if (b.pix_allowed == 0 && (b.pass_kind == CMD_ACCUMULATE || (b.pass_kind == CMD_SMOOTH && b.pass_points == 0)))
          b.pass_complete();
      end
    end
    if (b.streams_abandon) begin
      pix_valid <= 0;
    end else if (!pix_valid || pix_ready) begin
      if (b.pix_queue.size() != 0 && !b.pix_noise.chance(b.pix_gap)) begin
        pix_valid <= 1;
        pix_data <= b.pix_queue.pop_front();
      end else begin
        pix_valid <= 0;
        pix_data <= b.pix_noise.next();
      end
    end
  end

  // Point monitor. Gate-level runs start from random or all-ones state, so the port is
  // neither read nor given pt_ready until a core reset has acted.
  //
  // pt_data is checked when a point is taken and while a point waits, and not while pt_valid is
  // low, since the interface gives it no value there. A port register (u_output.u_port_skid
  // .out_data) that also loads while in_ready is low and the spare is empty differs from the
  // design only in the core's synchronized reset and the cycle after it, because in_ready is
  // otherwise low only while the spare is full. It changes pt_data from the second cycle of that
  // reset to the second cycle after it, all with pt_valid low, so this bench cannot catch it.
  always @(posedge clk) begin
    bit [63:0] want;
    if (!reset_acted) begin
      pt_ready <= 0;
      pt_waiting = 0;
    end else if (pt_valid && pt_ready) begin
      if (b.expected_points.size() == 0) begin
        b.fail($sformatf("point %h not expected", pt_data));
      end else begin
        want = b.expected_points.pop_front();
        if (pt_data !== want)
          b.fail($sformatf("point %0d: got %h (x %0d y %0d z %0d), expected %h (x %0d y %0d z %0d)",
                         b.points_taken, pt_data, pt_data[9:0], pt_data[19:10], pt_data[29:20],
                         want, want[9:0], want[19:10], want[29:20]));
        if (b.points_taken == 0)
          b.point_first_cycle = cycle;
        b.point_last_cycle = cycle;
        b.points_taken++;
        if (want[40] && b.pass_kind == CMD_SMOOTH)
          b.pass_complete();
      end
    end
    if (reset_acted && b.stability_check && pt_waiting && (pt_valid !== 1'b1 || pt_data !== pt_held))
      b.fail("pt_valid or pt_data changed before the point was taken");
    pt_waiting = pt_valid && !pt_ready;
    pt_held = pt_data;
    if (pt_burst_left == 0 && b.pt_noise.below(1000) < b.pt_burst)
      pt_burst_left = b.pt_noise.range(20, 300);
    if (pt_burst_left > 0)
      pt_burst_left--;
    if (reset_acted)
      pt_ready <= !b.pt_block && pt_burst_left == 0 && !b.pt_noise.chance(b.pt_stall);
  end

  // Ready outputs in a core reset are low from the third cycle after rst_n falls to the
  // second after it rises. Test mode bypasses both synchronizer stages, which moves the
  // window two cycles earlier.
  int clk_edges_since_reset_change;
  int clk_edges_in_reset;
  int sync_stages;
  logic rst_n_sampled;
  initial begin
    sync_stages = $test$plusargs("test_mode=1") ? 0 : 2;
    clk_edges_since_reset_change = 0;
    clk_edges_in_reset = 0;
    rst_n_sampled = 0;
  end

  // Assertions are held off until a core reset has acted. From a random start the core reset
  // synchronizer can hold 1 for the first two clk edges, so the top's assertions would judge
  // random state.
  initial
    $assertoff;

  always @(posedge clk) begin
    bit window;
    if (rst_n !== rst_n_sampled)
      clk_edges_since_reset_change = 1;
    else
      clk_edges_since_reset_change++;
    rst_n_sampled = rst_n;
    if (!rst_n)
      clk_edges_in_reset = clk_edges_since_reset_change;
    if (!rst_n && clk_edges_since_reset_change >= 3 + sync_stages && !reset_acted) begin
      reset_acted = 1;
      $asserton;
    end
    window = (!rst_n && clk_edges_since_reset_change >= 2 + sync_stages) ||
             (rst_n && clk_edges_since_reset_change <= 1 + sync_stages && clk_edges_in_reset >= 2 + sync_stages);
    if (window && (pix_ready !== 1'b0 || occ_ready !== 1'b0 || patch_ready !== 1'b0 || pt_valid !== 1'b0))
      b.fail($sformatf("core reset: pix_ready %b occ_ready %b patch_ready %b pt_valid %b, %0d edges after rst_n changed to %b",
                     pix_ready, occ_ready, patch_ready, pt_valid, clk_edges_since_reset_change, rst_n));
  end

  // apb_pready in an APB reset
  int pclk_edges_since_reset_change;
  logic presetn_sampled;
  initial begin
    pclk_edges_since_reset_change = 0;
    presetn_sampled = 0;
  end

  always @(posedge pclk) begin
    if (presetn !== presetn_sampled)
      pclk_edges_since_reset_change = 1;
    else
      pclk_edges_since_reset_change++;
    presetn_sampled = presetn;
    if (!presetn && pclk_edges_since_reset_change >= 4 && apb_pready !== 1'b0)
      b.fail($sformatf("apb_pready high %0d pclk edges into the APB reset", pclk_edges_since_reset_change));
  end
endmodule
