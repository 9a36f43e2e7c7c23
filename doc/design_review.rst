Gibli-GSU design review
=======================

The plan was reviewed once before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the slice boundary and the corners, the clock and power plans, and the
accumulate and command hazards. Every fault found is listed below with the
case that shows it, its severity, the fix and the test or run that checks the
fix. Rows 1 to 11 come from that review, rows 12 to 15 from further cases
worked through the specification, and rows 16 to 18 from the protocol models.
Slice testbench tests are named as ``gsu_slice_tb`` *test*, top testbench
tests as ``gsu_tb`` *test*, and model runs by their names in
``scripts/run_models.sh``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 32

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - Cells A and B share an entry address with different tags. A's new
       entry is still in the update register or the write buffer when B
       arrives, a compare on cells misses, and B reads the stale invalid
       entry and allocates. Its write-back erases A, and B is never counted
       as a drop. With A valid at count 5, B undoes A's last add.
     - Forwarding compares entry addresses (bank, macro, address). The tag
       check applies to a forwarded entry as to the macro's.
     - ``gsu_slice_tb`` collide (pairs at distances 1, 2 and 3, after CLR and
       on a valid entry, drop counter checked). Model runs accumulate_2x2 and
       accumulate_match_on_cell.
   * - 2
     - high
     - Forwarding state survives QRY and CLR. Frame n ends with cell K at
       count 40, and after QRY and CLR the first ACC of frame n + 1 to K
       matches the stale update register and starts from 40. An ACC directly
       followed by CLR writes the held entry over the cleared table.
     - QRY and CLR invalidate the keys of the update register and the write
       buffer. CLR discards pending writes, including the result of the ACC
       one cycle ahead of it.
     - ``gsu_slice_tb`` stale (ACC, QRY, CLR, ACC on one cell, ACC directly
       followed by CLR). ``gsu_tb`` frames (the same sequences through the
       top). Model runs accumulate_2x2, accumulate_clr_keeps and
       command_dividers6.
   * - 3
     - high
     - ``cmd_ready`` is registered on both sides of the boundary, so a stall
       decided in cycle t reaches the distributor at t + 2. The three points
       already issued are overwritten, and runs of distinct cells in one
       macro stall every other cycle.
     - A four-entry command FIFO, with ``cmd_ready`` high when three entries
       are free after the cycle's push and pop. The head waits only when the
       write buffer is full and the head needs the macro of its oldest entry.
     - ``gsu_slice_tb`` protocol and macro (``cmd_ready`` checked against
       the FIFO occupancy). ``gsu_tb`` frames (a stream of
       distinct cells in one macro). Model runs command_dividers6,
       command_ready_two_free, accumulate_1x4 and accumulate_no_stall.
   * - 4
     - high
     - The Yosys ``clockgate`` pass gates a register on its enable alone. The
       APB control register is written only when selected, so during
       ``presetn`` its gate passes no edge and it keeps its power-up value,
       and so do the drop counter and the sticky bits. The pass ties SE low,
       so in shift every gate with a low enable stops its chain.
     - A register whose synchronous reset overrides its enable has the reset
       in its enable or is left ungated. SE is connected to ``scan_en`` by a
       netlist query after the pass.
     - Clock-gate check after synthesis (``flow/scripts/check_clock_gates.tcl``),
       run in CI on the slice and on a planted fault
       (``make check-clock-gates-bad``). Sign-off gatesim and equiv. The four-state reset run
       (``make reset-slice-check``, ``make reset-top-check``) and the scan
       shift simulation of every chain with every enable low
       (``make scan-slice-check``, ``make scan-top-check``), each with a
       planted-fault target.
   * - 5
     - high
     - The slice's M6 band kept for the top had no straps. The logic under
       the 29 um band is then fed through M5 alone, 0.31 mA per strap over
       113 ohm, about 17 mV or 2.5% against the slice's 1.0% share.
     - M6 power straps continue through a band of about 35 um, which keeps a
       third of the slice's M6 tracks free between them.
     - Sign-off ir at the slice. ``scripts/check_floorplan.py`` (band
       blockage, straps across the band, free M6 tracks).
   * - 6
     - medium
     - Every input beat took a cycle even with no occupied pixel, so a frame
       with 60% occupancy gave 120 points in 160 cycles (rate 0.75) and the
       0.97 goals could not be met by a working design.
     - A point queue after the reconstructor decouples beats from points.
       The rate definition was replaced again by row 15.
     - ``gsu_tb`` workload (``FIGURE accumulate_rate`` and
       ``FIGURE smoothing_rate`` against the locked goals).
   * - 7
     - medium
     - At p = 1021 to 1023 the old clamp gave i0 = 127 and made both cells
       odd. Even slices and bank 0 read cell 126 by aliasing, and a point at
       z = 1023 was pulled six voxels instead of three.
     - q = min(max(p - 4, 0), 1016), so the missing cell 128 has weight 0.
     - ``gsu_slice_tb`` edges and ``gsu_tb`` edges (points at 0 to 3 and
       1020 to 1023 on each axis).
   * - 8
     - medium
     - Four facing macro pairs with 12 um channels need 181.8 um in a slice
       176 um wide.
     - 10 um channels with pin escape on M3 and M5. Halos are checked at the
       first floorplan, and the outline follows the placed area.
     - ``scripts/check_floorplan.py`` in CI (channels, macros inside the
       core, utilization).
   * - 9
     - medium
     - The top's tree was balanced to the slices' clock pins, so slice
       registers clock one insertion delay after spine registers (about
       100 ps at FF). Spine-to-slice paths then miss hold by about 65 ps on
       some 90 inputs of each slice, about 1,800 hold buffers.
     - Each slice clock pin is driven earlier by the insertion delay of the
       slice's timing view, and the slice port budgets are derived from that
       alignment.
     - Sign-off clocks and slack at the top. The flat timing script across
       both levels and the hold buffer count in ``runs/`` are not yet
       written.
   * - 10
     - medium
     - The plan put an M8 and M9 mesh at the top, above the top layer M7.
     - The top's grid and supply pins end at M7. Drop sources are the
       crossings with the chip's M8 straps at the pitch given in the
       integration notes, and ``routing.top_supply_layer = "M7"`` is locked.
     - Sign-off grid and ir at the top.
   * - 11
     - medium
     - ``DIVIDERS`` was set from the synthesized cell count while the size
       target is as placed. The 592 macro inputs of a slice need about 2,000
       hold buffers, so a slice synthesized at 20,000 cells places at 22,000
       to 24,000.
     - Cells are counted at synthesis and at the first placement, and
       ``DIVIDERS`` is set from the placed count.
     - Cell counts at synthesis (12,784) and at the first placement (12,860)
       in the slice placement record. Six dividers, the largest value, still
       leave the slice below 20,000 cells.
   * - 12
     - high
     - Patch records of the next frame are loaded while the smoothing pass
       still reads those of the current frame, so its points are rebuilt with
       the wrong patch.
     - ``patch_ready`` is high only in LOAD, and in ACCUMULATE until
       ``NPATCH`` records are in. Outcome: fixed in the specification.
     - ``gsu_tb`` control (ACCUMULATE waits for its records, and records
       beyond ``NPATCH`` are not taken).
   * - 13
     - high
     - An asynchronous reset assertion drives logic with synchronous resets,
       so flops can leave reset in different cycles or go metastable at the
       assertion.
     - Both edges of ``rst_n`` and ``presetn`` pass through two flops on the
       D path. Minimum lengths are 8 ``clk`` and 4 ``pclk`` cycles. Outcome:
       fixed in the specification.
     - ``gsu_tb`` resets (each reset alone and both together at the minimum
       length, in mid-traffic and in each cycle of a request, with an access
       in the first cycle after each). ``gsu_slice_tb`` reset. Sign-off
       crossings. ``make request-reset-bad`` (the core reset at each ``clk``
       edge around the end of a ``CTRL`` write, where a command that the core
       cannot yet have taken must run after the reset).
   * - 14
     - medium
     - A frame that ends in empty blocks leaves no point to carry ``last``,
       and an empty frame gives no point at all.
     - The output holds the newest point until the next point or the end
       marker decides its ``last`` bit. An empty frame is reported by
       ``DONE`` with ``POINTS`` equal to 0. Outcome: fixed in the
       specification.
     - ``gsu_tb`` last (last block rows empty, last pixels outside their
       patch, a single point held on the port, empty frames). Model runs
       command_dividers6 and command_hold_until_next.
   * - 15
     - medium
     - The rates counted only the cycles in which a point waited at the
       distributor, so a front end that starves the distributor still
       scored 1.0.
     - The workload frame is fully occupied, the rates are measured at the
       ports, and every cycle of the pass counts. Outcome: fixed in the
       specification.
     - ``gsu_tb`` workload.
   * - 16
     - high
     - The specification ends an accumulate pass when its last pixel beat is
       taken. Points can then still wait in the point queue behind a CLR
       that the slices have not yet taken. A CLEAR written after ``DONE``
       sends its CLR ahead of those points, so ACCs of the old frame land in
       the cleared table, and ``POINTS`` is copied before they are counted.
       Model trace: CLEAR, CLEAR, ACCUMULATE, a beat with one point for slice
       0, a beat with points for slices 1 and 0, CLEAR, and slice 0 takes the
       CLR while an ACC of the pass is still owed to it.
     - The accumulate pass ends when its end marker leaves the distributor,
       after the last point has been sent, as the distributor RTL does. The
       specification's wording in Frame and pass control must follow.
     - Model runs command_dividers6 and command_dividers3 (fixed rule) and
       command_end_at_last_beat (literal rule, fails). ``gsu_tb`` frames runs
       CLEAR, ACCUMULATE, CLEAR and both passes on a single-cell frame. A
       case that writes CLEAR as soon as ``DONE`` is read, with the points
       held behind a running CLR, is not yet in the bench.
   * - 17
     - medium
     - The specification bounds the response FIFOs by credits but says
       nothing about the gather's in-order point FIFO. Points that need no
       QRY take no credit, so with ``pt_ready`` held low that FIFO
       overflows.
     - The distributor takes a point only when the point FIFO has room, as
       the distributor RTL does. The specification's Top level section must
       state it.
     - Model runs command_dividers6 and command_dividers3 (a mutant without
       the rule overflowed the point FIFO). ``gsu_tb`` stress (random
       ``pt_ready``).
   * - 18
     - medium
     - The point in cycle 1 and the update register can hold one entry
       address at once, because the point in cycle 1 takes the update
       register and replaces it. If the head's compare prefers the update
       register, the head forwards the older result. Model trace: three ACCs
       to one cell back to back, and the third reads the first one's result
       instead of the second one's.
     - The compare with the point in cycle 1 takes priority over the update
       register and the write buffer, as the accumulate RTL does. The
       specification's Accumulate pipeline section must state the priority.
     - Model runs accumulate_2x2 and accumulate_update_first.
       ``gsu_slice_tb`` visible (one cell twenty times, every word of three
       letters back to back).

