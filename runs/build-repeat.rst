Repeated builds from empty folders
==================================

One ``RELEASE=1 make signoff`` of release 1.0 (commit 3180826) in a clean
checkout with an empty build folder, on another machine of the same kind,
gave a top whose global route read setup +7.2 ps and hold +14.8 ps, against
+7.9 and +14.6 ps in run top-route-9. Its routed-wire stage then found hold
at -2.5 ps at FF and added 35 hold buffers, where top-route-9 needed none.
That run's databases are not available here, so the builds below compare
stage outputs on this machine.

Builds compared
---------------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Folder
     - What was built from empty
   * - top-route-9
     - db2b724
     - the release 1.0 checkout, copied to the working build
     - both levels, by ``make signoff``
   * - repeat-top
     - 3180826
     - a new checkout at another path
     - the top, by ``make final-top``, with the slice's results of
       slice-route-7 copied in (114 minutes, 6 and 12 threads as pinned in
       the Makefiles, with other jobs running)
   * - release-1.0.1
     - b1d91a2
     - a new checkout, empty build folder
     - both levels and both revisions, by ``RELEASE=1 make signoff``

No input of any base stage changed between db2b724 and b1d91a2 except the
routed-wire stage's script (commit 55aee96), whose output is compared
below as well.

Results
-------

Each stage's output was compared byte for byte, and where that differed,
as DEF written from the database and as the list of global-route guides.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top, repeat-top against top-route-9
     - Slice, release-1.0.1 against slice-route-7
   * - synthesis netlist
     - equal except the ``src`` attributes, which hold the checkout's path
     - equal except the ``src`` attributes
   * - floorplan, pins, grid, scan, global and detailed placement, clock tree
     - databases byte for byte equal
     - databases byte for byte equal
   * - global route
     - DEF and all 342,788 route guides equal, database differs
     - DEF and route guides equal, database differs
   * - detailed route, routed-wire stage, final
     - DEF equal, database differs
     - DEF equal, database differs
   * - GDS and SPEF
     - equal except the date fields (1,744 bytes of the GDS, the SPEF's
       ``*DATE`` line)
     - not compared
   * - views
     - not compared
     - LEF, the three Liberty models and the netlist byte for byte equal

The databases differ from global route on only in how ``pin_access``
stores its results. It builds the access patterns of each master in
parallel threads and numbers them in the order in which the threads finish,
so one master's patterns can be stored in another order and an instance can
hold another index into them. The access points that each instance pin
uses are the same in both builds (every pin of the 36,890 top instances
compared after global route, where 5 instances hold another index), and so
are the guides, the wires and the vias. The detailed
router computes pin access again in its own session. This stage does not
repeat byte for byte, and its difference reaches no later stage's layout.

The routed-wire stage of repeat-top read hold +1.1 ps at FF on the
extracted wires and passed the routed database on, as in top-route-9. The
top's figures of the other machine's run (setup +5.6 ps, hold +0.9 ps at
sign-off) are therefore not reproduced here. The cause of that difference
was not found here. Every thread count is pinned in the Makefiles and in
the stamps, the flow reads no directory listing, its only random numbers
come from fixed seeds, and the three builds on this machine agree.

The release 1.0.1 run's top matched top-route-9 in the same way: its
floorplan to clock-tree databases are byte for byte equal, global route read
setup +7.9 ps and hold +14.6 ps, and its final DEF is equal. Its final DEFs
of both levels and both revisions equal those of release 1.0's checkout.
