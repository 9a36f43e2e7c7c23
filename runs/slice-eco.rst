Slice layout ECO
================

Run slice-eco-1 took the final database of slice-route-7 (the base revision
signed off from the clean checkout) through ``make eco-slice`` at commit
163d058: synthesis of the patched RTL with the base's settings, the patch by
``flow/scripts/eco_patch.py``, placement of the new cells with every other cell
locked, rerouting of the touched nets, fill, stream and the three timing views,
each corner in a session of its own. Every figure rests on the fakeram models,
so all are estimates.

The patch
---------

Synthesis of the patched RTL and of the base RTL with the same settings gives
netlists that differ well beyond the change, because gate names are
renumbered. The patch therefore compares the two netlists by simulation
signatures (16,384 random patterns with every register, macro output and
input port free) at every register input, clock-gate enable, macro input and
output port, and copies in only what differs::

    endpoints: 3211 compared, 102 changed, 7 new registers
    scan chains: 627 627 627 628 flops
    check: the patched netlist equals the revised one at all 3187 endpoints on 16384 patterns of another seed
    cells: 106 new, 27 spare gates and 7 spare flops taken, 53 removed

The largest single edit moves 42 loads of the base's ``valid`` decision in
``u_accum`` to the revised allocate decision. The drop counter's 31 changed
bits take copied cones. The seven new registers go on spare scan flops, each
renamed to the register it holds so that the equivalence check pairs it:
``evicted[1:0]`` and ``replace_flag`` on the status group's spares, and four
valid bits of the update register and the write buffer, which the base's
synthesis had removed as constant and the revision's keeps, on the accumulate
group's spares. The spares hang on free clock leaves, so the four valid bits,
which the revision gates, hold their value through a mux. The signature
comparison is no proof, and the equivalence check of sign-off is.

Routing
-------

The probe of this stage before commit 163d058 ended with 313 router markers,
175 of them on kept clock nets. The router reads a kept net under a
non-default rule as if every piece carried the rule, also the pin-access
pieces that it drew at default spacing, exactly as at the top
(``top-route.rst``). With the rule taken off the 54 kept clock nets during the
route and put back afterwards, the route converged in four passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1181 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 154 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 94 violations.
        Completing 100% with 0 violations.
    eco: 392 nets touched by the patch and 0 more freed for the router rerouted

The whole stage took 598 s on 8 threads, and no pin lost its access point
(DRT-1231), so the retry path did not run.

Results
-------

Sign-off of ``signoff/gsu_slice_eco.toml`` on the database of slice-eco-1
passed every check but ``record``, which has no row for the ECO configuration
until a recorded run writes one. The table below gives the final run,
slice-eco-3, whose patch and cell counts are the same as slice-eco-1's and
whose route differs only near the pins (next section).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (slice-route-7)
     - ECO (slice-eco-3)
   * - setup WNS SS, sign-off (ps)
     - +53.1
     - +24.1
   * - hold WNS FF, sign-off (ps)
     - +10.4
     - +10.5
   * - accumulate loop slack SS, flow report (ps)
     - 205.5
     - 82.7
   * - port skew, worst corner (ps)
     - 7.0
     - 6.7
   * - clock-pin slew TT (ps)
     - 24.2
     - 24.4
   * - static IR drop, VSS (%)
     - 0.42
     - 0.42
   * - router markers
     - 0
     - 0
   * - cells added, removed, resized (sign-off)
     -
     - 117, 94, 1
   * - nets rerouted (sign-off)
     -
     - 652

The worst setup path of the ECO runs from ``rst_n`` to the enable of the
status group's clock gate, whose logic the drop counter's new cones widened.
The accumulate loop lost 122.8 ps to the new allocate term and keeps 82.7 ps,
above the 50 ps that the specification reserves.

Sign-off counts 34 more removed cells than the stage's own list (60), as many
as the spare gates (27) and spare flops (7) that the change takes, and 652
rerouted nets against the stage's 392. Neither difference was traced further.
Both counts of changed instances stay within the specification's 250 (212 in
all by sign-off's figures).

Own checks on the ECO database: the clock-leaf check passed for all seven new
flops (each reaches ``clk`` through seven buffers and no clock gate) and
failed on its planted flop behind ``u_status/_300_``, and the scan shift
passed on the four chains of the ECO stitch list (627, 627, 627 and 628
flops).

The top's wires over the slice
------------------------------

The routed top of the ECO revision (the base's routed top with the ECO slice
abstract) failed sign-off's routing check on slice-eco-1 with 11 markers, each
between a new wire of the slice and a wire of the top::

    fail rules/Metal_Spacing/M4: 3 ... inst:u_slice_se and net1308 at 208.929 87.303 um, ...
    fail rules/Short/M4: 8 ... inst:u_slice_nw and rsp_data[32] at 158.481 137.301 um, ...