Functional change and outline
-----------------------------

The outline decision and the functional change were reviewed once more before
either was started, on the specification as built. Rows E1 to E5 come from
that review.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 32

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - The first 53% core left out the 63.3 um2 of taps and endcaps that the
       utilization figure counts, so its 15,080 um2 asked for 52.6%. The
       signed-off 176 x 88 um slice also fails any 53% goal, and the
       functional change, which keeps the outline, would inherit the miss.
     - The outline counts macros, standard cells and taps: 7,881.5 um2 at 53%
       is a 14,871 um2 core, so the die is at most 15,200 um2. The slice is
       174.96 x 86.85 um with 10 um channels, 2.0145 wide for its height, and
       the base was rebuilt at it before the change.
     - ``signoff run`` goal ``die_area_um2`` at ``gsu_slice`` (run
       slice-route-6, 15,195 um2). ``make check-floorplan`` in CI and
       ``make check-floorplan-final`` (52.97% after routing, run
       slice-route-6).
   * - E2
     - high
     - Most accumulate registers load under ``request`` or ``stage_valid``
       and sit behind clock gates. An evicted-count register on such a gate
       keeps its count while a QRY waits for the drain, and the drop counter
       adds the count again in every cycle until the next ACC.
     - The evicted count and ``REPLACE`` are registers of the status group
       that load in every cycle (the count with 0 when nothing is
       replaced), so synthesis puts no clock gate ahead of them. The
       accumulate loop only feeds that register. In layout the new flops take
       spare scan flops of the status and accumulate groups on ungated
       leaves.
     - ``gsu_slice_tb`` replace, case drain (a replacement from the macro and
       forwarded, at once followed by a QRY, drop counter checked after the
       drain and 40 idle cycles), in run ``test=collide,replace,seed=3`` of
       ``make bench-eco``. ``make eco-cases-bad`` fails that case with the
       count held behind an enable (``tests/cases/gsu_slice_status_held.sv``).
       ``make status-bench-bad``. ``make eco-clock-leaves`` on the ECO
       slice's final database: each of the seven new flops reaches ``clk``
       through seven buffers and no clock gate, and the planted drop-counter
       flop behind ``u_status/_300_`` fails (``make eco-clock-leaves-bad``).
       ``make eco-chain-check``: each new flop hangs on the clock leaf of the
       spare that it took (run slice-eco-3).
   * - E3
     - medium
     - The lockstep script takes the reference's shared modules from the
       commit that added the reference and refuses a changed ``ref/``. An
       eco lockstep would therefore compare the patched slice with the base
       status and accumulate logic and mismatch at the first replacement.
     - ``scripts/lockstep.sh`` takes the revision (``base`` or ``eco``). For
       ``eco`` it extracts the reference exactly as for the base, with the
       same guard on ``ref/``, and then applies the shared modules' part of
       ``eco/rtl.patch`` and ``eco/ref.patch`` to the extracted copy. A
       patch that needs an offset or fuzz fails the run.
     - ``make lockstep`` and ``make lockstep REVISION=eco``: LOCKSTEP PASS,
       52 of 52 bound slices with no mismatch in each (12 slice runs and
       4 slices in each of 10 top runs). ``make lockstep-bad`` for both
       revisions: LOCKSTEP BAD REFERENCE CAUGHT, mismatches on ``cmd_ready``
       alone in all 12 slice runs. Logs in ``build/lockstep/base`` and
       ``build/lockstep/eco``.
   * - E4
     - medium
     - The floorplan check holds the four slice chains within one flop of
       each other. Three new flops stitched into the nearest chain break
       that balance, and the top's scan shift reads the base slice's stitch
       list.
     - The new flops are spread over the chains so that they stay within one
       flop. The eco revision writes its own stitch list, and the scan
       checks take it from a setting (``SCAN_CHAINS`` for the level's own
       list, ``SLICE_CHAINS`` for the slice's list in the top's run).
     - ``make scan-slice-check-eco`` and ``make scan-top-check-eco``: the
       four slice chains of 627, 627, 627 and 628 flops and the top's 21
       chains shift through, with the ECO stitch list of the slice read
       from ``SCAN_CHAINS`` and ``SLICE_CHAINS`` (run slice-eco-3).
       ``make eco-chain-check``: each new flop lies on exactly one chain of
       the list between the flops that the list names, with its SE on
       ``scan_en``, and four planted lists fail
       (``make eco-chain-check-bad``).
   * - E5
     - low
     - Saturating the drop counter with an evicted count takes over four
       billion drops after CLR, beyond any testbench run, and a force on an
       internal register fails in the gate-level runs.
     - Saturation with an evicted count is tested on RTL in a testbench of
       the status module alone. The module's ``DROP_RESET`` parameter sets
       the counter's reset value, which is 0 in the design, and that
       testbench starts the counter at 2^32 - 16 after each reset.
     - ``make status-bench`` (``tb/gsu_slice_status_tb.sv`` from
       ``eco/tb.patch``): pass, 40,000 cycles with 160 resets, 9,657
       additions that would pass the top and 9,597 with the counter at it.
       ``make status-bench-bad``: a counter that wraps on an evicted count
       of 2 or 3 and an evicted count held behind an enable both fail.

