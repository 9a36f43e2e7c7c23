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
sign-off) are therefore not reproduced here. Every thread count is pinned
in the Makefiles and in the stamps, the flow reads no directory listing,
its only random numbers come from fixed seeds, and the three builds on this
machine agree. The two machines part at the top's power grid, whose output
follows the environment of the process (below).

The release 1.0.1 run's top matched top-route-9 in the same way: its
floorplan to clock-tree databases are byte for byte equal, global route read
setup +7.9 ps and hold +14.6 ps, and its final DEF is equal. Its final DEFs
of both levels and both revisions equal those of release 1.0's checkout.

Stage digests against the other machine
---------------------------------------

The other machine's run gave the md5 of each of the top's stage outputs, of
the slice's synthesis netlist and of the slice's final DEF. The netlists are
compared with each ``(* src = "..." *)`` attribute removed where it stands
and its line kept. That way gives the other machine's slice netlist digest
(``6a3c8d15487abef0a5e1333f08321702``) from the release 1.0.1 run, while
deleting the whole attribute lines gives ``d903ce2c0b41fe29620d5683ac288219``.
The slice's final DEF is equal as well (``1ba7e3cbe6f1fb4638289eebd0b78ff7``).
The top's outputs compare as follows.

.. list-table::
   :header-rows: 1

   * - Stage output
     - Release 1.0.1 run
     - Other machine
     - Rerun here from the other machine's input
   * - ``1_synth.v``, without ``src``
     - ``2677bab0f0eed7e209cde8623753593f``
     - equal
     - not rerun
   * - ``2_1_floorplan.odb``
     - ``ef8cc330e91ec8122948310631c84489``
     - equal
     - not rerun
   * - ``2_2_pins.odb``
     - ``5687ca1adb09744bf4103cf8e9a74803``
     - equal
     - not rerun
   * - ``2_3_pdn.odb``
     - ``b5e1f240f17a02be3fb33afd5be43355``
     - ``4df2320c8a26a2d700062e1103507fe0``
     - ``4df2320c…`` with one variable added to the environment
   * - ``2_4_scan.odb``
     - ``c4c4fbed04f796f6c35f5fc67761e187``
     - ``e65a8e773d4a450a8e6a51909b1aa8b0``
     - equal to the other machine's
   * - ``3_1_global.odb``
     - ``3c4de76b6d06c6704371aa69f5288577``
     - ``eac500e1bf38f07079ae71f71e140484``
     - equal to the other machine's
   * - ``3_place.odb``
     - ``f585b196890e977ae5d08d103d6056ef``
     - ``5916556eb8301d25032ea2c7871a82ba``
     - equal to the other machine's
   * - ``4_cts.odb``
     - ``01550ca19c0b24043e8d6024cbef52ea``
     - ``7472e6d99e726e6e376d21ab24985e14``
     - equal to the other machine's
   * - ``5_1_grt.odb``
     - ``5f353362601752b4e4a14fde25d11825``
     - ``701f6749a33cbd6e9e66916fd4ea50da``
     - database differs by pin-access numbering, DEF and guides equal in
       both runs, with the other machine's figures (32,396 cells,
       5,479.8 um2, setup +7.2 ps, hold +14.8 ps at FF)
   * - ``6_final.def``
     - ``5a3f029c7af306a008e14b8b94ceaf6d``
     - ``d05f674597ff779b4c4559184e73a192``
     - not rerun

The first stage that differs is the top's power grid. Each rerun in the
last column started from the other machine's digest of the stage before and
was made twice, in the flow's environment and with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA`` added, and both runs gave the
same database (at global route the same DEF and guides). The placement
and clock-tree figures of the other machine (27,006 and 31,016 cells, setup
+9.4 and +5.2 ps, hold +13.1 and +3.9 ps) are also those of the release
1.0.1 run, and the two builds part visibly only at global route.

Power grid
~~~~~~~~~~

The grid stage was rerun alone from the release 1.0.1 run's pins database.
Its output depends on the environment of the process and not on the CPU.

.. list-table::
   :header-rows: 1

   * - Environment of the stage
     - ``2_3_pdn.odb``
   * - the shell's, with ``TOP_BUILD`` in this folder, on four cores or on one (``taskset -c 3``)
     - ``b5e1f240…``, as in the release 1.0.1 run
   * - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA`` added, or only ``-FMA``, or only ``-AVX2``
     - ``4df2320c…``, as on the other machine
   * - ``GLIBC_TUNABLEZ=glibc.cpu.hwcaps=-AVX2,-FMA`` added, which glibc does not read
     - ``4df2320c…``
   * - ``PDN_DUMMY`` of 1 or 1,000 characters added
     - ``b5e1f240…``
   * - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4`` added, with a longer build path
     - ``b5e1f240…``
   * - ``env -i`` with only the variables that the stage reads, from two checkouts whose paths
       differ by 30 characters, with and without a variable added outside
     - ``4df2320c…``

Turning off glibc's FMA math path first matched the other machine's digest,
but a variable that glibc ignores did the same, and the same tunable with
another build path did not. The grid stage therefore depends on the
contents of its environment (and the lengths of the paths that it is
given), not on the CPU's instruction set. Which part of the grid generator
follows it was not found. An order that follows heap addresses would behave
this way, but that was not checked.

Written as DEF, the two grids differ in one VDD strap on M5 in the channel
between ``u_linebuf1`` and ``u_linebuf2`` (y from 89.887 to 134.753 um),
which lies at x = 42.108 um in the release 1.0.1 run and at 42.204 um on
the other machine, with its 8 vias up to M6 and its 84 via stacks down to
the M2 rails. Every later stage of the top moves with it.

Fix
~~~

The grid stage now runs under ``env -i`` with only the variables that it
reads (``PATH`` reduced to the directory of ``openroad`` and the system
directories, ``PLATFORM_DIR``, ``VT_TAGS``, ``DONT_USE``, the four
``TOP_M7_*`` settings and ``TOP_BUILD``), and its stamp holds that list, so
a built folder runs the grid again. Run by the flow's own recipe in this
checkout, again with two unused variables added outside, and from the
second checkout, the fixed stage gave ``4df2320c…`` each time, the other
machine's database.

The release 1.0.1 top was built with the grid of ``b5e1f240…``. With the
fixed environment this machine builds the other machine's grid, so the
top changes from the grid on and must be built again and signed off. On the
other machine that top needed 35 hold buffers in the routed-wire stage and
read setup +5.6 ps and hold +0.9 ps at sign-off. The other stages still run
in the caller's environment. Scan insertion, placement, the clock tree and
global route gave the same layout here with and without the added variable,
but only on this input.

``make digests`` writes ``runs/stage-digests.csv`` with the md5 of every
stage file of both levels and both revisions, the host's CPU model, core
count, glibc version and tool versions. Each database is also written as
DEF, and each global route as guides, because from global route on the
databases hold pin-access pattern numbers in thread order. The netlists are
taken without their ``src`` attributes, as above. A build elsewhere that
runs it can name the first stage that differs. Run on the release 1.0 and
release 1.0.1 builds of this machine, it gives the same digest for every
netlist, view, DEF and guide file, and differs only for the databases from
global route on. ``make digests-bad`` checks that a missing stage file
fails the script.
