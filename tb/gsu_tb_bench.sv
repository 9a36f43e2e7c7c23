package gsu_tb_bench;

  import gsu_model::*;
  import gsu_tb_frames::*;

  localparam int ADDR_CTRL = 12'h000;
  localparam int ADDR_FRAME = 12'h004;
  localparam int ADDR_THRESHOLD = 12'h008;
  localparam int ADDR_NPATCH = 12'h00c;
  localparam int ADDR_STATUS = 12'h010;
  localparam int ADDR_POINTS = 12'h014;
  localparam int ADDR_OUTSIDE = 12'h018;
  localparam int ADDR_DROP0 = 12'h020;
  localparam int ADDR_FLAGS = 12'h030;
  localparam int ADDR_CAPABILITY = 12'h03c;

  localparam int PATCH_ANY = 0;
  localparam int PATCH_OPEN = 1;
  localparam int PATCH_UNTIL_NPATCH = 2;
  localparam int PATCH_CLOSED = 3;

  // The sequences run in a class, because Verilator inlines every module task into its
  // caller and the sequences then form one coroutine too large to compile. The class
  // touches no signal: the testbench module copies the pins it reads into the members
  // below before each clock event, and drives the APB and reset pins from them.
  class bench;
    string test_name;
    int seed;
    real clk_period;
    real pclk_phase;
    longint watchdog_cycles;
    int failures;

    event clk_edge;
    event pclk_edge;
    longint cycle;
    bit patch_valid;
    bit apb_pready;
    bit [31:0] apb_prdata;
    bit apb_pslverr;
    bit rst_n;
    bit presetn;
    bit apb_psel;
    bit apb_penable;
    bit apb_pwrite;
    bit [11:0] apb_paddr;
    bit [31:0] apb_pwdata;

    top_model model;
    random_source rng;
    random_source patch_noise;
    random_source occ_noise;
    random_source pix_noise;
    random_source pt_noise;
    random_source bus_noise;
    frame_builder build;

    // stream state shared with the drivers and monitors
    bit [63:0] patch_queue[$];
    bit [31:0] occ_queue[$];
    bit [63:0] pix_queue[$];
    bit [63:0] expected_points[$];
    int patch_gap;
    int occ_gap;
    int pix_gap;
    int pt_stall;
    int pt_burst;
    bit pt_block;
    bit streams_abandon;
    bit patch_hold;
    int patch_rule;
    int occ_allowed;
    int pix_allowed;
    bit gate_on_records;
    int records_needed;
    int pass_kind;
    int pass_points;
    frame pass_frame;
    bit pass_finished;
    realtime pass_end_time;
    longint pix_beats_taken;
    longint pix_first_cycle;
    longint pix_last_cycle;
    longint points_taken;
    longint point_first_cycle;
    longint point_last_cycle;
    longint accumulate_points;
    longint accumulate_cycles;
    bit stability_check;
    bit apb_wait_allowed;
    realtime last_clear_time;
    longint last_read[int];

    function new(string test_name, int seed, real clk_period, real pclk_phase);
      this.test_name = test_name;
      this.seed = seed;
      this.clk_period = clk_period;
      this.pclk_phase = pclk_phase;
      watchdog_cycles = 200000;
      failures = 0;
      cycle = 0;
      patch_valid = 0;
      apb_pready = 0;
      apb_prdata = '0;
      apb_pslverr = 0;
      rst_n = 0;
      presetn = 0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = '0;
      apb_pwdata = '0;
      model = new();
      rng = new(64'(seed) * 1000003 + 11);
      patch_noise = new(64'(seed) * 31 + 1);
      occ_noise = new(64'(seed) * 37 + 2);
      pix_noise = new(64'(seed) * 41 + 3);
      pt_noise = new(64'(seed) * 43 + 4);
      bus_noise = new(64'(seed) * 47 + 5);
      build = new(rng);
      patch_gap = 0;
      occ_gap = 0;
      pix_gap = 0;
      pt_stall = 0;
      pt_burst = 0;
      pt_block = 0;
      streams_abandon = 0;
      patch_hold = 0;
      patch_rule = PATCH_OPEN;
      occ_allowed = 0;
      pix_allowed = 0;
      gate_on_records = 0;
      records_needed = 0;
      pass_kind = 0;
      pass_points = 0;
      pass_finished = 0;
      pass_end_time = 0;
      pix_beats_taken = 0;
      pix_first_cycle = 0;
      pix_last_cycle = 0;
      points_taken = 0;
      point_first_cycle = 0;
      point_last_cycle = 0;
      accumulate_points = 0;
      accumulate_cycles = 0;
      stability_check = 1;
      apb_wait_allowed = 0;
      last_clear_time = 0;
    endfunction

    function void fail(string text);
      failures++;
      $display("%0t ns error: %s", $time, text);
      if (failures == 20) begin
        $display("too many errors");
        finish_run();
      end
    endfunction

    function void finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (model != null && model.fault != "")
        fail($sformatf("reference model: %s", model.fault));
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", failures);
      $finish;
    endfunction

    // End of a pass as seen at the ports. An accumulate pass is applied to the model only
    // now, because its records may arrive after its command.
    function void pass_complete();
      if (pass_kind == CMD_ACCUMULATE) begin
        pass_points = model.accumulate(pass_frame);
        $display("accumulate pass: %0d x %0d frame, %0d points, drops %0d %0d %0d %0d, flags %h",
                 pass_frame.width, pass_frame.height, pass_points, model.drop[0], model.drop[1], model.drop[2],
                 model.drop[3], model.flags_word());
      end
      model.pass_end(pass_points);
      pass_finished = 1;
      pass_end_time = $realtime;
      if (pass_kind == CMD_SMOOTH)
        patch_rule = PATCH_OPEN;
      else
        patch_rule = PATCH_CLOSED;
      pass_kind = 0;
    endfunction

    // APB master: a transfer is set up 1 ns after the pclk edge and reaches the pins at
    // the next clk edge
    task apb_access(input bit write, input int address, input bit [31:0] data, output bit [31:0] read_data, output bit error);
      int waits;
      @(pclk_edge);
      #1.0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = 12'(address);
      apb_pwdata = write ? data : 32'(bus_noise.next());
      @(pclk_edge);
      #1.0;
      apb_penable = 1;
      waits = 0;
      forever begin
        @(pclk_edge);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits == 16)
          break;
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      if (waits == 16)
        fail($sformatf("APB access to %h never completed", address));
      else if (waits > 0 && !apb_wait_allowed)
        fail($sformatf("APB access to %h took %0d wait states", address, waits));
      apb_wait_allowed = 0;
      #1.0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = 12'(bus_noise.next());
      apb_pwdata = 32'(bus_noise.next());
    endtask

    task apb_write(int address, bit [31:0] data, bit expect_error = 0);
      bit [31:0] ignored;
      bit error;
      apb_access(1, address, data, ignored, error);
      if (error !== expect_error)
        fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
      if (!error) begin
        case (address)
          ADDR_FRAME:
            model.frame_register = data & 32'h0fff_0fff;
          ADDR_THRESHOLD:
            model.threshold_register = data & 32'h0000_ffff;
          ADDR_NPATCH:
            model.npatch_register = data & 32'h0000_01ff;
          default:
            ;
        endcase
      end
    endtask

    task apb_read(int address, output bit [31:0] data, input bit expect_error = 0);
      bit error;
      apb_access(0, address, 0, data, error);
      if (error !== expect_error)
        fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    task apb_expect(int address, bit [31:0] want, bit [31:0] mask = '1, string what = "");
      bit [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, data, want, mask));
    endtask

    function bit [31:0] frame_word(frame image);
      return {4'b0, 12'(image.height), 4'b0, 12'(image.width)};
    endfunction

    // waits
    task wait_cycles(int count);
      repeat (count)
        @(clk_edge);
    endtask

    task wait_ns(real time_ns);
      #(time_ns);
    endtask

    task wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task wait_patches_sent(int limit = 20000);
      int spent = 0;
      while ((patch_queue.size() != 0 || patch_valid) && spent < limit) begin
        @(clk_edge);
        spent++;
      end
      if (spent == limit)
        fail($sformatf("%0d patch beats not taken", patch_queue.size() + patch_valid));
    endtask

    // A snapshot is no older than 12 pclk plus 6 clk cycles. The bench adds 64 clk cycles
    // for the core to close a pass after its last beat.
    function real done_bound_ns();
      return 70.0 * clk_period + 120.0 + 40.0;
    endfunction

    task wait_done(int state);
      bit [31:0] status;
      forever begin
        apb_read(ADDR_STATUS, status);
        if (status[2] && status[1:0] == state)
          break;
        if ($realtime > pass_end_time + done_bound_ns()) begin
          fail($sformatf("STATUS %h: DONE with state %0d not seen %0.1f ns after the pass ended", status, state, $realtime - pass_end_time));
          break;
        end
      end
    endtask

    task wait_request_taken(int limit = 100);
      bit [31:0] status;
      for (int n = 0; n < limit; n++) begin
        apb_read(ADDR_STATUS, status);
        if (!status[5]) begin
          wait_ns(150.0);
          return;
        end
      end
      fail("STATUS request pending never cleared");
    endtask

    task check_registers(bit pending = 0);
      bit [31:0] flags_mask = 32'hffff_ffff;
      if ($realtime < last_clear_time + 1000.0)
        flags_mask = 32'hf7f7_f7f7;
      apb_expect(ADDR_STATUS, model.status_word(pending), '1, " (STATUS)");
      apb_expect(ADDR_POINTS, model.points, '1, " (POINTS)");
      apb_expect(ADDR_OUTSIDE, 32'(model.outside), '1, " (OUTSIDE)");
      if (model.counters_known) begin
        for (int s = 0; s < 4; s++)
          apb_expect(ADDR_DROP0 + 4 * s, 32'(model.drop[s]), '1, $sformatf(" (DROP%0d)", s));
        apb_expect(ADDR_FLAGS, model.flags_word(), flags_mask, " (FLAGS)");
      end
      apb_expect(ADDR_FRAME, model.frame_register, '1, " (FRAME)");
      apb_expect(ADDR_THRESHOLD, model.threshold_register, '1, " (THRESHOLD)");
      apb_expect(ADDR_NPATCH, model.npatch_register, '1, " (NPATCH)");
    endtask

    // stream helpers
    task load_patches(patch_record list[$], bit wait_taken = 1);
      foreach (list[i]) begin
        patch_queue.push_back(patch_low_beat(list[i]));
        patch_queue.push_back(patch_high_beat(list[i]));
      end
      if (wait_taken)
        wait_patches_sent();
    endtask

    function void offer_frame(frame image);
      for (int n = 0; n < image.occ_beats(); n++)
        occ_queue.push_back(image.occ_beat(n));
      for (int n = 0; n < image.pix_beats(); n++)
        pix_queue.push_back(image.pix_beat(n));
    endfunction

    function void abandon_streams();
      patch_queue.delete();
      occ_queue.delete();
      pix_queue.delete();
      streams_abandon = 1;
    endfunction

    // commands
    task command(int code, bit expect_accept = 1);
      int state_before = model.state;
      bit accepted;
      apb_write(ADDR_CTRL, code);
      accepted = model.command(code);
      if (accepted != expect_accept)
        fail($sformatf("bench: command %0d in state %0d, accepted %b", code, state_before, accepted));
      if (code == CMD_CLEAR && accepted) begin
        last_clear_time = $realtime;
        if (state_before == STATE_HOLD)
          patch_rule = PATCH_ANY;
      end
    endtask

    task clear();
      command(CMD_CLEAR);
      wait_request_taken();
      patch_rule = PATCH_OPEN;
    endtask

    // A pass's beats are offered before its command, so every pass also checks that the
    // block takes none in LOAD or HOLD.
    task start_pass(int code, frame image, bit offer = 1);
      int state_before = model.state;
      if (offer)
        offer_frame(image);
      pass_finished = 0;
      command(code);
      pass_kind = code;
      pass_frame = image;
      if (code == CMD_ACCUMULATE) begin
        gate_on_records = 1;
        records_needed = model.pass_npatch;
        patch_rule = PATCH_UNTIL_NPATCH;
      end else begin
        bit [63:0] words[$];
        int boundary = 0;
        int moved = 0;
        pass_points = model.smooth(image, words);
        foreach (words[i]) begin
          expected_points.push_back(words[i]);
          boundary += words[i][38];
          moved += words[i][39];
        end
        $display("smoothing pass: %0d x %0d frame, %0d points, %0d boundary, %0d moved, threshold %0d",
                 image.width, image.height, words.size(), boundary, moved, model.pass_threshold);
        gate_on_records = 0;
        patch_rule = (state_before == STATE_HOLD) ? PATCH_CLOSED : PATCH_ANY;
      end
      occ_allowed = image.occ_beats();
      pix_allowed = image.pix_beats();
      if (pix_allowed == 0)
        pass_complete();
    endtask

    task wait_pass_end(longint limit);
      longint start = cycle;
      while (!pass_finished && cycle < start + limit)
        @(clk_edge);
      if (!pass_finished)
        fail($sformatf("pass not finished after %0d cycles: %0d pixel beats, %0d occupancy beats and %0d points outstanding",
                       limit, pix_allowed, occ_allowed, expected_points.size()));
      if (occ_allowed != 0)
        fail($sformatf("pass ended with %0d occupancy beats not taken", occ_allowed));
    endtask

    task finish_pass(frame image, int state_after);
      wait_pass_end(longint'(image.pix_beats()) * 40 + 20000);
      wait_done(state_after);
      wait_ns(200.0);
      check_registers();
    endtask

    task accumulate(frame image, int npatch = -1);
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_NPATCH, npatch < 0 ? model.records : npatch);
      start_pass(CMD_ACCUMULATE, image);
      finish_pass(image, STATE_HOLD);
    endtask

    task smooth(frame image, int threshold);
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_THRESHOLD, threshold);
      start_pass(CMD_SMOOTH, image);
      finish_pass(image, STATE_LOAD);
    endtask

    // both frames are queued at once, so the second waits at the ports through the end of the first
    task streamed_passes(frame image, int threshold);
      offer_frame(image);
      offer_frame(image);
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_NPATCH, model.records);
      start_pass(CMD_ACCUMULATE, image, 0);
      finish_pass(image, STATE_HOLD);
      apb_write(ADDR_THRESHOLD, threshold);
      start_pass(CMD_SMOOTH, image, 0);
      finish_pass(image, STATE_LOAD);
    endtask

    task both_passes(frame image, int threshold);
      accumulate(image);
      smooth(image, threshold);
    endtask

    function int random_threshold();
      int choices[6] = '{0, 64, 256, 1024, 4096, 65535};
      if (rng.chance(30))
        return rng.below(3000);
      return choices[rng.below(6)];
    endfunction

    function void set_traffic(int patch_percent, int occ_percent, int pix_percent, int pt_percent, int burst_per_mille = 0);
      patch_gap = patch_percent;
      occ_gap = occ_percent;
      pix_gap = pix_percent;
      pt_stall = pt_percent;
      pt_burst = burst_per_mille;
    endfunction

    // resets
    task core_reset_pulse(int length, bit abandon = 1);
      realtime fall;
      @(clk_edge);
      #(clk_period * (0.15 + rng.below(700) / 1000.0));
      fall = $realtime;
      rst_n = 0;
      stability_check = 0;

      // the pin falls at the next edge, and beats may still move until three edges later
      repeat (4)
        @(clk_edge);
      #(clk_period * 0.1);
      if (abandon) begin
        abandon_streams();
        expected_points.delete();
        occ_allowed = 0;
        pix_allowed = 0;
        gate_on_records = 0;
        pass_kind = 0;
        pass_finished = 0;
      end
      model.core_reset();
      patch_rule = PATCH_OPEN;
      wait_until(fall + length * clk_period);
      rst_n = 1;
      @(clk_edge);
      streams_abandon = 0;
      stability_check = 1;
    endtask

    // An access during the reset must not complete. It is dropped before the reset ends,
    // because the bus state the block finds on leaving reset is not specified.
    task apb_reset_pulse(int length, bit probe = 1);
      realtime fall;
      @(pclk_edge);
      #(10.0 * (0.15 + rng.below(700) / 1000.0));
      fall = $realtime;
      presetn = 0;
      model.apb_reset();
      if (probe && length >= 4) begin
        @(pclk_edge);
        #1.0;
        apb_psel = 1;
        apb_pwrite = rng.chance(50);
        apb_paddr = 12'(ADDR_THRESHOLD);
        apb_pwdata = 32'(rng.next());
        @(pclk_edge);
        #1.0;
        apb_penable = 1;
        while ($realtime + 10.0 < fall + length * 10.0)
          @(pclk_edge);
        #1.0;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
      end
      wait_until(fall + length * 10.0);
      presetn = 1;
      apb_wait_allowed = 1;
      apb_expect(ADDR_THRESHOLD, THRESHOLD_RESET, '1, " (first access after the APB reset)");
    endtask

    // At power-up rst_n may rise only once presetn has been low at 4 rising edges of pclk, since
    // the request level keeps its power-up value until the APB reset has passed its synchronizer.
    task power_up();
      fork
        begin
          #(4 * 10.0 + pclk_phase + 3.3);
          presetn = 1;
        end
        begin
          #(4 * 10.0 + pclk_phase + 3.3 + 8 * clk_period + 0.4 * clk_period);
          rst_n = 1;
        end
      join
      wait_cycles(4);
      apb_wait_allowed = 1;
    endtask


    task check_reset_values();
      bit [31:0] data;
      apb_read(ADDR_CAPABILITY, data);
      if (data !== 32'd3 && data !== 32'd6)
        fail($sformatf("CAPABILITY reads %h, only 3 and 6 dividers are built", data));
      apb_expect(ADDR_CTRL, 0, '1, " (CTRL)");
      wait_ns(150.0);
      check_registers();
    endtask

    // counters read while a pass runs never fall and never pass their final value
    task sample_counter(int address);
      bit [31:0] data;
      apb_read(address, data);
      if (last_read.exists(address) && data < last_read[address])
        fail($sformatf("counter %h fell from %0d to %0d while counting", address, last_read[address], data));
      last_read[address] = data;
    endtask

    function void check_counter_bounds();
      foreach (last_read[address]) begin
        longint final_value = (address == ADDR_OUTSIDE) ? model.outside : model.drop[(address - ADDR_DROP0) / 4];
        if (last_read[address] > final_value)
          fail($sformatf("counter %h read %0d while counting, above its final %0d", address, last_read[address], final_value));
      end
    endfunction

    // runs
    // both passes of one frame with every port offered in every cycle and pt_ready high
    task rate_passes(frame image, patch_record patches[$], output real accumulate_rate, output real smoothing_rate);
      watchdog_cycles = 400000;
      set_traffic(0, 0, 0, 0);
      power_up();
      check_reset_values();
      load_patches(patches);
      clear();
      pix_beats_taken = 0;
      offer_frame(image);
      offer_frame(image);
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_NPATCH, model.records);
      start_pass(CMD_ACCUMULATE, image, 0);
      finish_pass(image, STATE_HOLD);
      accumulate_rate = 2.0 * (pix_beats_taken - 1) / real'(pix_last_cycle - pix_first_cycle);
      accumulate_points = pass_points;
      accumulate_cycles = pix_last_cycle - pix_first_cycle + 1;
      points_taken = 0;
      apb_write(ADDR_THRESHOLD, 256);
      start_pass(CMD_SMOOTH, image, 0);
      finish_pass(image, STATE_LOAD);
      smoothing_rate = real'(points_taken - 1) / real'(point_last_cycle - point_first_cycle);
    endtask

    task run_workload();
      patch_record patches[$];
      frame image = build.workload_frame(256, 128, 32, patches);
      real accumulate_rate;
      real smoothing_rate;
      bit [31:0] capability;
      rate_passes(image, patches, accumulate_rate, smoothing_rate);
      apb_read(ADDR_CAPABILITY, capability);
      $display("workload: %0d x %0d pixels, %0d blocks all occupied, %0d patches, %0d points a pass",
               image.width, image.height, image.block_columns() * image.block_rows(), patches.size(), points_taken);
      $display("FIGURE accumulate_rate %0.4f", accumulate_rate);
      $display("FIGURE smoothing_rate %0.4f", smoothing_rate);
      $display("FIGURE dividers %0d", capability[3:0]);
    endtask

    // workload frame thinned to +occupancy percent of its blocks
    task run_occupancy();
      patch_record patches[$];
      frame image;
      int percent;
      int blocks_taken = 0;
      int pixels_taken = 0;
      int beats[3] = '{0, 0, 0};
      int fastest;
      real accumulate_rate;
      real smoothing_rate;
      bit [31:0] capability;
      if (!$value$plusargs("occupancy=%d", percent))
        percent = 100;
      if (percent < 1 || percent > 100) begin
        fail($sformatf("occupancy %0d is not a percentage of 1 to 100", percent));
        return;
      end
      image = build.thinned_frame(256, 128, 32, percent, patches);
      image.upsample();
      for (int by = 0; by < image.block_rows(); by++)
        for (int bx = 0; bx < image.block_columns(); bx++)
          blocks_taken += image.block_taken(bx, by);
      for (int v = 0; v < image.height; v++)
        for (int u = 0; u < image.width; u += 2) begin
          int count = image.pixel_taken(u, v) + image.pixel_taken(u + 1, v);
          beats[count]++;
          pixels_taken += count;
        end
      rate_passes(image, patches, accumulate_rate, smoothing_rate);
      if (accumulate_points != pixels_taken || points_taken != pixels_taken)
        fail($sformatf("%0d occupied pixels, but %0d points accumulated and %0d returned",
                       pixels_taken, accumulate_points, points_taken));
      fastest = (pixels_taken > image.pix_beats()) ? pixels_taken : image.pix_beats();
      apb_read(ADDR_CAPABILITY, capability);
      $display("occupancy: %0d x %0d pixels, %0d of %0d blocks and %0d of %0d pixels occupied",
               image.width, image.height, blocks_taken, image.block_columns() * image.block_rows(),
               pixels_taken, image.width * image.height);
      $display("occupancy: %0d, %0d and %0d beats of 2, 1 and 0 points, accumulate beats taken over %0d cycles",
               beats[2], beats[1], beats[0], accumulate_cycles);
      $display("FIGURE occupancy_blocks %0.2f", 100.0 * blocks_taken / (image.block_columns() * image.block_rows()));
      $display("FIGURE occupancy_pixels %0.2f", 100.0 * pixels_taken / (image.width * image.height));
      $display("FIGURE accumulate_rate %0.4f", accumulate_rate);
      $display("FIGURE accumulate_point_rate %0.4f", real'(accumulate_points) / real'(accumulate_cycles));
      $display("FIGURE smoothing_rate %0.4f", smoothing_rate);
      $display("FIGURE rate_bound %0.4f", real'(pixels_taken) / real'(fastest));
      $display("FIGURE rate_unbuffered %0.4f", real'(pixels_taken) / real'(2 * beats[2] + beats[1] + beats[0]));
      $display("FIGURE dividers %0d", capability[3:0]);
    endtask

    task run_stress();
      patch_record patches[$];
      frame image;
      watchdog_cycles = 300000;
      power_up();
      check_reset_values();
      for (int round = 0; round < 3; round++) begin
        int width = 8 * rng.range(4, 12);
        int height = 4 * rng.range(3, 10);
        set_traffic(rng.range(0, 60), rng.range(0, 70), rng.range(0, 70), rng.range(10, 70), rng.range(0, 8));
        image = build.random_frame(width, height, rng.range(4, 14), rng.range(50, 95), round * 40, patches);
        if (round == 0) begin
          patch_record decoy[$];
          for (int i = 0; i < 3; i++) begin
            decoy.push_back(patches[i]);
            decoy[i].u1 = (decoy[i].u1 + 200) & 1023;
            decoy[i].far = !decoy[i].far;
          end
          load_patches(decoy);
        end
        load_patches(patches);
        clear();
        if (round == 1) begin
          streamed_passes(image, random_threshold());
        end else begin
          accumulate(image);
          set_traffic(rng.range(0, 60), rng.range(0, 70), rng.range(0, 70), rng.range(10, 70), rng.range(0, 8));
          smooth(image, random_threshold());
        end
      end
    endtask

    // starts a pass whose command the core took on its own, after a reset decided it
    task adopt_pass(frame image, int npatch, bit offer);
      void'(model.command(CMD_ACCUMULATE));
      if (offer)
        offer_frame(image);
      pass_finished = 0;
      pass_kind = CMD_ACCUMULATE;
      pass_frame = image;
      gate_on_records = 1;
      records_needed = npatch;
      patch_rule = PATCH_UNTIL_NPATCH;
      occ_allowed = image.occ_beats();
      pix_allowed = image.pix_beats();
    endtask

    task run_resets();
      patch_record patches[$];
      patch_record spare[$];
      frame image;
      frame probe;
      frame tiny;
      frame empty;
      bit [31:0] status;
      string outcome;
      watchdog_cycles = 300000;
      set_traffic(20, 20, 20, 30);

      // presetn at its minimum length from power up and rst_n at the first clk edge that the
      // power-up rule allows, with a beat and an access in the first cycle after each ends
      image = build.random_frame(32, 16, 6, 90, 0, patches);
      patch_hold = 1;
      load_patches(patches, 0);
      fork
        begin
          #(4 * 10.0 + pclk_phase + 1.1);
          presetn = 1;
          apb_wait_allowed = 1;
        end
        begin
          realtime fourth_edge;
          // The port copies rst_n at the next clk edge, so rst_n is set at the last clk edge
          // before the 4th pclk edge of the APB reset and reaches the port at the first after it.
          repeat (3)
            @(pclk_edge);
          fourth_edge = $realtime + 10.0;
          do
            @(clk_edge);
          while ($realtime + clk_period <= fourth_edge);
          rst_n = 1;
          @(clk_edge);
          patch_hold = 0;
        end
      join
      check_reset_values();
      wait_patches_sent();

      // core reset alone in an accumulate pass
      clear();
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_NPATCH, model.records);
      start_pass(CMD_ACCUMULATE, image);
      wait_cycles(rng.range(20, 300));
      core_reset_pulse(8);
      wait_ns(200.0);
      check_registers();

      // A command written while the core is in reset runs when it leaves. Its pixels are
      // offered through the reset and its records from the first cycle after it.
      probe = build.random_frame(16, 8, 3, 90, 100, spare);
      patch_hold = 1;
      load_patches(spare, 0);
      offer_frame(probe);
      fork
        core_reset_pulse(300, 0);
        begin
          while (rst_n !== 1'b0)
            @(clk_edge);
          apb_write(ADDR_FRAME, frame_word(probe));
          apb_write(ADDR_NPATCH, spare.size());
          apb_write(ADDR_CTRL, CMD_ACCUMULATE);
          apb_write(ADDR_CTRL, CMD_CLEAR, 1);
          apb_expect(ADDR_STATUS, 32'h20, 32'h20, " (request pending in core reset)");
          while (rst_n !== 1'b1)
            @(clk_edge);
          adopt_pass(probe, spare.size(), 0);
          @(clk_edge);
          patch_hold = 0;
        end
      join
      finish_pass(probe, STATE_HOLD);

      // the undefined table is cleared, then APB reset alone in a smoothing pass
      image = probe;
      clear();
      accumulate(image);
      apb_write(ADDR_THRESHOLD, 0);
      start_pass(CMD_SMOOTH, image);
      wait_cycles(rng.range(10, 100));
      apb_reset_pulse(4);
      wait_pass_end(20000);
      wait_done(STATE_LOAD);
      wait_ns(200.0);
      check_registers();

      // APB reset in each cycle of a request: the command either runs as written or is lost.
      // Resets that meet the CTRL write itself use an 8x4 frame, the reset value of FRAME,
      // so that the written and the reset configuration agree.
      probe = build.random_frame(16, 8, 2, 80, 140, spare);
      tiny = build.reframe(probe, 8, 4);
      load_patches(spare);
      clear();
      for (int offset = 0; offset < 3; offset++) begin
        bit [31:0] previous;
        bit [31:0] ignored;
        bit error;
        apb_read(ADDR_STATUS, previous);
        apb_write(ADDR_FRAME, FRAME_RESET);
        apb_write(ADDR_NPATCH, 0);
        fork
          begin
            apb_wait_allowed = 1;
            apb_access(1, ADDR_CTRL, CMD_ACCUMULATE, ignored, error);
          end
          begin
            repeat (offset)
              @(pclk_edge);
            apb_reset_pulse(4 + rng.below(3), 0);
          end
        join
        wait_ns(300.0);
        apb_read(ADDR_STATUS, status);
        if (status[5])
          fail("request still pending after the APB reset");
        outcome = (status[1:0] == STATE_ACCUMULATE) ? "ran" : "lost";
        $display("APB reset in cycle %0d of the CTRL write: command %s", offset, outcome);
        if (status[1:0] == STATE_ACCUMULATE) begin
          adopt_pass(tiny, 0, 1);
          patch_rule = PATCH_CLOSED;
          finish_pass(tiny, STATE_HOLD);
        end else if (status[2:0] !== previous[2:0]) begin
          fail($sformatf("APB reset in cycle %0d of the CTRL write: STATUS %h, was %h", offset, status, previous));
        end
      end
      for (int offset = 0; offset < 12; offset++) begin
        bit [31:0] previous;
        apb_read(ADDR_STATUS, previous);
        apb_write(ADDR_FRAME, frame_word(probe));
        apb_write(ADDR_NPATCH, 0);
        apb_write(ADDR_CTRL, CMD_ACCUMULATE);
        repeat (offset)
          @(pclk_edge);
        apb_reset_pulse(4 + (offset % 3 == 2 ? rng.below(6) : 0), offset % 2);
        wait_ns(300.0);
        apb_read(ADDR_STATUS, status);
        if (status[5])
          fail("request still pending after the APB reset");
        apb_expect(ADDR_FRAME, FRAME_RESET, '1, " (FRAME after the APB reset)");
        apb_expect(ADDR_NPATCH, 0, '1, " (NPATCH after the APB reset)");
        outcome = (status[1:0] == STATE_ACCUMULATE) ? "ran" : "lost";
        $display("APB reset %0d pclk cycles after the request: command %s", offset, outcome);
        if (status[1:0] == STATE_ACCUMULATE) begin
          apb_write(ADDR_FRAME, frame_word(probe));
          adopt_pass(probe, 0, 1);
          patch_rule = PATCH_CLOSED;
          finish_pass(probe, STATE_HOLD);
        end else if (status[2:0] !== previous[2:0]) begin
          fail($sformatf("APB reset %0d pclk cycles into a request: STATUS %h, was %h", offset, status, previous));
        end
      end
      smooth(probe, random_threshold());

      // core reset in each cycle of a request: the command runs before or after the reset
      for (int offset = 0; offset < 16; offset++) begin
        apb_write(ADDR_FRAME, frame_word(probe));
        apb_write(ADDR_NPATCH, 1);
        fork
          apb_write(ADDR_CTRL, CMD_ACCUMULATE);
          begin
            wait_ns(10.0 + 2.5 * offset);
            core_reset_pulse(8);
          end
        join
        wait_ns(300.0);
        apb_read(ADDR_STATUS, status);
        if (status[5])
          fail("request still pending after the core reset");
        outcome = (status[1:0] == STATE_ACCUMULATE) ? "ran after the reset" : "taken before it";
        $display("core reset %0.1f ns into the request: command %s", 10.0 + 2.5 * offset, outcome);
        if (status[1:0] == STATE_ACCUMULATE) begin
          empty = new(probe.width, probe.height);
          adopt_pass(empty, 1, 1);
          load_patches(spare[0:0], 0);
          finish_pass(empty, STATE_HOLD);
        end else if (status[2:0] !== 3'b000) begin
          fail($sformatf("core reset %0.1f ns into a request: STATUS %h", 10.0 + 2.5 * offset, status));
        end
      end

      // APB reset inside a long core reset, at several phases of the snapshot handshake
      clear();
      for (int round = 0; round < 6; round++) begin
        load_patches(spare[0:0]);
        wait_ns(200.0);
        check_registers();
        wait_ns(10.0 * round);
        fork
          core_reset_pulse(1000);
          begin
            // The core's snapshot request has settled at 0 one round trip into the reset, so
            // the snapshot registers must keep their APB reset values until the core leaves it.
            while (rst_n !== 1'b0)
              @(clk_edge);
            wait_ns(100.0);
            apb_reset_pulse(4, 0);
            wait_ns(150.0);
            check_registers();
          end
        join
      end

      // both resets together in a smoothing pass, then a full frame
      clear();
      load_patches(spare);
      accumulate(probe);
      apb_write(ADDR_THRESHOLD, 0);
      start_pass(CMD_SMOOTH, probe);
      wait_cycles(rng.range(5, 60));
      fork
        core_reset_pulse(8 + rng.below(4));
        begin
          wait_ns(rng.below(12));
          apb_reset_pulse(4 + rng.below(2));
        end
      join
      image = build.random_frame(24, 12, 5, 90, 180, patches);
      load_patches(patches);
      clear();
      both_passes(image, random_threshold());

      // resets at random times in random traffic
      for (int round = 0; round < 3; round++) begin
        int kind = rng.below(3);
        image = build.random_frame(16, 8, 3, 90, 200 + 10 * round, patches);
        load_patches(patches);
        clear();
        accumulate(image);
        apb_write(ADDR_THRESHOLD, random_threshold());
        start_pass(CMD_SMOOTH, image);
        wait_cycles(rng.range(1, 200));
        if (kind == 1) begin
          apb_reset_pulse(4 + rng.below(8));
          wait_pass_end(20000);
          wait_done(STATE_LOAD);
        end else begin
          fork
            core_reset_pulse(8 + rng.below(20));
            if (kind == 2) begin
              wait_ns(rng.below(30));
              apb_reset_pulse(4 + rng.below(8));
            end
          join
        end
        wait_ns(200.0);
        check_registers();
      end
      image = build.random_frame(16, 8, 3, 90, 240, patches);
      load_patches(patches);
      clear();
      both_passes(image, random_threshold());
    endtask

    task run_conflicts();
      patch_record patches[$];
      frame image;
      watchdog_cycles = 200000;
      power_up();
      check_reset_values();
      set_traffic(0, 0, 0, 0);
      image = build.conflict_frame(patches);
      load_patches(patches);
      clear();
      accumulate(image);
      smooth(image, 0);
      set_traffic(30, 30, 30, 40, 5);
      image = build.full_cell_frame(8, patches);
      load_patches(patches);
      clear();
      accumulate(image);
      smooth(image, 64);
      if (model.drop[3] != 1021 || model.flags[3] != FLAG_FULL)
        fail($sformatf("bench: full cell frame gave drop %0d flags %0d in slice 3", model.drop[3], model.flags[3]));
    endtask

    task run_frames();
      patch_record patches[$];
      patch_record first[$];
      patch_record second[$];
      frame image;
      frame low;
      frame high;
      bit [31:0] flags;
      bit [3:0] seen;
      watchdog_cycles = 300000;
      power_up();
      check_reset_values();

      // two frames with a CLEAR between them
      set_traffic(10, 10, 10, 20);
      for (int round = 0; round < 2; round++) begin
        image = build.random_frame(32, 16, 6, 85, 30 * round, patches);
        load_patches(patches);
        clear();
        both_passes(image, random_threshold());
      end

      // CLEAR sets every slice's CLEARING flag for a while and then drops it
      command(CMD_CLEAR);
      seen = 0;
      for (int n = 0; n < 40; n++) begin
        apb_read(ADDR_FLAGS, flags);
        for (int s = 0; s < 4; s++)
          seen[s] = seen[s] | flags[8 * s + 3];
      end
      if (seen != 4'hf)
        fail($sformatf("CLEARING seen only in slices %b during a CLEAR", seen));
      wait_ns(1000.0);
      check_registers();

      // ACC, QRY, CLR, ACC on one cell, then ACC, CLR, ACC
      set_traffic(0, 0, 0, 0);
      low = build.single_cell_frame(70, 9, 12, 20, 0, first);
      high = build.single_cell_frame(71, 9, 12, 20, 1, second);
      load_patches(first);
      load_patches(second);
      clear();
      both_passes(low, 0);
      clear();
      both_passes(high, 0);
      clear();
      accumulate(low);
      clear();
      both_passes(high, 0);

      // a stream of distinct cells in one macro
      image = build.macro_stream_frame(72, patches);
      load_patches(patches);
      clear();
      both_passes(image, 0);
      set_traffic(0, 0, 0, 50);
      clear();
      accumulate(image);
      accumulate(image);
      smooth(image, 300);

      // a few entries of one slice met again at short distances
      image = build.forwarding_frame(73, patches);
      load_patches(patches);
      clear();
      set_traffic(0, 0, 0, 0);
      both_passes(image, 0);
      set_traffic(0, 10, 10, 20, 6);
      clear();
      streamed_passes(image, 100);
    endtask

    task run_edges();
      patch_record patches[$];
      frame image;
      watchdog_cycles = 400000;
      power_up();
      check_reset_values();
      set_traffic(10, 10, 10, 20);
      // the frame's records padded to a full window of 256 indices
      image = build.edge_frame(2048, 8, 0, patches);
      for (int index = patches.size(); index < 256; index++)
        patches.push_back(build.plain_patch(index, 0, 0, 8, 8, rng.below(1024), rng.below(1024), rng.below(1024), 2));
      load_patches(patches);
      clear();
      both_passes(image, 0);
      image = build.edge_frame(8, 256, 160, patches);
      load_patches(patches);
      clear();
      both_passes(image, 128);
      image = build.random_frame(8, 4, 1, 100, 200, patches);
      load_patches(patches);
      clear();
      both_passes(image, 0);
    endtask

    task run_control();
      patch_record patches[$];
      patch_record extra[$];
      frame image;
      frame wide;
      frame third;
      bit [31:0] data;
      int unmapped[7] = '{12'h01c, 12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hffc};
      int mapped[13] = '{ADDR_CTRL, ADDR_FRAME, ADDR_THRESHOLD, ADDR_NPATCH, ADDR_STATUS, ADDR_POINTS, ADDR_OUTSIDE, ADDR_DROP0,
                         ADDR_DROP0 + 4, ADDR_DROP0 + 8, ADDR_DROP0 + 12, ADDR_FLAGS, ADDR_CAPABILITY};
      int read_only[9] = '{ADDR_STATUS, ADDR_POINTS, ADDR_OUTSIDE, ADDR_DROP0, ADDR_DROP0 + 4, ADDR_DROP0 + 8,
                            ADDR_DROP0 + 12, ADDR_FLAGS, ADDR_CAPABILITY};
      int loaded_first;
      watchdog_cycles = 300000;
      power_up();
      check_reset_values();

      // address map
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, 1);
        if (data !== 0)
          fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
        apb_write(unmapped[i], 32'(rng.next()), 1);
      end
      // every register address with one address bit flipped must decode as unmapped
      foreach (mapped[i]) begin
        for (int bit_index = 2; bit_index < 12; bit_index++) begin
          int alias_address = mapped[i] ^ (1 << bit_index);
          bit known = 0;
          foreach (mapped[k])
            known = known || mapped[k] == alias_address;
          if (known)
            continue;
          apb_read(alias_address, data, 1);
          if (data !== 0)
            fail($sformatf("unmapped address %h reads %h", alias_address, data));
          apb_write(alias_address, mapped[i] == ADDR_CTRL ? CMD_ACCUMULATE : 32'(rng.next()), 1);
        end
      end
      foreach (read_only[i]) begin
        bit [31:0] previous;
        apb_read(read_only[i], previous);
        apb_write(read_only[i], ~previous, 1);
        apb_expect(read_only[i], previous, '1, " (after a write to a read-only register)");
      end
      for (int n = 0; n < 4; n++) begin
        apb_write(ADDR_FRAME, 32'(rng.next()) & 32'h0fff_0fff);
        apb_write(ADDR_THRESHOLD, 32'(rng.next()) & 32'h0000_ffff);
        apb_write(ADDR_NPATCH, rng.below(257));
        apb_expect(ADDR_FRAME, model.frame_register, '1, " (FRAME)");
        apb_expect(ADDR_THRESHOLD, model.threshold_register, '1, " (THRESHOLD)");
        apb_expect(ADDR_NPATCH, model.npatch_register, '1, " (NPATCH)");
      end
      apb_write(ADDR_CTRL, 0);
      wait_ns(200.0);
      check_registers();

      // a record pair with different indices is discarded
      image = build.random_frame(48, 16, 8, 85, 10, patches);
      patch_queue.push_back(patch_low_beat(patches[0]));
      patch_queue.push_back(patch_high_beat(patches[1]));
      loaded_first = 3;
      load_patches(patches[0:loaded_first - 1]);
      wait_ns(200.0);
      check_registers();
      if (!model.patch_error)
        fail("bench: the mismatched pair did not raise PATCH_ERROR in the model");
      clear();
      check_registers();

      // ACCUMULATE waits for its records with the pixels already offered
      set_traffic(40, 20, 20, 30, 4);
      apb_write(ADDR_FRAME, frame_word(image));
      apb_write(ADDR_NPATCH, 8);
      start_pass(CMD_ACCUMULATE, image);
      wait_request_taken();
      check_registers();

      // A rejected command, then a CTRL write while its request is pending. The rejected
      // command carries another FRAME, THRESHOLD and NPATCH, and with NPATCH below the records
      // already loaded, a pass that took it up would open its pixels early.
      //
      // A busy in u_frontend that never rises, and a u_pass_ctrl.frame_height loaded in every
      // cycle, change no port and are equivalent to the design. A pass is accepted only in LOAD
      // or HOLD, which the previous pass reaches once the distributor has taken its end marker
      // or the marker has left the pt_ port. busy falls in the cycle after u_upsampler injects
      // the marker, before the marker can reach the distributor, so it never delays a launch.
      // The launch therefore comes two cycles after the command is accepted (pass_start, then
      // start_pending), unless a core reset cancels it, and it is the only time the front end
      // reads frame_height. A frame_height loaded in every cycle holds there the request height
      // of the cycle after the acceptance. u_regs.u_request.request_data changes only after a
      // take, which needs request_valid low, and request_valid is high in the cycle of the
      // acceptance, so both registers give the accepted height. A later request, such as the
      // rejected one below, changes frame_height only after the launch.
      wide = build.reframe(image, 64, 8);
      apb_write(ADDR_FRAME, frame_word(wide));
      apb_write(ADDR_THRESHOLD, 40);
      apb_write(ADDR_NPATCH, 2);
      apb_write(ADDR_CTRL, CMD_SMOOTH);
      void'(model.command(CMD_SMOOTH));
      apb_write(ADDR_CTRL, CMD_CLEAR, 1);
      wait_ns(300.0);
      apb_expect(ADDR_STATUS, model.status_word(0), '1, " (STATUS with a rejected command)");

      // the rest of the records, and more that the pass must not take
      extra.delete();
      for (int i = 0; i < 5; i++)
        extra.push_back(build.plain_patch(150 + i, 0, 0, 8, 8, rng.below(1024), rng.below(1024), rng.below(1024), i % 3));
      load_patches(patches[loaded_first:7], 0);
      load_patches(extra, 0);
      last_read.delete();
      for (int n = 0; n < 4; n++)
        last_read[ADDR_DROP0 + 4 * n] = 0;
      last_read[ADDR_OUTSIDE] = 0;
      while (!pass_finished && pix_allowed > 40) begin
        sample_counter(ADDR_OUTSIDE);
        for (int n = 0; n < 4; n++)
          sample_counter(ADDR_DROP0 + 4 * n);
      end
      wait_pass_end(40000);
      check_counter_bounds();
      wait_done(STATE_HOLD);
      wait_ns(200.0);
      check_registers();

      // SMOOTH runs with the FRAME and THRESHOLD written during the accumulate pass
      start_pass(CMD_SMOOTH, wide);
      third = build.reframe(image, 24, 12);
      apb_write(ADDR_FRAME, frame_word(third));
      apb_write(ADDR_THRESHOLD, 0);
      apb_write(ADDR_NPATCH, 0);
      wait_pass_end(40000);
      wait_done(STATE_LOAD);
      wait_patches_sent();
      wait_ns(200.0);
      check_registers();
      if (model.records != extra.size())
        fail($sformatf("bench: %0d records in the new window, expected %0d", model.records, extra.size()));

      // the next command runs with the values written during the smoothing pass
      start_pass(CMD_ACCUMULATE, third);
      finish_pass(third, STATE_HOLD);
      start_pass(CMD_SMOOTH, third);
      finish_pass(third, STATE_LOAD);

      // SMOOTH straight after CLEAR finds no centroid
      clear();
      smooth(third, 0);
    endtask

    task run_last();
      patch_record patches[$];
      frame image;
      frame empty;
      watchdog_cycles = 200000;
      power_up();
      check_reset_values();
      set_traffic(10, 10, 10, 30);

      // last block rows empty
      image = build.tail_frame(32, 16, 2, 0, patches);
      load_patches(patches);
      clear();
      both_passes(image, 128);

      // last pixels outside their patch
      image = build.random_frame(16, 8, 1, 100, 20, patches);
      for (int by = 0; by < 2; by++)
        for (int bx = 0; bx < 4; bx++)
          image.set_block(bx, by, 1, patches[0].index);
      patches[0].size_v = 5;
      patches[0].v0 = 0;
      patches[0].u0 = 0;
      patches[0].size_u = 16;
      load_patches(patches);
      clear();
      both_passes(image, 0);

      // A single point, held on the port: no DONE before it leaves, and a command in the
      // pass is rejected.
      image = build.random_frame(16, 8, 1, 100, 30, patches);
      patches[0].u0 = 5;
      patches[0].v0 = 6;
      patches[0].size_u = 1;
      patches[0].size_v = 1;
      for (int by = 0; by < 2; by++)
        for (int bx = 0; bx < 4; bx++)
          image.set_block(bx, by, 1, patches[0].index);
      load_patches(patches);
      clear();
      accumulate(image);
      apb_write(ADDR_THRESHOLD, 0);
      pt_block = 1;
      start_pass(CMD_SMOOTH, image);
      wait_cycles(1500);
      apb_expect(ADDR_STATUS, STATE_SMOOTH, 32'h7, " (pass waiting for its last point)");
      command(CMD_CLEAR, 0);
      wait_request_taken();
      apb_expect(ADDR_STATUS, model.status_word(0), '1, " (STATUS with a command rejected in SMOOTH)");
      apb_expect(ADDR_POINTS, model.points, '1, " (POINTS during the pass)");
      pt_block = 0;
      finish_pass(image, STATE_LOAD);

      // empty frames: DONE with POINTS = 0 and no point
      empty = new(32, 8);
      clear();
      accumulate(empty);
      smooth(empty, 0);
      empty = build.random_frame(8, 4, 1, 0, 40, patches);
      for (int by = 0; by < empty.block_rows(); by++)
        for (int bx = 0; bx < empty.block_columns(); bx++)
          empty.set_block(bx, by, 0, bx);
      accumulate(empty);
      smooth(empty, 0);
    endtask


    task run();
      $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase);
      case (test_name)
        "workload":
          run_workload();
        "occupancy":
          run_occupancy();
        "stress":
          run_stress();
        "resets":
          run_resets();
        "conflicts":
          run_conflicts();
        "frames":
          run_frames();
        "edges":
          run_edges();
        "control":
          run_control();
        "last":
          run_last();
        default:
          fail($sformatf("unknown test %s", test_name));
      endcase
      if (expected_points.size() != 0)
        fail($sformatf("%0d points never arrived", expected_points.size()));
      finish_run();
    endtask
  endclass

endpackage
