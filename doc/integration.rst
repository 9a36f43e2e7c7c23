Integration notes
=================

Gibli-GSU is delivered as the hard block ``gsu``, 363.00 x 224.78 um, with
four copies of the hardened slice ``gsu_slice`` (174.96 x 86.85 um) inside it.
The chip places the block with its inputs on the west edge, its points on the
east edge, and APB, clocks, resets and test ports on the south edge.
``make handoff`` collects every view of both levels and both revisions in
``build/handoff``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west, within the spine, north to south
     - ``occ_``, ``pix_``, ``patch_``
   * - east, within the spine
     - ``pt_``
   * - south, in the channel between the southern slices
     - APB, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``; ``clk`` on the centre line and ``pclk`` 1 um west of it,
       both on M5 tracks

The port budgets that the block's sign-off assumes are 400 ps of input delay
on the pixel and occupancy ports, 500 ps on the patch port, 450 ps of output
delay on the point port and 4 ns on the APB port, each against the mean clock
arrival at the block's own registers. The inputs see a ``BUFx4_ASAP7_75t_R``
driver and the outputs 10 fF.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``gsu``, ``gsu_slice``
     - ``make views-top``, ``make views-eco-top`` (both levels of a revision)
   * - LEF abstract
     - ``gsu``, ``gsu_slice``
     - the same
   * - Liberty, one file for each corner
     - ``gsu``, ``gsu_slice``
     - the same, each corner in its own session
   * - Verilog netlist
     - ``gsu``, ``gsu_slice``
     - the same
   * - SPEF
     - ``gsu``, ``gsu_slice``
     - the same
   * - SDC for each mode
     - ``gsu``, ``gsu_slice``
     - ``flow/constraints`` for the base, ``build/eco/flow/constraints``
       (``make eco-sources``) for the ECO revision

The base views are in ``build/gsu_slice`` and ``build/gsu``, the ECO
revision's in ``build/eco/gsu_slice`` and ``build/eco/gsu``.

Timing views of the SRAMs rest on the fakeram models, which have one typical
view, so every figure derived from them is an estimate.

Power
-----

The block's supply pins are on M7, and M8 and above belong to the chip. The
chip feeds the block from M8 straps, which run east to west (M8 is a
horizontal layer) at a pitch of 40 um, alternating ``VDD`` and ``VSS``, with
the first ``VDD`` strap 20 um above the block's south edge. Each net therefore
has a strap every 80 um.
The block's static drop analysis takes its sources at the crossings of those
straps with the top's M7 straps. The static drop budget of 3% of the supply is
split into 2.0% for the top's grid and 1.0% inside each slice, because the
drops of the two levels add.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are synchronized inside the
block on both edges. After power-up each reset may be asserted and released
at any time, for at least 8 cycles of ``clk`` and 4 cycles of ``pclk``. At
power-up both clocks must run, and ``rst_n`` must not rise before
``presetn`` has been low at 4 rising edges of ``pclk``. ``test_mode``
bypasses both synchronizers.

Test
----

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` selects
shift and opens every clock gate through its test enable. The block has 21 scan chains: 16 through
the slices (four in each, of 625 or 626 flops in the base revision and 627
or 628 in the ECO revision), four on ``clk`` in the top and one on
``pclk``. Shift runs at 100 MHz. The chains of ASAP7's scan flop
invert, so a chain's output is the input or its complement, as listed by the
scan shift check (``make scan-top-check``).

Spare cells
-----------

Each slice holds 119 spare cells in two groups placed among the logic that
they serve: 78 in the accumulate group and 41 in the status group, NAND2,
NOR2, inverters, XOR2, AOI22, AO22, BUFx2 and scan flops on ungated ``clk``
leaves, with inputs tied low. The ECO revision takes 27 spare gates and
7 spare flops of each slice, which leaves 85.

Revisions
---------

The base revision and the ECO revision have the same pins, outline, power
grid and clock tree. In the ECO revision a point that misses a valid entry of
fewer than four points replaces it, the evicted count is added to the slice's
drop counter (``sts_drop``), and ``sts_flags[4]`` of each slice carries the
sticky replace flag, read through ``FLAGS`` bit 8k + 4. The base revision
holds ``sts_flags[7:4]`` at 0, and its top constraints hold those slice
outputs at 0; the ECO revision's hold only bits 7 to 5. The slice's Liberty
views of the ECO revision time ``sts_flags[4]``, and the top's netlist,
placement and wiring are the base's.

Each ECO slice has seven more scan flops than the base, each on a former spare
scan flop: the evicted count (``u_status/evicted[1:0]``), ``REPLACE``
(``u_status/replace_flag``) and four valid bits of the update register and the
write buffer (``u_accum/update_entry[0]``, ``u_accum/slot_entry[0]``,
``[58]`` and ``[116]``), which the revision's synthesis keeps. The ECO
slice's abstract has the base's outline and pin names. It differs in the
shape of pin ``sts_drop[2]``, where the pin's own rerouted wire is joined to
it, and in the obstructions of the pin strip along the south edge (58 M4 and
18 M5 rectangles, against 27 and 5), which are the new wires of the slice
there. The top's wires keep clear of them.
