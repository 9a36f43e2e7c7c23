# Gibli-GSU

Gibli-GSU is the V-PCC occupancy upsampler and grid geometry smoother of a
volumetric video decoder chip. It rebuilds the point cloud of a frame from its
depth and occupancy maps, accumulates every point into an 8-voxel grid held in
four bank slices, and moves each patch-boundary point toward the trilinear mean
of the centroids around it. It is built in ASAP7 at 1.0 GHz as the top `gsu`
with four copies of the hardened slice `gsu_slice`.

![gsu routed, slices as outlines, M6 and M7 hidden](runs/gsu_route.png)

![gsu_slice routed](runs/gsu_slice_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Status

Release 1.0.1 is commit b1d91a2. One `RELEASE=1 make signoff` in a clean
checkout of that commit with an empty build folder built both levels of both
revisions from RTL to GDS and gave SIGNOFF PASS for all four configurations
(`signoff/gsu_slice.toml`, `gsu_slice_eco.toml`, `gsu.toml`, `gsu_eco.toml`)
under the release bars, and every own check of both revisions passed
(31 steps, 195 minutes, `runs/signoff.rst`). `make handoff` then passed in
the same checkout (52 files, with the lockstep logs of both revisions).
`signoff/pending` is empty. The figures below, `runs/signoff.csv` and the
layout pictures come from that run. Its final layouts are the same, DEF for
DEF, as release 1.0's at every level and revision (`runs/build-repeat.rst`).

The later commits on main change records and the retry of both ECO route
stages after a pin without an access point (DRT-1231), which no build has
needed. Every stage that this change sends back to run was run again in the
working build and gave the release run's DEFs and slice views byte for byte.

Release 1.0 is commit 58d52a5. It passed sign-off in a checkout that had
been built by three make invocations, but one `make signoff` of it from an
empty build folder failed gate-level simulation of the top's resets test
from one random start (design review R1). The test raised `rst_n` at
power-up after one `pclk` edge of the APB reset, against the specification's
power-up rule, and the core took the request level's power-up value as a
command. No RTL changed for release 1.0.1.

The ECO revision (the replacement of small entries, `eco/`) is a script on
the base's final databases. At the slice it adds 117 cells, removes 94 and
resizes 1 by sign-off's count, against 250 allowed; at the top it changes
nothing, because the routed top meets timing with the ECO slice's views
(runs slice-eco-3 and top-eco-1, `runs/slice-eco.rst`, `runs/top-eco.rst`).
Both ECO configurations hold the base's pins, outline, clock tree and
placement in `[frozen]`, with the change's own cells as listed exceptions,
and the top holds every wire and via.

RTL freeze is declared at commit f05bcdf. One RTL change followed it, with a
measurement as its reason: the point queue went from 8 to 16 entries (commit
db2b724), because the occupancy runs charged every lost cycle to empty beats
while six of the eight entries were held by beats in flight (issue rate
0.8169 at 60% occupancy against a bound of 1.0; 0.9593 with 16 entries).

The testbenches changed after the freeze, each time for a failing or missing
test, with no change to the RTL:

| Commit | Change |
|---|---|
| 7373963 | the top's `power_up()` raises `rst_n` only after `presetn` has been low for 4 `pclk` cycles |
| 5b00dfb | the top's resets test, which kept its own power-up, raises `rst_n` at the first `clk` edge after `presetn` has been low at 4 rising `pclk` edges, the rule's boundary (R1) |
| 3d02223 | the top testbench holds assertions off until a core reset has acted, since from a random start the core runs on random state for two cycles (R1) |
| f611a66 | the base slice testbench checks that `cmd_ready` is low in reset, as the ECO testbench did |
| f7c90e8, be5ae4d | the slice testbench's `workload` test, one slice's share of the top's workload frame, is sign-off's power run at the slice; `latency` and `stale` share one run, so the bench keeps twelve |

`make powerup-starts` and `make powerup-starts-eco` run the top's resets and
last tests on the RTL from 100 random starts each, and
`make powerup-starts-bad` shows that the old power-up fails from 6 of them.

The top's routed-wire stage reroutes only the nets that its repair touched
(commit 55aee96). Neither revision's top needed a repair in any build on this
machine, so its repair path ran only on forced copies of top-route-9
(`runs/top-route.rst`, `runs/eco-route-retry.rst`).

Known weaknesses:

- The top's hold slack (+1.7 ps) and port skew (0.8 ps under its limit) are
  the thinnest margins of both revisions.
- One `make signoff` of release 1.0 on another machine of this kind gave a
  top that differed from global route on (setup +5.6 ps and hold +0.9 ps at
  sign-off, 35 hold buffers in the routed-wire stage). Three builds on this
  machine agree DEF for DEF, so the cause was not found. The stage databases
  from global route on differ between builds in the numbering of pin-access
  patterns, which `pin_access` writes in thread order, and in nothing else
  that was compared (`runs/build-repeat.rst`).
- No real run of either ECO stage has met DRT-1231. On planted copies both
  stages retry in a new session and end with 0 router markers, while a retry
  in the same session had kept the failed run's markers
  (`runs/eco-route-retry.rst`). A block pin named by DRT-1231 has not been
  planted.
- The slice ECO's route keeps clear of the top's wires by obstructions taken
  from the base's routed top, so a change of the top's routing needs the
  slice ECO to run again, which make's stamps enforce.

## Targets and results

Figures come from the release 1.0.1 run at commit b1d91a2 (sign-off and
flow reports), whose layouts equal runs slice-route-7, top-route-9,
slice-eco-3 and top-eco-1, and the rates from `scripts/rate.sh` in the same
run. Every timing, power and drop figure rests on the fakeram models, and
the top's on the slice's views, so all are estimates. `runs/runs.rst` lists
every run and `runs/signoff.csv` holds the sign-off figures.

| Target | Specification | `gsu_slice` base | `gsu_slice` ECO | `gsu` base | `gsu` ECO |
|---|---|---|---|---|---|
| setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +53.1 ps | +24.1 ps | +8.2 ps | +8.2 ps |
| hold, FF, 8 ps uncertainty | slack >= 0 | +10.4 ps | +10.5 ps | +1.7 ps | +1.7 ps |
| accumulate loop slack, SS (flow report) | >= 50 ps | 205.5 ps | 82.7 ps | | |
| port skew | <= 50 ps | 7.0 ps | 6.7 ps | 49.2 ps | 49.2 ps |
| clock-pin slew, TT | <= 60 ps | 24.2 ps | 24.4 ps | 40.3 ps | 40.3 ps |
| SLVT share | <= 32% | 25.4% | 25.5% | 20.3% | 20.3% |
| outline | slice 2:1 at 53%, at most 15,200 um2 | 174.96 x 86.85 um (15,195 um2), 52.97% | the same | 363.00 x 224.78 um | the same |
| channels between slices | <= 12 um | | | 12 um, less the pin alignment move (under 0.048 um) | the same |
| static IR drop | 1.0% slice, 2.0% top, 3% summed | 0.42% | 0.42% | 1.75%, 2.17% summed | 1.75%, 2.17% summed |
| router markers, DRC, LVS | none, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| free M6 tracks in the slice abstract's band | at least a third | 463 of 1,358 | 463 of 1,358 | | |
| cells | 20,000 slice, 15,000 top | 13,125 synthesized, 15,553 routed | 13,103 synthesized, 15,610 routed | 26,959 synthesized, 32,406 routed | the same |
| cells added, removed, resized by the ECO | 250 slice, 50 top | | 117, 94, 1 (212) | | 0, 0, 0 |
| accumulate rate | >= 0.97 | | | 0.9984 (workload run) | 0.9984 (workload run) |
| smoothing rate | >= 0.97 x 6 / 6 | | | 1.0000 (workload run) | 1.0000 (workload run) |
| issue rate at 75, 60, 50% occupancy (no target) | | | | 0.9941, 0.9593, 0.8740 | |
| testbench coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.1% | 100%, 99.4% | 100%, 99.2% |
| mutants, all and control | >= 85%, >= 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| power, TT, workload runs (no target) | | 42.87 mW | 42.87 mW | 205.08 mW | 205.09 mW |

The top's own cells are over the plan's 15,000, within the specification's
ceiling of 30,000 at synthesis. The gather FIFOs and the blend take most of
them. Port skew at the top leaves 0.8 ps of its limit and hold 1.7 ps, the
thinnest margins of both revisions. The ECO slice's setup slack fell from
53.1 to 24.1 ps, on a path from `rst_n` to the status group's clock-gate
enable, whose logic the drop counter's new cones widened, and its loop slack
from 205.5 to 82.7 ps, above the 50 ps that the specification reserves.

Power has no target. The slice's is taken from the slice testbench's
workload run, which drives one slice as the top's workload frame drives its
busiest slice, and the top counts each slice at that figure. The macros'
fakeram figure is 38.58 mW of each slice's 42.87 mW and 197.24 mW of the
top's 205.08 mW (`runs/signoff.rst`, `runs/slice-workload.rst`). The protocol
run that sign-off used before gave 43.11 mW at the slice.

The sign-off DRC deck runs on a sample of windows: at the slice on 36 of 162,
at the top on 171 of 851 (with the slices' own layout in place), and judged no
marker in either run.

The mutant survivors are listed with their argument in the bench notes: the
slice's (a bit of the CLR word other than valid) and two of the top's
(`frame_height` loaded every cycle, the upsampler's `busy` never rising) are
equivalent by argument. The third at the top changes `pt_data` only while
`pt_valid` is low during a core reset, where the interface gives `pt_data`
no value, and stays a listed miss. The ECO revision's runs leave the same
mutants alive (the top's skid mutant is numbered 20 there).

## Own checks

These scripts cover what `signoff` does not measure. Each has a planted-fault
target that must fail (`make ...-bad`), and each was seen to fail there.

| Check | Command | Result, base (release 1.0.1 run) | Result, ECO (release 1.0.1 run) |
|---|---|---|---|
| scan shift through every chain | `make scan-slice-check scan-top-check`, `make scan-slice-check-eco scan-top-check-eco` | pass: 4 slice chains of 625 and 626 flops; 21 top chains on the final database | pass: 4 slice chains of 627 and 628 flops with the ECO stitch list; 21 top chains |
| no control output unknown after reset, four-state, Icarus | `make reset-slice-check reset-top-check`, `make reset-slice-check-eco reset-top-check-eco` | pass at both levels on the synthesized netlists | pass at both levels |
| flat timing of both levels, every mode at SS and FF | `make flat-timing`, `make flat-timing-eco` | pass: setup +8.2 ps SS and hold +1.7 ps FF in the top, setup +54.6 ps SS and hold +11.6 ps FF in the slices, crossings hold +5.2 ps FF | pass: setup +8.2 ps SS and hold +1.7 ps FF in the top, setup +47.1 ps SS and hold +11.7 ps FF in the slices, crossings hold +4.9 ps FF |
| SLVT share, sum of drops, free M6 tracks of the abstract; for the ECO also the sum of cells added, removed and resized | `make check-targets`, `make check-targets-eco` | pass: 25.4% and 20.3%, 2.17% summed, 463 tracks | pass: 25.5% and 20.3%, 2.17% summed, 463 tracks; 212 cells changed in the slice against 250, 0 at the top against 50 |
| floorplan targets: outline, aspect ratio within 1% of 2:1, utilization 53% within 0.2 points, macros, pins, scan | `make check-floorplan`, `make check-floorplan-final` | pass: 52.96% outline utilization, 52.97% on the final database | |
| front-end rate at 100, 75, 60 and 50% occupancy, its lost cycles by cause | `make rate` | pass: every cycle of each pass charged to a cause, issue rates 0.9977, 0.9941, 0.9593, 0.8740 | |
| the top testbench on the RTL from random state: resets with seeds 1 and 2 (test mode) and last, 100 starts each | `make powerup-starts`, `make powerup-starts-eco` | pass: 300 of 300 runs; the old power-up fails 6 of 300 | pass: 300 of 300 runs |
| each new flop reaches `clk` through buffers alone, with no clock gate | `make eco-clock-leaves` | | pass: 7 of 7 flops, through 7 buffers |
| each new flop on one chain of the ECO stitch list, with its SE on `scan_en` and its clock on the leaf of the spare that it took | `make eco-chain-check` | | pass: 7 of 7 |
| supply wiring and supply pins equal to the base's | `make eco-grid-check` | | pass: 32,452 shapes and 32 pins in the slice, 59,527 shapes and 134 pins in the top |
| each slice's `sts_flags[4]` reaches its `FLAGS` snapshot register | `make eco-snapshot-check` | | pass: 4 of 4 slices |

Utilization, skew and insertion delay are measured by the flow's stage
reports (`build/*/reports/*_corners.txt`) and by `signoff`.

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's
`rumur`, which `scripts/run_models.sh` installs.

## Use

| Command | What it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: function checks of both levels on the RTL (testbenches, coverage and mutants, and the top testbench from random starts), the slice flow through placement with its floorplan, scan and clock-gate checks, top synthesis, and `signoff run --early` on both levels |
| `make slice`, `make top` | the slice through placement, the top through synthesis |
| `make views-slice`, `make views-top` | each level to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF) |
| `make eco-slice`, `make views-eco-top` | the ECO revision's slice and top, each a script on the base's final database, to GDS and their views in `build/eco` |
| `make signoff` | both levels of both revisions to GDS, the four `signoff` runs and the own checks; hours long (`RELEASE=1` for the release bars, `RECORD=1` to renew `runs/signoff.csv`) |
| `make model` | the two Murphi protocol models and their deliberately wrong variants |
| `make lockstep` | the slice testbench with the kept reference slice compared at every port in every cycle |
| `make bench` | the testbenches of both levels through `signoff` |
| `make handoff` | `build/handoff/{base,eco}/{gsu_slice,gsu}/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode (the top's modes source `gsu_common.sdc`), with `lockstep.log` of each revision and an md5 `MANIFEST`; it fails and lists whatever is missing |
| `make rate`, `make rate-bad` | the occupancy runs of the top testbench with the rate probe, and the summary's planted fault |
| `make powerup-starts`, `make powerup-starts-eco`, `make powerup-starts-bad` | the top testbench from random starts on each revision's RTL, and the resets test's old power-up, which must fail |
| `make gate-enable-bad` | the slice's and the patch table's SRAM clock enables each without one term, which must fail `gate_covers_access` in the workload run of their level, and the unpatched RTL, which must pass both runs |
| `make gate-duty`, `make gate-duty-bad` | the open, ce and idle cycles of all 38 SRAM clock gates in the workload runs of both levels, with each idle cycle charged to an enable term, in `runs/gate-duty.txt`, and the summary's planted fault |
| `make eco-sources` | the ECO revision's sources, the base with `eco/` applied, in `build/eco` |
| `make bench-eco` | the ECO revision's testbenches of both levels through `signoff` |
| `make lockstep REVISION=eco` | the lockstep run of the ECO revision, its reference patched from `eco/` |
| `make eco-cases-bad` | each replacement case alone on the ECO RTL, the base RTL and planted faults |
| `make status-bench`, `make status-bench-bad` | the status module alone with its counter near the top, and its planted faults |
| `make eco-clock-leaves`, `eco-chain-check`, `eco-grid-check`, `eco-snapshot-check` and their `-bad` targets | the ECO revision's own layout checks and their planted faults |

`build/` holds every result and is never committed.
