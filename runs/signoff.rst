Sign-off of the base revision
=============================

A fresh checkout of commit db2b724 in an empty build folder ran
``RECORD=1 make signoff``, which built both levels from RTL to GDS and their
views (runs slice-route-7 and top-route-9) and gave SIGNOFF PASS at both
levels. Its only failing step was the project's flat timing, whose port
reference was corrected at commit 5b9daf9 (see ``top-route.rst``).

The same checkout was then moved to commit 12e9fa2, which changes no input of
any flow stage, and ``RECORD=1 make signoff`` ran again. Make found every
stage up to date except the top's routed-wire stage, which ran, found nothing
to repair and passed the routed database on unchanged. Both sign-off runs and
all own checks passed, and ``runs/signoff.csv`` came out unchanged::

    SIGNOFF PASS gsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    === slice-floorplan: passed
    === slice-scan: passed
    === top-scan: passed
    === slice-reset: passed
    === top-reset: passed
    === flat-timing: passed
    === targets: passed
    === rate: passed
    === rate-bad: passed
    failed steps: none
    11 passed, 0 failed

The lock check has nothing to compare in a checkout outside the project's
workspace, and the limits it would compare are the committed ones in
``signoff/``. The top's DRC took 1,768 s of the 30-minute top run.

The routed-wire stage runs again on every ``make``, because its no-repair
path copies the routed database with the copy's old date, so make finds the
stage's output older than its stamp. The copy is byte for byte the same, so
no later stage runs again.

Release 1.0
-----------

The same checkout, at commit adc7f91, built the ECO revision with
``make views-eco-top`` from the base's final databases (runs slice-eco-3 and
top-eco-1, byte for byte the DEFs of the recorded runs in the working build).
It was then moved to commit 58d52a5, which changes only records and
``scripts/signoff.sh``, and ran ``RELEASE=1 make signoff``. Make found every
stage of both revisions up to date, and the four sign-off runs, each under
the release bars, passed with their lock, record and level checks::

    SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsu_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - ``gsu_slice``
     - ``gsu_slice_eco``
     - ``gsu``
     - ``gsu_eco``
   * - setup WNS SS (ps)
     - +53.1
     - +24.1
     - +8.2
     - +8.2
   * - hold WNS FF (ps)
     - +10.4
     - +10.5
     - +1.7
     - +1.7
   * - static IR drop (%)
     - 0.42
     - 0.42
     - 1.75
     - 1.75
   * - port skew (ps)
     - 7.0
     - 6.7
     - 49.2
     - 49.2
   * - DRC deck time (s)
     - 393
     - 403
     - 1,815
     - 1,849

The two revisions of a level ran side by side. Every own check of both
revisions passed, each planted fault failed as intended, and the step list
ended with::

    failed steps: none
    28 passed, 0 failed

The checkout was not emptied between the base's build at commit db2b724 and
this run, so the base's databases come from the earlier ``make signoff`` of
the same checkout, and the ECO revision from ``make views-eco-top`` in it.

Release 1.0.1
-------------

A new checkout of commit b1d91a2 with an empty build folder ran
``RELEASE=1 make signoff`` once. It built both levels of both revisions
from RTL to GDS, ran the four sign-off runs under the release bars and
every own check, and took 195 minutes::

    SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    failed steps: none
    31 passed, 0 failed

Its final DEFs equal release 1.0's at every level and revision, so every
timing, drop and area figure of the table above stands. The power figures
changed, because the slice's power now comes from its workload run, and
the top counts each slice at its own run's figure. ``signoff run --only
power --record`` on the same build then wrote the three power rows of
``runs/signoff.csv`` that had changed (the slice's was recorded before the
run, at the same value). ``make handoff`` passed in the same checkout with 52
files.