After release 1.0
-----------------

Row R1 comes from one ``make signoff`` of release 1.0 from an empty build
folder, and its test from runs of the top testbench from random power-up
state, at gate level on the final top netlist and on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 32

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The power-up of ``gsu_tb`` resets raised ``rst_n`` about 17 ns into the
       run, after ``presetn`` had been low at one rising edge of ``pclk``,
       against the power-up rule of the specification. With seed 1 and
       start 15 the core left reset at 20.5 ns with the synchronized request
       still at its power-up level, and took a random command before the APB
       reset cleared the level at 23.1 ns. Gate-level runs of the final top
       netlist failed from 5 of 61 random starts (``+verilator+seed`` 6, 9,
       15, 27 and 37), with ``STATUS`` in SMOOTH or ACCUMULATE after reset
       instead of LOAD.
     - The resets test raises ``rst_n`` at the first ``clk`` edge after
       ``presetn`` has been low at 4 rising edges of ``pclk``, the boundary of
       the rule, and keeps ``presetn`` at its minimum length. The
       specification counts the rule's cycles as rising edges of ``pclk``
       with ``presetn`` low and derives its margin of 9 ``clk`` edges. From a
       random start the core reset synchronizer can also hold 1 for the first
       two ``clk`` edges, and the top's assertions, which do not wait for a
       first reset, then stopped about half of the RTL runs from random
       starts, so the testbench holds assertions off until a core reset has
       acted. The RTL is unchanged.
     - ``make powerup-starts`` and ``make powerup-starts-eco``: ``gsu_tb``
       resets (seed 1, and seed 2 in test mode) and last from 100 random
       starts each, with no assertion failing. ``make powerup-starts-bad``:
       the old power-up (``tests/cases/powerup_early_rst_n.patch``) fails 6
       of 100 starts of resets with seed 1. A gate-level build of the final
       netlist with the fixed testbench passed from the same 61 starts.
       One ``RELEASE=1 make signoff`` of release 1.0.1 from an empty build
       folder passed every sign-off run and own check.

