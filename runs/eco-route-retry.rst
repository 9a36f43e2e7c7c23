ECO route retry
===============

Both layout ECO stages route a database in which every net that the change
leaves alone keeps its wire: the top's routed-wire stage
(``flow/scripts/gsu_eco.tcl``, ``make eco-top``) and the slice's functional
ECO (``flow/scripts/eco_slice.tcl``, ``make route-eco-slice``). The router
computes pin access again in each run, so a kept wire can reach a pin at a
point where the pin no longer has an access point. The router then stops and
names the pin::

    [ERROR DRT-1231] Pin u_query/_4280_/Y does not have access point

Each stage reads these lines from its own router log, takes the wire off the
named pin's net and routes again, at most ``TOP_ECO_ROUTE_ATTEMPTS`` (4) or
``ECO_ROUTE_ATTEMPTS`` (3) router runs in all. No run of either stage had met
DRT-1231, so the runs below plant it in copies of release 1.0's databases.
Every run used 4 threads (``openroad -threads 4``), one run at a time, and
every timing figure rests on the fakeram models, so all are estimates.

The plant
---------

``tests/cases/access_point_fault.py`` adds one V1 via to the wire of a kept
net, on the lower end of the M1 bar of one of its pins. The router's first
pass works in boxes of 7 by 7 global-routing cells (3.99 um on both levels),
and the chosen bars end 3 nm below such a box edge. The via, 2 nm below the
edge, connects the net to the pin inside the lower box, while every access
point of the pin lies above the edge. This is the state in which a kept wire
meets a pin whose access changed. The via belongs to the net's wire, so
freeing the net removes it, and the next router run routes the net from its
guides.

The top's routed database needs no repair at the release's hold floor and is
then passed on without a router run, so the top runs used
``TOP_ECO_HOLD_FLOOR=6``, as the repair run of ``top-route.rst`` did. Each
stage ran its script unchanged, with the settings that make exports, on a
planted copy of its input: slice-route-7's final database with the release's
ECO netlist at the slice, and top-route-9's routed database at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Planted pin
     - Net
     - Via (um)
   * - retry-slice-1
     - slice ECO
     - ``u_query/_4280_/Y``
     - ``u_query/_2145_``
     - 107.541, 51.868
   * - retry-slice-2, retry-slice-3
     - slice ECO
     - ``u_query/_3635_/Y``
     - ``u_query/_1610_``
     - 126.549, 15.958
   * - retry-top-1
     - top routed-wire
     - ``u_frontend/u_lines/_1734_/Y``
     - ``u_frontend/u_lines/_0465_``
     - 57.969, 123.688
   * - retry-top-2, retry-top-3
     - top routed-wire
     - ``clkbuf_0_u_frontend\/u_occ_skid\/_149_/Y``
     - ``clknet_0_u_frontend\/u_occ_skid\/_149_`` (clock, rule ``CTS_NDR_26``)
     - 7.911, 123.688

In retry-slice-1 and retry-top-1 the router stopped before the first progress
line of its first pass. In retry-top-2 and retry-slice-2, whose plants lie in
boxes of an odd column, it stopped after 50% and 90% of that pass.

Retry in the same session
-------------------------

Runs retry-slice-1, retry-top-1, retry-top-2 and retry-slice-2 used the
release's scripts. In all four the stage found the line, named the right net
and routed again::

    eco: u_query/_4280_/Y has no access point, so u_query/_2145_ is rerouted too
    eco: 392 nets touched by the patch and 1 more freed for the router rerouted

    eco: u_frontend/u_lines/_1734_/Y has no access point, so u_frontend/u_lines/_0465_ is rerouted too
    eco: 33 nets rerouted in 2 router runs

With the stop at the start of the pass, the second router run ended clean:
0 markers after five passes at the slice (1,493, 159, 90, 1 and 0) and after
two at the top (9 and 0). The slice's freed net came back on its old path
without the planted via, and the top's on a new path. The top's figures are
those of the earlier repair run (setup +25.2 ps at SS, hold +6.2 ps at FF,
flow figures).