.. list-table:: Power at TT on the workload runs (mW, estimates on the fakeram models)
   :header-rows: 1

   * - Part
     - ``gsu_slice``
     - ``gsu_slice_eco``
     - ``gsu``
     - ``gsu_eco``
   * - total
     - 42.87
     - 42.87
     - 205.08
     - 205.09
   * - internal
     - 24.55
     - 24.55
     - 21.33
     - 21.33
   * - switching
     - 1.22
     - 1.22
     - 2.54
     - 2.54
   * - leakage
     - 1.10
     - 1.10
     - 0.94
     - 0.94
   * - clock
     - 2.02
     - 2.02
     - 4.21
     - 4.21
   * - sequential
     - 1.46
     - 1.46
     - 1.84
     - 1.84
   * - combinational
     - 0.80
     - 0.81
     - 1.79
     - 1.79
   * - macro
     - 38.58
     - 38.58
     - 197.24
     - 197.25

The top's macro figure holds the four slices at their own runs' totals and
the top's six SRAMs. Release 1.0's breakdown, on the slice's protocol run,
was 43.11 mW at the slice (macro 38.60, clock 2.07, sequential 1.52,
combinational 0.92, leakage 1.10) and 206.07 mW at the top (macro 198.23).

Release 1.1, working build
--------------------------

The gated design was signed off in the working build folder, not from an
empty one: slice-gate-3, slice-eco-5, top-gate-1 and the revision's top,
each with ``signoff run ... --record``, which wrote ``runs/signoff.csv``.
The release run is still to come, so none of this is a release figure::

    SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gsu (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run of ``gsu_eco`` had not ended when this was written. The ECO slice's
first run failed ``frozen`` alone, because three cells that the setup repair
resized in place were listed as exceptions, which match no change.

The top's first run, before the slice's record run, read::

    FAIL  clocks       21 of 24 items passed, 889 s
            fail slew/func/TT: 62.391 ps (at most 60), u_frontend/u_upsampler/beat_depth0[4]$_DFFE_PP_/CLK; 8 of 7912 pins over
    SIGNOFF FAIL gsu (not signed off): 27 passed; failed: clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

Its ``levels`` item failed because the slice's report had been cleared by a
new slice run that was started too early, and ``record`` because every main
figure moved. The clock-pin slew stands in ``signoff/pending`` for both top
configurations.

.. list-table:: Power at TT on the workload runs (mW, estimates on the fakeram models)
   :header-rows: 1

   * - Part
     - ``gsu_slice``
     - ``gsu``
   * - total
     - 22.10
     - 114.47
   * - internal
     - 3.87
     - 13.66
   * - switching
     - 1.12
     - 2.67
   * - leakage
     - 1.11
     - 0.94
   * - clock
     - 1.92
     - 4.62
   * - sequential
     - 1.46
     - 1.84
   * - combinational
     - 0.78
     - 1.76
   * - macro
     - 17.93
     - 106.25

The slice's macro figure fell from 38.58 to 17.93 mW: the 16.0 mW that
sign-off adds for the eight macros by estimate and their leakage stay, and
their clock-pin energy follows the gated clock. The top's macro figure holds
the four slices at their own run's total and the top's six SRAMs. Static IR
drop at the new power is 0.27% in the slice and 1.41% at the top (sign-off
``ir``).

Sign-off's setup report at SS shows a gated macro clock on the capture side
of a macro input path::

     2   11.1636    0.0236    0.0614    1.1238 ^ clkbuf_macros_3_foot/Y (BUFx12_ASAP7_75t_SL)
     1   25.1408    0.0376    0.0338    1.1576 ^ u_bank0_mem3/u_gate/u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0284    0.0017    1.1593 ^ u_bank0_mem3/u_mem/clk (fakeram_256x64)

The pin's slew is 28.4 ps at SS there, and sign-off's clock-pin slew at TT
is 33.8 ps at the slice's worst pin. The gates' enable checks are among
sign-off's setup checks, whose worst item at SS is a port path
(``cmd_valid`` to ``u_fifo/_1279_/ENA``, +73.9 ps). The worst enable of the
eight SRAM gates keeps 324.7 ps in the flow's final report. That report
gives the macros' clock arrival as 184.1 to 202.2 ps at SS, while the path
above reads 159.3 ps for bank 0 macro 3 as an early capture clock; the two
were not reconciled.