SRAM clock gating
-----------------

The plan for release 1.1, which gives every SRAM a clock gate of its own, was
reviewed against the specification, the SRAM wrappers and their users, the
fakeram Liberty models and the slice's workload run. Rows P1 to P4 are its
findings. The gating is the one RTL change after the netlist freeze, and its
reason is power: the fakeram model charges its clock-pin energy on every edge
of ``clk``, whether ``ce_in`` is high or not.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 32

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - The slice's power was measured on its first bench run, a protocol
       test with nine CLEARs that write all eight macros in 2,304 of its
       4,398 cycles, so gating could remove at most about a fifth of the
       slice's 43.1 mW, and the figure did not describe a slice in
       operation.
     - Release 1.0.1 added the slice workload run (``+test=workload
       +seed=13``), which drives one slice as the busiest slice sees the
       top's workload frame, and names it in the slice's power settings.
       The power limits of release 1.1 are set from its figure.
     - Sign-off power on that run: 42.87 mW in the slice and 205.08 mW in
       the top in release 1.0.1. Release 1.1 figures are in the README.
   * - P2
     - high
     - With the exact ``ce`` as the gate's enable, the latch's setup of 60 to
       117 ps at SS is checked at the gate's own clock pin, earlier than the
       macro's, and the ``ce`` paths through the FIFO head compares would
       miss by about 25 to 50 ps.
     - Each gate's enable is a superset of ``ce`` taken from registers
       through a few gates (specification, SRAM clock gating), and the
       macro keeps the exact ``ce``. ``gate_covers_access`` in every SRAM
       wrapper fails when ``ce`` is high with the gate closed.
     - Enable setup slack at SS, worst of the eight slice gates: 324.7 ps
       (run slice-gate-3, final report). Every run of both testbenches with
       the assertion active; ``make lockstep`` and ``make lockstep-eco``
       compare the gated slice with the kept reference; ``make
       gate-enable-bad`` stops a slice run and a top run on the assertion
       with one enable term removed.
   * - P3
     - high
     - An ``ICGx1`` driving the 25 fF macro clock pin gives about 357 ps of
       slew at SS against the limit of 320 ps.
     - ``ICGx8DC_ASAP7_75t_SL`` (27 ps to the pin at SS), placed in the
       channel beside the pin. ``ICGx5_ASAP7_75t_R`` met the slew but took
       67 ps and put the macros about 50 ps behind their window (run
       slice-gate-1).
     - Macro clock slew at SS 29.1 ps in run slice-gate-3. The floorplan
       check holds each macro to a gate of x5 or stronger within 5 um of
       its pin, with the pin as the gate's only load.
   * - P4
     - medium
     - The functional change took 122.8 ps of loop slack in release 1.0. A
       gated base at the 50 ps reserve would leave the ECO negative, with
       the tree frozen.
     - The gated base keeps at least 175 ps of loop slack at SS. The gates
       hang on the register tree where the macro pins were, and the
       channel wire is driven from the foot buffer alone, which moves the
       macro clock window from 223 to 241 ps to 184 to 202 ps at SS.
     - Loop slack 194.1 ps at SS on the final base slice (run
       slice-gate-3); with the top-of-channel buffer kept it was 163.6 ps at
       global route (slice-gate-2).

