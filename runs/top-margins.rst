Top hold and port-skew margins
==============================

Release 1.0.1 signed off the top (run top-route-9) with hold +1.7 ps at FF
and a port skew figure of 49.2 ps. The next release needs hold of at least
+5 ps at FF and port registers within 40 ps of the mean arrival, and the fix
must hold for another machine's build of the same inputs, which read hold
+0.9 ps and port skew 49.5 ps. This record reads both margins on the release
run's databases, gives their cause, the change to the routed-wire stage
and a change to the clock tree that was tried and not kept. Every figure rests on the
fakeram models and the slice's views, so all are estimates.

Hold at FF
----------

Sign-off's worst hold path at FF is a scan hop in ``u_pass_ctrl``:

.. code-block:: text

   279.7 ^ u_pass_ctrl/npatch[4]$_SDFFCE_PN0P_/CLK     (gated leaf of u_pass_ctrl/_1321_)
   349.6 v u_pass_ctrl/records_taken[5]$_SDFF_PN0_/SI  (after hold4543, hold3430)
   348.8 ^ u_pass_ctrl/records_taken[5]$_SDFF_PN0_/CLK (plain-register tree, behind delaybuf_80 to _87)
     1.7   slack (MET)

The capture register's clock runs 69 ps behind the launch register's. It
hangs on the tree of the 272 plain (ungated) registers, which the tree
builder delays behind a chain of eight BUFx12 to balance them against the
gated subtrees. On the timer that tree lands 8 to 49 ps after the mean at FF
(mean +28 ps), while the ``u_pass_ctrl`` gated leaves land 22 to 38 ps before
it.

