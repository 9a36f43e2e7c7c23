Slice workload and power
========================

Sign-off takes the slice's power from one run of the slice testbench. Until
commit be5ae4d that was the first run, ``+test=protocol +seed=1``, in which
nine CLRs take 2,304 of its 4,398 cycles with all eight macros written. The
slice testbench now has a ``workload`` test that drives one slice as the top's
workload frame drives its busiest slice, and both slice configurations name
that run in ``[power] workload``. Every power figure below rests on the
fakeram models, so all are estimates.

Traffic at the slice ports
--------------------------

The top testbench's workload run (``+test=workload``: a 256 x 128 frame of 32
patches with every block occupied, one CLEAR, an accumulate pass and a
smoothing pass) ran at commit 3180826 under Verilator with a counting module
bound into ``gsu_tb`` at the command and response ports of the four slices.
The module was not kept. Each slice took one CLR and 3,968 QRYs, because the
distributor sends every query to all four slices, and no reserved command.

.. list-table::
   :header-rows: 1

   * - Slice
     - ACC
     - Cells
     - ACC to a cell already accumulated
     - ACC a cycle, first to last ACC
     - Drop counter at the end
   * - ``u_slice_nw``
     - 8,171
     - 309
     - 96.22%
     - 0.2512
     - 1,007
   * - ``u_slice_ne``
     - 7,011
     - 285
     - 95.93%
     - 0.2141
     - 503
   * - ``u_slice_sw``
     - 9,278
     - 322
     - 96.53%
     - 0.2838
     - 966
   * - ``u_slice_se``
     - 8,304
     - 294
     - 96.46%
     - 0.2545
     - 491

In ``u_slice_sw``, 7,157 ACCs went to the cell of the ACC before. A cell took
runs of 1 to 8 points (489, 276, 193, 181, 149, 165, 138 and 529 runs of 1 to
8), and came back after 1 to 73 runs on other cells, in 79% of cases after 9
to 29. Of the 9,277 gaps between ACCs, 7,755 were one cycle, the mean was 3.52
cycles and the longest 209. ``cmd_ready`` stayed high in both passes at every
slice, so no slice held the distributor back. The QRYs came in 954 pairs, 2
bursts of 3, 2 of 256 and 3 of 514 back to back, with 31 cycles from the last
QRY of a burst to the first of the next (30 in 4 cases), 0.1211 QRY a cycle
over 32,764 cycles. Every QRY got one response, 3,007 of them in the cycle
after the previous one. Cell ``qz`` of the QRY had been accumulated in 2,430
QRYs and cell ``qz + 1`` in 2,364 (both in 1,752), and the responses set bit
42 in 2,188 and bit 43 in 1,807. The CLR came in cycle 660 of the run, the
first ACC 405 cycles later, and the first QRY 778 cycles after the last ACC.

The workload test
-----------------