Protocol models
---------------

Two Murphi models check the protocols at the smallest sizes at which requests
collide. Each rule fires one clock cycle, and every register takes its next
value from the state at the start of the cycle. Idle fields are undefined so
that equal states compare equal. ``make model`` runs both with
``scripts/run_models.sh``, which builds each verifier with rumur and
``cc -O2 -mcx16``, stops a run after five minutes, and fails on any error,
deadlock or time-out. It also runs each bad variant and fails unless that
variant finds its error.

``models/gsu_command.m`` holds the pass control, the point queue, the
distributor with its registered copies of ``cmd_ready`` and its credits, the
command FIFOs, the gather with its response FIFOs and the output register.
Every command owed to a slice is listed when its point or CLEAR is created,
and the slice must execute exactly that list in order. The model checks that
no command reaches a full FIFO, that no response reaches a full response FIFO,
that the credits account for every outstanding QRY, that responses meet their
own point at the gather, that points leave in order with ``last`` on the
final one only, and that from every state all commands and responses can
drain (a liveness property).

``models/gsu_accumulate.m`` holds the head of the command FIFO, the cycle 1
register with the macro output and the forward register, the update register,
the two-entry write buffer, the macros and CLR. A shadow table takes every
point's update at once in its cycle 1. The model checks that the entry a
point reads equals the shadow, that an entry address is held at most once in
the update register and the write buffer, that the write buffer never
overflows, that a drained pipeline leaves the macros equal to the shadow, and
that the head never waits more than four cycles outside a CLR's clearing.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Command model
     - Accumulate model
   * - slices
     - 4
     - 2
     - 1
   * - command FIFO, ``cmd_ready`` threshold
     - 4, 3 free
     - 4, 3 free
     - head only
   * - response latency, response FIFO and credits
     - 13 or 14, 18
     - 2, 2
     - not modelled
   * - point queue, gather point FIFO
     - 16, 18
     - 3, 3
     - not modelled
   * - CLR clearing
     - 256 cycles
     - 2 cycles
     - 2 cycles
   * - pixel beats a pass
     - up to 2,097,152
     - 2
     - not modelled
   * - macros x entries, tags
     - 8 x 256, 256
     - not modelled
     - 2 x 2 and 1 x 4, 2
   * - count limit
     - 1023
     - not modelled
     - 2

