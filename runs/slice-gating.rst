Slice with gated SRAM clocks
============================

Release 1.1 gives each of the slice's eight macros a clock gate of its own in
its SRAM wrapper. The gate stands in the channel beside the macro's clock
pin, and its clock pin is hung on the register tree where the macro pin was.
Three runs of the slice from synthesis decided the gate cell and the macro
branch of the tree. Timing is at SS from the flow's stage reports, and every
figure rests on the fakeram models.

slice-gate-1: ICGx5_ASAP7_75t_R under the old branch
-----------------------------------------------------

The first run (commit 1bd3df7) used ``ICGx5_ASAP7_75t_R`` and kept the release
1.0 branch: a buffer at the foot of each channel, a second one at the top of
the channel, then the pair's two gates. At global routing the loop had lost
52 ps against release 1.0.1 (148.0 against 200.1 ps), and the loop report
showed why::

     1    8.7   27.1   99.0  181.9 ^ clkbuf_macros_0_foot/Y (BUFx12_ASAP7_75t_SL)
     2    5.7   15.1   32.0  213.9 ^ clkbuf_macros_0/Y (BUFx12_ASAP7_75t_SL)
     1   25.4   85.1   66.6  280.5 ^ u_bank0_mem0/u_gate/u_cell/GCLK (ICGx5_ASAP7_75t_R)
                64.1    3.0  283.6 ^ u_bank0_mem0/u_mem/clk (fakeram_256x64)

The x5 RVT gate takes 66.6 ps to the 25 fF pin, which the top-of-channel
buffer no longer drives, and it saves only 14 ps there. The run was stopped
during detailed routing. ``ICGx8DC_ASAP7_75t_SL`` drives the same load in
27 ps at SS by its Liberty table, against 51 ps for the x5 LVT gate and 43 ps
for the x8 RVT gate, and it replaced the x5 RVT gate in the wrapper.

slice-gate-2: ICGx8DC_ASAP7_75t_SL under the old branch
--------------------------------------------------------

With the x8 SLVT gate the gate's delay fell to 30.9 ps, but the loop kept
163.6 ps at global routing, under the 175 ps that the ECO needs. The worst
loop path started at bank 0 macro 0, the westmost pair, whose foot buffer
sits 128 um of wire from the root buffer beside the clock port (106.6 ps).
The top-of-channel buffer, needed for two 25 fF pins in release 1.0, now
drove two gate clock pins of about 1 fF for 34.7 ps. It was removed, so
that the foot buffer drives the channel wire to the two gates. The run was
stopped during detailed routing.

slice-gate-3: without the top-of-channel buffer
-----------------------------------------------

This run (commit fedbefd) went to GDS and views. Sign-off passed every check
but the record, whose figures moved with the change (power 22.10 mW against
the recorded 42.87 mW, setup slack +73.9 ps against +53.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - release 1.0.1
     - slice-gate-1 (global route)
     - slice-gate-2 (global route)
     - slice-gate-3 (global route)
     - slice-gate-3 (final)
   * - accumulate loop slack (ps)
     - 200.1 (global route), 205.5 (final)
     - 148.0
     - 163.6
     - 198.2
     - 194.1
   * - macro clock arrival (ps)
     - 223 to 241 (final)
     - 254.8 to 283.6
     - 224.2 to 257.8
     - 206.4 to 222.4
     - 184.1 to 202.2
   * - macro clock slew (ps)
     - not reported
     - 64.7
     - 32.1
     - 33.0
     - 29.1
   * - gate enable slack (ps)
     - no gates
     - 350.6
     - 295.4
     - 266.9
     - 324.7
   * - setup WNS (ps)
     - 33.2 (global route), 53.1 (final)
     - 29.6
     - 21.8
     - 21.9
     - 61.6
   * - hold WNS at FF (ps)
     - 15.0 (global route), 10.4 (final)
     - 14.0
     - 14.4
     - 14.5
     - 10.9
   * - standard cells
     - 15,553 (final)
     - 16,041
     - 15,862
     - 15,695
     - 15,695
   * - cell area (um2)
     - 2,204.8 (final)
     - 2,243.3
     - 2,230.5
     - 2,217.5
     - 2,217.5

The macros now arrive about 40 ps before release 1.0's window. The loop,
which starts at the macro clock pins, is the path that gains. The macro
inputs' setup paths, which end there, keep 78.8 ps at worst (``addr_in`` of
bank 0 macro 3, from the FIFO count, final database with its SPEF), and the
slice's worst setup path is a port path at 61.6 ps. The window is stated in
the specification.