The slice's abstract leaves M4 to M6 open within 0.5 um of the die's edges,
so that the top can reach the pins, and shows only the pins and their own
wires there. The top runs M4 wires along that strip under the M5 pins. The
base slice had one internal M4 wire in its south strip, where the top had
none, but the ECO placed the drop counter's new cones next to the status
pins, and the router took the strip for 29 M4 and 12 M5 pieces of internal
nets.

Run slice-eco-2 closed the strips on M4 to M6 with obstructions during the
route, open only within 0.1 um of pins and kept wires. One kept pin net
(``sts_drop[21]``) then ended 62 nm from an obstruction with a patch
rectangle that the wire path iterator does not return, and the router could
not mend the spacing marker in 64 passes. With 0.2 um the route was clean,
but 10 internal M4 pieces still found room inside the openings, and the top
failed with 11 markers again.

Run slice-eco-3 takes the obstructions from the top itself:
``flow/scripts/eco_top_wires.tcl`` folds every wire and via of the base's
routed top over any of the four slices into the slice's frame (858 boxes on
M4 to M6), and each stands as an obstruction while the slice is routed, cut
back to 0.06 um from the slice's own pins and kept wires on its layer, where
the top connects to a pin. The obstructions are removed before the database
is written.

The route converged in four passes again (1,184, 147, 81 and 0 markers)::

    eco: 246 obstructions from the top's wires, 629 boxes at the pins left out and 29 cut back from kept wires

A first version that cut the top's boxes back from the pins instead of
leaving them out, with a margin of 0.06 um, stopped at 15 spacing markers on
M5, each between a kept pin wire and an obstruction, because the router's
patch rectangles on the pin wires reach beyond that margin. In slice-eco-3 the
south strip still holds new M4 and M5 pieces of 15 internal nets (between
x = 116 and 156 um, read from the DEF), but they keep clear of the top's
wires, and the routed top of the revision passed sign-off's routing check
with no marker (``top-eco.rst``). The recorded sign-off run of slice-eco-3
at commit adc7f91 gave SIGNOFF PASS with 29 checks passed::

    SIGNOFF PASS gsu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The abstract of the revision differs from the base's in one pin,
``sts_drop[2]``, whose own wire in the strip, which the abstract joins to the
pin, was rerouted (the pin itself is unchanged, ``[frozen]`` pins), and in the
strip's obstructions, which the abstract draws from the slice's wires there:
58 rectangles on M4 and 18 on M5, against 27 and 5 in the base.

Gated base: slice-eco-4 and slice-eco-5
---------------------------------------

The functional change was redone by the same script on the gated base
(slice-gate-3, with the routed top top-gate-1 for the top's wires). Run
slice-eco-4 took the spares as before and routed with 0 router markers, but
its final report read setup -23.9 ps at SS on one endpoint::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_status/sts_drop[25]$_SDFFCE_PN0P_
        29   19.4  155.0  133.0  911.7 ^ u_status/_188_/Y (AND2x2_ASAP7_75t_R)
         9   10.9  122.0   74.6  986.3 v u_status/_292_/Y (INVx1_ASAP7_75t_SL)
         1    3.5  109.7   79.5 1065.8 ^ eco_status_404/Y (AOI211x1_ASAP7_75t_R)
                                  -23.9   slack (VIOLATED)

The script's setup repair had taken this path to +7.6 ps on placement
estimates with a margin of 0, so the estimates read it 31.5 ps better than
extraction. The repair now keeps ``ECO_SETUP_MARGIN`` = 40 ps. In
slice-eco-5 it resized four cells of that path (``input927``,
``u_status/_188_``, ``_196_`` and ``_292_``) besides the spare inverter.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, SS and FF)
     - slice-eco-4
     - slice-eco-5
   * - setup WNS SS (ps)
     - -23.9
     - +44.9
   * - hold WNS FF (ps)
     - not read
     - +5.9
   * - accumulate loop slack SS (ps)
     - 65.2
     - 104.2
   * - cells added, removed, resized
     - 116, 62, 2
     - 116, 62, 5
   * - router markers
     - 0
     - 0

The loop keeps 104.2 ps against the 50 ps that the ECO database needs, and
the base loses 89.9 ps of loop slack to the change (194.1 to 104.2 ps),
against 122.8 ps in release 1.0. The top of the revision needed no change
(0 cells added, resized or moved), as before. The ``[frozen]`` exceptions of
``signoff/gsu_slice_eco.toml`` were taken from slice-eco-5's
``eco_counts.txt``.
