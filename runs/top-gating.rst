Top with gated SRAM clocks
==========================

Run top-gate-1 rebuilt the top from synthesis with the six gated top SRAMs
and the views of the gated slice (slice-gate-3). Each SRAM gate stands beside
its macro's clock pin, and its clock pin hangs on the branch that the tree
step chooses for the SRAM pair, now judged at the SRAM pin behind the gate.
The grid stage ran under the fixed environment of ``flow/Makefile.top``
(``runs/build-repeat.rst``) and gave the same database as under make's own
environment in this build folder. The routed-wire stage ran with its new hold
floor of 6 ps and margin of 12 ps (``runs/top-margins.rst``). Timing is at SS
for setup and FF for hold, from the flow's stage reports, and rests on the
fakeram models and the slice's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - SRAM clock arrival SS (ps)
   * - placement
     - 27,076
     - 4,873.1
     - +67.2
     - +13.4 (ideal clocks)
     -
     - ideal
   * - clock tree
     - 31,456
     - 5,407.1
     - +25.2
     - -3.1
     - 1,771
     - 556.1 to 580.9
   * - global route
     - 32,676
     - 5,496.6
     - +11.7
     - +14.5
     - 2,641
     - 543.7 to 595.5
   * - detailed route (extracted)
     - 32,676
     -
     - +45.6
     - +2.2
     - 2,641
     -
   * - routed-wire stage and final
     - 32,726
     - 5,500.2
     - +45.5
     - +12.0
     - 2,672
     - 519.4 to 562.3

The tree step's hold of -3.1 ps is repaired at global route as before. The
detailed route ended with 0 router markers. Its extracted hold of +2.2 ps at
FF was under the new floor, so the routed-wire stage repaired hold to its
12 ps margin with 49 hold buffers (31 more in the final count, after the
buffers that the repair replaced), rerouted 100 nets in one router run and
ended at +12.0 ps. In release 1.0.1 the same stage read +1.1 ps and passed
the database on unrepaired. The SRAM gates' enables keep 472.9 ps of setup
slack, and the SRAM clock pins see 29.1 ps of slew at SS.

The top's mean register arrival at SS is 520.4 ps at detailed route, so the
SRAMs arrive from 1 ps before to 42 ps after it. The setup slack of +45.5 ps
against release 1.0.1's +8.2 ps comes with the grid and placement that the
changed netlist gave. No single cause was isolated.