A second ``detailed_route`` in the same session does not read the design
again (its log has no ``Reading design``). It goes on from the router's state
when the first run stopped. With the stop halfway through the pass, that
state did not clear:

.. list-table::
   :header-rows: 1

   * - Figure
     - retry-top-2
     - retry-slice-2
   * - markers counted when the first run stopped
     - 7
     - 1,065
   * - markers of the second run, first pass
     - 14
     - 2,519
   * - markers at the end of the second run
     - 7, through 13 passes
     - 1,065, through 65 passes
   * - second router run
     - 17 min 45 s
     - 10 min 48 s

At the top, four of the seven markers lie on the planted via against VSS,
which the loop had taken off the database. ``drt::check_drc`` in a new
session, with the non-default rules taken off as in the stage, finds those
four markers in the planted input and none in the written database, in both
boxes that hold the seven. At the slice, the same check finds 9 and 4
markers in two boxes where the router reported 169, and 9 and 9 in the same
boxes of retry-slice-1's database, whose router report was clean. The check
has markers of its own there, so it cannot tell the two slice databases apart.
The slice stage fails on its router report (``router_clean``), and the top
stage passed a report of 7 markers on.

The release's top loop also routed a freed net without its non-default rule,
since the rule had been taken off every kept net before the route. In
retry-top-2 the freed clock net ran two M4 pieces, 1.2 and 3.0 um long,
24 nm from another net, where ``CTS_NDR_26`` asks 48 nm. The slice loop put
the rule back first.

The fix
-------

A stopped router run now starts the stage again in a session of its own,
with the named nets in ``TOP_ECO_FREED_NETS`` or ``ECO_FREED_NETS`` and the
run number in ``TOP_ECO_ROUTE_RUN`` or ``ECO_ROUTE_RUN``. The new session
frees those nets together with the touched ones, so they keep their rule and
lose their wires before the global route, and its single router run reads the
design afresh. A DRT-1231 line on a net that had no wire stops the stage at
once, because a new session would fail in the same way, and a block pin, which
the router names ``PIN/name``, is looked up without that prefix.

.. list-table::
   :header-rows: 1

   * - Figure
     - retry-top-3
     - retry-slice-3
   * - router runs, each in its own session
     - 2
     - 2
   * - kept nets routed without their rule, second session
     - 393 (394 before)
     - 54
   * - markers of the second run by pass
     - 7, 0
     - 1,454, 150, 77, 0
   * - router markers at the end
     - 0
     - 0
   * - nets rerouted
     - 33
     - 393
   * - stage, wall clock
     - 38 min 40 s
     - 21 min 8 s

In retry-top-3 no M4 or M5 piece of the rerouted clock net lies closer to
another net than its rule, and one M2 piece of 0.63 um at the buffer's output
pin lies 27 nm from its neighbour (36 nm in the rule), which was not traced
further. Setup and hold are those of retry-top-1.

A retry now repeats the whole stage up to the router, which took about 1.5
minutes at the slice and 6 minutes at the top in these runs. The first
session stays in memory while the second runs.

Not checked
-----------

No block pin was planted. No signal pin of either level crosses a box edge
with its access points on one side only (the top's ``patch_data[38]`` crosses
one, with its access points on the edge), so the ``PIN/`` lookup has not met
a router line. Sign-off was not run on any planted result. A run of a planted
case takes 15 to 39 minutes on 4 threads, so it is not a make check.

A changed ``gsu_eco.tcl`` or ``eco_slice.tcl`` changes the stamps of
``eco-top``, ``route-eco-top`` and ``route-eco-slice``. The two top stages
find nothing to repair and copy their input, so their databases and what
follows stay as they are. The slice stage routes again, and its database is
the same only if the router repeats itself.