The accumulate model runs two configurations because neither fits in five
minutes alone at a larger size. Two macros of two entries cover writes to two
macros in one cycle and a young entry writing while the oldest is blocked. One
macro of four entries is the smallest size at which the write buffer can
overflow, since that needs two buffered entries and a read in one macro plus
an update register moving in. Two macros of three entries ran past five
minutes (over 16 million states) and are not checked.

The models leave out the following, which the testbenches cover: the offset
sums (the count carries the data through the same selects), the drop counter
and sticky flags, the reserved opcode, patch records, the APB request
handshake, rejected commands, resets, and the query arithmetic. ACC commands
carry no point identity, since a FIFO cannot reorder them. In the command
model any ACC may stall and the pipeline may take any number of cycles to
drain, which covers every stall of the real slice. In the accumulate model
the next head command is free in every cycle, which covers every FIFO content,
and the clearing zeroes the macros at the end of its window because nothing
else reaches them during the window.

Decisions
~~~~~~~~~

Where the specification is silent, the models follow the RTL:

- each slice takes its CLR when its own registered ``cmd_ready`` allows, and
  points wait until every slice has taken the CLR,
- a CLEAR that finds a CLR still waiting for a slice merges with it,
- a QRY goes to all slices in one cycle, when each permits commands and has a
  credit,