The path is one of nine endpoints below 5 ps at FF on the final database.
The others are SRAM data, address and write-enable inputs of the line
buffers and the patch table, and scan hops into the gather FIFOs. Repair at
global route had left every one at its 15 ps margin (+14.6 ps at FF on its
own estimate), and detailed routing took 13.5 ps of it back (+1.1 ps at FF
in the flow's report of the extracted wires). The routed-wire stage, the only stage that sees
extracted wires, repairs hold only below its floor of 0 ps, so it passed the
routed top on unchanged. On the other machine the stage did repair, to its
6 ps margin with 35 buffers, and sign-off read +0.9 ps, so legalizing the
buffers and rerouting their nets lost 5.1 ps.

The stage now repairs whenever hold reads below 6 ps at a corner (the goal
of 5 ps and 1 ps for the difference between the flow's report and sign-off,
which read +1.1 and +1.7 ps on the same database), and it repairs up to
12 ps (the floor and the 5.1 ps lost after the repair on the other machine).

Port skew
---------

Sign-off's ``port_skew_ns`` is the largest figure of every mode. The 49.2 ps
is the shift mode's, whose limit is 5% of its 10 ns period (500 ps). At speed
(func and capture) the port registers lay within 29.5 ps (SS), 26.2 ps (TT)
and 27.7 ps (FF) of the mean, against the specification's 50 ps:

.. code-block:: text

   port_skew/func/SS/clk   0.02945 ns (at most 0.05), u_regs/u_snapshot/snapshot[159]$_DFFE_PP_/CLK; 0 of 403 over
   port_skew/shift/TT/clk  0.049154 ns (at most 0.5), u_distributor/u_point_skid/in_ready$_SDFF_PN0_/CLK; 0 of 1075 over

In shift ``test_mode`` is high, so ``rst_n`` and ``presetn`` reach the
synchronously reset registers directly, and 1,075 registers count against
403 at speed. The flow's port-register moves (``gsu_port_skew.tcl``) trace
only the at-speed set. Every one of the 13 shift registers beyond 40 ps hangs
on the plain-register tree: the distributor's point skid and clear flags at
(167, 108) um at +49.0 ps (FF), the pass controller's status registers at
(178, 98) um at +45.6 ps and the core reset synchronizer at (184, 68) um at
+45.1 ps. The late side of that tree is its branch ``clkbuf_2_2__f``, which
reaches from x = 178 to 283 um. Both margins thus come from the same tree:
the tree builder's delay chains, sized on its own estimate, leave the
plain-register subtree late and some gated subtrees early on the timer.
Moving the shift set's outliers needs a change of the tree or of the
port-register moves, and neither is in the flow yet.

Delay chains (tried, not kept)
------------------------------

A step after the tree took each of the tree builder's delay chains from the
root down, measured the registers below it at both corners, and removed
whole buffers or added up to two where that brought the subtree nearer the
top's mean. It ran before the SRAM, slice and port-register branches were
hung. Two versions were tried from the release's placement. The first
balanced each subtree's mean and took two BUFx12 off the plain-register
chain. It matched the registers by a name form that missed every register
of a bus, so it judged the subtrees on part of their registers. The second
matched them all, balanced each subtree's earliest and latest register,
took one buffer off that chain and changed 20 more chains by one buffer.
The plain-register subtree lay about 10 ps further after the mean at FF
than at SS, and a BUFx12 of its chain is 19.6 ps at SS against 12.9 ps at
FF, so no number of buffers puts it on the mean at both corners.

The second version brought the shift figure from 47.6 to 38.8 ps at the
tree and from 45.1 to 34.3 ps at global route, but the at-speed figure rose
from 25.8 to 34.2 ps at global route, on early skid registers of
``u_pix_skid``, and both versions broke timing at global route.
The port budgets count from the register nearest the mean at every corner,
and on the trimmed trees that register lay 19 to 30 ps after the mean at SS
(against 0.5 ps in the release). The path from ``patch_valid`` into the
clock gate ``u_pass_ctrl/_1319_``, the release's worst setup path, then
missed by 15.9 and 24.0 ps at SS, and the second version also left hold at
+1.2 ps at FF after repair. The step is therefore not in the flow. Its patch
is kept in the trial folder (``cts-chains.patch``).

Trials
------

The trials ran in ``/var/cache/gsu-margins`` on copies of the release run's
databases and slice views (``/var/cache/rel-build``), at 6 threads, with
the flow's stage scripts started directly.

- eco-margins-1: the routed-wire stage with the new floor and margin on the
  release's routed top (``ecotrial``), then finishing and sign-off's timing
  and clocks checks (``signoff-eco1``). The repair inserted 96 hold buffers,
  the router rerouted their 192 nets and ended with no marker.
- cts-chains-1 and cts-chains-2: the tree with the mean-balanced and the
  extreme-balanced chains (``gsu`` and ``trial2``), through global route.

Port figures at the tree and at global route are the earliest or latest
port register against the mean, measured as sign-off counts the registers,
on the placement and global-route estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1
     - eco-margins-1
     - cts-chains-1
     - cts-chains-2
   * - hold FF, sign-off (ps)
     - +1.7
     - +11.7
     -
     -
   * - setup SS, sign-off (ps)
     - +8.2
     - +8.1
     -
     -
   * - port skew, func and shift, sign-off (ps)
     - 29.5, 49.2
     - 29.2, 49.1
     -
     -
   * - hold buffers added after routing
     - 0
     - 96
     -
     -
   * - setup SS, hold FF at the tree (ps)
     - +5.2, +3.9
     -
     - +27.3, +3.0
     - +11.8, +5.0
   * - port skew at the tree, func and shift (ps)
     - 24.1, 47.6
     -
     - 22.2, 43.4
     - 26.7, 38.8
   * - setup SS, hold FF at global route (ps)
     - +7.9, +14.6
     -
     - -15.9, +13.7
     - -24.0, +1.2
   * - port skew at global route, func and shift (ps)
     - 25.8, 45.1
     -
     - 23.0, 52.2
     - 34.2, 34.3
   * - hold buffers at the tree, at global route
     - 1,474, 2,523
     -
     - 1,367, 2,241
     - 1,338, 2,271

Not run
-------

The new settings of the routed-wire stage were tried on the release's routed
top only, where the repair lost 0.3 ps of its margin in the reroute, and not
on the other machine's. The stage still writes its database without checking
the hold it reads after the reroute. The shift figure stands at 49.1 ps, so
the goal of 40 ps is not met, although the at-speed figure of 29.2 ps is. The
tree trials were not routed. The slices were not rebuilt.
