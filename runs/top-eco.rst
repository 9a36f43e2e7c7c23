Top layout ECO
==============

Run top-eco-1 took the final top of top-route-9 through ``make views-eco-top``
at commit adc7f91, with the views of slice-eco-3. The top's RTL does not
change, so its synthesized netlist is the base's, and the stage scripts are
the base's, run in the revision's folder ``build/eco`` with the patched
constraints, which time ``sts_flags[4]`` of every slice. Every figure rests on
the fakeram models and the slice's views, so all are estimates.

The abstract
------------

The base's scripts read the routed database after the slice's LEF, so the
database keeps the slice abstract that it was written with. A first trial on
a probe of the slice ECO therefore timed the new views against the base's
abstract, and sign-off's macro check failed with 9 differences from the LEF.
``flow/scripts/gsu_eco_abstract.tcl`` now moves the four slices of a copy of
the base's final database to the revision's abstract before the routed-wire
stage reads it, and fails if the outline or the pin names differ::

    abstract: 1 of 157 slice pins changed shape: {sts_drop[2]}
    abstract: 4 slices on the revision's abstract

The one pin whose shape changed carries a rerouted piece of its own wire,
which the abstract joins to the pin (``slice-eco.rst``).

Timing and repair
-----------------

The routed-wire stage timed the routed top with the revision's views and
constraints and found nothing to repair::

    eco: 0 cells added, resized or moved, 0 nets to reroute
    eco: hold 1.1 ps and slew within margin on the routed wires, nothing to repair

.. list-table::
   :header-rows: 1

   * - Figure (flow report, extracted)
     - base (top-route-9)
     - ECO (top-eco-1)
   * - setup WNS SS (ps)
     - +25.3
     - +25.3
   * - hold WNS FF (ps)
     - +1.1
     - +1.1
   * - hold WNS into the slices FF (ps)
     - +15.9
     - +15.6
   * - slice registers, mean arrival estimate SS (ps)
     - 494.9 to 497.1
     - 496.7 to 499.0

The slice's tree in the revision's view is 1.8 ps later than the base's,
which is what moved the hold into the slices.

Sign-off
--------

The recorded sign-off run of ``signoff/gsu_eco.toml`` on top-eco-1 gave
SIGNOFF PASS with 30 checks passed, the slice level included::

    PASS  frozen       24 of 24 items passed, 122 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` holds ports, netlist, logic, clock tree, placement, base layers,
pins, pin order and outline, and the wires and vias of V0 to V7, all without
a change, so the figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted`` are 0. Setup is
+8.2 ps at SS and hold +1.7 ps at FF, port skew 49.2 ps, clock-pin slew
40.3 ps and the static drop 1.75%, each the base's figure.

Before slice-eco-3, the same check failed on the routed top with 11 shorts and
spacing markers on M4 and M5 between the top's wires and new wires of the
slice in its pin strip (``slice-eco.rst``). The layout picture of the top is
the base's (``gsu_route.png``), because the top's layout did not change.