``+test=workload`` sends one CLR after reset and, 405 cycles later, 9,278 ACCs
on 322 random cells of the slice's parity, drawn from the run's seed in
columns of 1 to 4 cells along z. The ACCs run in rows over groups of 8 to 28
cells, each visit a run of 1 to 8 points drawn with the measured run counts as
weights, so 96.53% of the ACCs go to a cell already accumulated. The cycles
between ACCs are dealt from their measured counts in eleven ranges, each range
keeping its measured mean. 778 cycles after the last ACC, 3,968 QRYs follow in
the measured bursts, 31 cycles apart. Each QRY reads two cells that are both
accumulated, only the lower, only the upper or neither, in the measured
numbers. The bench checks every response and status cycle against its model as
in every other test, and the test fails unless it sent 9,278 ACCs and 3,968
QRYs and checked 3,968 responses.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``u_slice_sw`` in the top's workload run
     - ``test=workload,seed=13``
   * - ACC, cells, ACC to a cell already accumulated
     - 9,278, 322, 96.53%
     - 9,278, 322, 96.53%
   * - ACC a cycle, first to last ACC
     - 0.2838
     - 0.2837
   * - QRY, QRY a cycle
     - 3,968, 0.1211
     - 3,968, 0.1211
   * - cells with the cell above accumulated
     - 201
     - 196
   * - responses with bit 42, with bit 43
     - 2,188, 1,807
     - 2,323, 1,970
   * - cycles with ``cmd_ready`` low in the passes
     - 0
     - 0
   * - cycles of the run
     - 67,913 (the top's)
     - 66,687

The run took 0.15 to 0.43 s in the function checks, and the twelve runs
together 0.51 to 0.77 s against the design's 20 s. On its own it catches 44 of
the 49 caught mutants of the function check's draw. The five that it leaves
need a cell count of 512 or more, a command at a full FIFO, a CLR directly
behind an ACC or a stall on the write buffer (two), which this run does not
produce.

Runs of the testbench
---------------------

The testbench may have twelve runs and had twelve, so ``latency`` and
``stale`` now share one run (``+test=latency,stale +seed=8``). The base bench
runs tests named with commas one after another, as the ECO bench did, and a
later test starts from the settled slice without a reset. Each of the twelve
old runs was run against each caught mutant of the function check's draw, and
then 109 ordered pairs of tests as one run (no two ``random`` runs together,
and ``random`` second only as the plain ``+seed=10`` run). No pair lost a mutant that no other run
catches, and 47 pairs catch exactly what their two runs caught. Among them,
``stale`` after ``latency`` keeps its commands, responses, exact-latency
checks and CLRs equal to those of its own run and takes 14 cycles fewer,
without its power-up reset, and ``latency`` runs unchanged first. The same
pair shares a run in the ECO revision's bench.

.. list-table::
   :header-rows: 1

   * - Function check
     - Base before
     - Base after
     - ECO before
     - ECO after
   * - runs
     - 12
     - 12
     - 12
     - 12
   * - lines covered
     - 215 of 215
     - 215 of 215
     - 221 of 221
     - 221 of 221
   * - branches covered
     - 109 of 109
     - 109 of 109
     - 116 of 117
     - 116 of 117
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - ``bench_cycles``
     - 4,398
     - 66,687
     - 4,398
     - 66,687

Each mutant has the same verdict before and after in both revisions, and the
survivor is still the bit of the CLR word that reaches no port. "Before" is
commit 3180826, "after" commit be5ae4d, each with ``signoff run ... --only
lock,design,bench,coverage,mutants``.

The base bench also checks that ``cmd_ready`` is low in every cycle of a reset
(Slice interface, Commands), which only the ECO bench did before. A copy of
the slice whose FIFO resets ``cmd_ready`` to 1 fails all twelve old runs at
cycle 1 with the check, and passed all twelve without it.

Power
-----

Both figures come from ``signoff run signoff/gsu_slice.toml --only power`` on
a copy of the final database of release 1.0 (slice-route-7), in mode func at
TT, the protocol run at commit 3180826 and the workload run at commit be5ae4d.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - ``test=protocol,seed=1``
     - ``test=workload,seed=13``
   * - total
     - 43.11
     - 42.87
   * - internal
     - 24.70
     - 24.55
   * - switching
     - 1.32
     - 1.22
   * - leakage
     - 1.10
     - 1.10
   * - clock
     - 2.07
     - 2.02
   * - sequential
     - 1.52
     - 1.46
   * - combinational
     - 0.92
     - 0.80
   * - macro
     - 38.60
     - 38.58
   * - run length (ns), energy (nJ)
     - 4,397.5, 189.6
     - 66,686.5, 2,858.6

The macros give 90% of the total, and their figure comes from the fakeram
Liberty and the 2.0 mW added to each macro in the limits, so it hardly follows
the traffic. The rest falls by 0.23 mW, in the combinational (0.12),
sequential (0.06) and clock (0.05) power. Glitch power is left out, because
the activity comes from a run without cell delays.

``runs/signoff.csv`` took the new ``bench_cycles`` of both slice revisions and
the new ``power_mw`` of the base slice from ``--record`` runs of those checks
alone. The ECO slice's ``power_mw`` is still its protocol-run figure, 43.1145,
because the ECO slice's database was not built here. The static drop at the
new power, the gate-level runs of the new test and a whole sign-off of either
revision were not run.