- the update register moves into the write buffer in every cycle in which
  neither the point in cycle 1 nor the head takes it,
- a write-buffer entry that the head forwards leaves without writing, and two
  entries in different macros can write in one cycle,
- QRY waits for a drained pipeline, so its key invalidation has nothing left
  to clear in the model.

Results
~~~~~~~

.. list-table:: ``scripts/run_models.sh``, two threads
   :header-rows: 1

   * - Run
     - Setting
     - Result
   * - command_dividers6
     - as specified, six dividers
     - no error, 283,824 states, 72 s
   * - command_dividers3
     - three dividers
     - no error, 283,931 states, 73 s
   * - command_ready_two_free
     - ``READY_FREE`` = 2
     - command arrived at a full FIFO
   * - command_end_at_last_beat
     - ``ACC_END_AT_BEAT``
     - slice executed commands out of order
   * - command_hold_until_next
     - ``HOLD_UNTIL_NEXT_POINT``
     - liveness violated, the final point never leaves
   * - accumulate_2x2
     - as specified, 2 macros x 2 entries
     - no error, 1,215,370 states, 52 s
   * - accumulate_1x4
     - as specified, 1 macro x 4 entries
     - no error, 387,747 states, 19 s
   * - accumulate_match_on_cell
     - ``MATCH_ON_CELL``
     - point read a stale entry
   * - accumulate_update_first
     - ``UPDATE_BEFORE_CYCLE1``
     - point read a stale entry
   * - accumulate_clr_keeps
     - ``CLR_KEEPS_CYCLE1``
     - drained table differs from the shadow
   * - accumulate_no_stall
     - ``NO_WRITE_STALL``, 1 x 4
     - write buffer overflow
   * - accumulate_wait_three
     - wait limit 3, 1 x 4
     - head waited too long

The last run shows that the four-cycle bound is exact. Five ACCs to one macro
(two of them to one entry with different tags) followed by a QRY leave four
entries to write through one port, so the QRY waits four cycles before it
leaves the head.
