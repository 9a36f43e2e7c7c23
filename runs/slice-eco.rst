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

Sign-off of ``signoff/gsu_slice_eco.toml`` on this database passed every check
but ``record``, which has no row for the ECO configuration until a recorded
run writes one.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (slice-route-7)
     - ECO (slice-eco-1)
   * - setup WNS SS, sign-off (ps)
     - +53.1
     - +21.7
   * - hold WNS FF, sign-off (ps)
     - +10.4
     - +11.4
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
