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

Release 1.1, which gates the clock of every SRAM, is in progress on main and
has no release commit yet. Each of the 38 SRAM wrappers holds its own
`ICGx8DC_ASAP7_75t_SL` gate, whose enable is a superset of the macro's `ce`
taken from registers (specification, SRAM clock gating; review rows P1 to P4).
Both levels of both revisions were rebuilt in the working build folder (runs
slice-gate-3, top-gate-1, slice-eco-5 and the revision's top, which needed no
change) and signed off there, with `--record`: SIGNOFF PASS for `gsu_slice`
(28 passed) and `gsu_slice_eco` (29 passed), and SIGNOFF OPEN for `gsu`
(28 passed, the clock-pin slew below open). The run of `gsu_eco` had not
ended when these records were written. No `make signoff` of release 1.1 from
an empty build folder has been run, so the figures below are the working
build's and nothing of release 1.1 is signed off.

| Goal of release 1.1 | Working build | Run |
|---|---|---|
| power, slice workload run, at most 26.0 mW | 22.10 mW | slice-gate-3, sign-off power |
| power, top workload run, at most 131.0 mW | 114.47 mW | top-gate-1, sign-off power |
| accumulate loop slack of the gated base, at least 175 ps at SS | 194.1 ps | slice-gate-3, flow report |
| loop slack of the ECO database, at least 50 ps | 104.2 ps | slice-eco-5, flow report |
| cells changed by the ECO, at most 250 and 50 | 183 in the slice, 0 at the top | slice-eco-5 |
| top hold at FF, at least +5 ps | +1.8 ps, missed | top-gate-1, sign-off slack |
| top port registers within 40 ps of their mean | 33.6 ps at speed (func and capture, FF); 60.3 ps in shift, whose limit is 500 ps | top-gate-1, sign-off clocks |
| lockstep of the gated slice of both revisions against the kept reference | pass, 0 mismatches | `make lockstep`, `make lockstep-eco` |
| enable assertion with a planted enable failing | pass | `make gate-enable-bad` |

Open in release 1.1:

- The top's clock-pin slew at TT is 62.4 ps on 8 registers of the upsampler
  (limit 60 ps), so `gsu` and `gsu_eco` stand in `signoff/pending`. One leaf
  of a gated subtree drives eight registers 30 um west of its buffer and one
  45 um east, and the tree step's leaf move skips a net that also drives a
  clock load cell.
- Hold at FF at the top is +1.8 ps at sign-off, on the input path from
  `patch_data[7]` to `u_pass_ctrl/high_index[7]`, while the flow's routed-wire
  stage read +12.0 ps. The flow's own reports do not see this port path as
  sign-off does.
- The shift mode's port-register spread (60.3 ps) is above the 40 ps that
  the release asks of the at-speed figure. Release 1.0.1's 49.2 ps was this
  shift figure as well, with 29.5 ps at speed (`runs/top-margins.rst`).
- The release run from an empty build folder, its stage digests
  (`make digests`) and `make handoff` are not run for release 1.1.

The top's grid stage now runs in a fixed environment. Its database had
followed the content of the process environment, which was the first
difference between this machine's and another machine's build of release
1.0.1 (`runs/build-repeat.rst`). `make digests` writes each stage's digest
with the host's CPU model and core count.

## Releases

Release 1.0.1 is commit b1d91a2. One `RELEASE=1 make signoff` in a clean
checkout of that commit with an empty build folder built both levels of both
revisions from RTL to GDS and gave SIGNOFF PASS for all four configurations
under the release bars of the limits of that commit, which have no power goal,
and every own check passed (31 steps, 195 minutes, `runs/signoff.rst`).
`make handoff` passed in the same checkout. It is built the same way from its
commit.

Release 1.0 is commit 58d52a5, signed off under the same limits. It passed
sign-off in a checkout that had been built by three make invocations, but
one `make signoff` of it from an empty build folder failed gate-level
simulation of the top's resets test from one random start (design review
R1). It is built the same way from its commit, with that risk.

RTL freeze is declared at commit f05bcdf. Two RTL changes followed it, each
with a measurement as its reason: the point queue went from 8 to 16 entries
(commit db2b724, issue rate 0.8169 at 60% occupancy before, 0.9593 after),
and the SRAM clock gates of release 1.1 (commit 1bd3df7 and later), for the
power that the fakeram model charges on every clock edge of an idle macro.

The testbenches changed after the freeze, each time for a failing or missing
test, with no change to the RTL, and are locked for release 1.1:

| Commit | Change |
|---|---|
| 7373963 | the top's `power_up()` raises `rst_n` only after `presetn` has been low for 4 `pclk` cycles |
| 5b00dfb | the top's resets test, which kept its own power-up, raises `rst_n` at the first `clk` edge after `presetn` has been low at 4 rising `pclk` edges, the rule's boundary (R1) |
| 3d02223 | the top testbench holds assertions off until a core reset has acted, since from a random start the core runs on random state for two cycles (R1) |
| f611a66 | the base slice testbench checks that `cmd_ready` is low in reset, as the ECO testbench did |
| f7c90e8, be5ae4d | the slice testbench's `workload` test, one slice's share of the top's workload frame, is sign-off's power run at the slice; `latency` and `stale` share one run, so the bench keeps twelve |

Known weaknesses:

- Only two of the SRAM enables' terms have a planted fault (the slice's
  write-buffer terms and the patch table's second beat). The CLR, head and
  query terms of the slice, the line buffers' beat term and the patch table's
  lookup term have none.
- The gated macros hold their last output in idle cycles in the fakeram
  model, where it gave X before. The testbenches and the lockstep pass with
  either, since every use of a macro's output falls in the cycle after its
  read.
- The widest enables are the patch table's (open in 96.5% of the top's
  workload cycles, accessed in 48.3%) and the line buffers' (27 to 30% open,
  9 to 10% accessed). The patch table's leaves out the point queue's room and
  the next line word, and the line buffers' leaves out the writer's two-row
  lead (`runs/gate-duty.txt`).
- The top's routed-wire stage repairs hold from a floor of 6 ps to 12 ps. It
  did so in top-gate-1 (49 hold buffers), and still writes its database
  without checking the hold it reads after the reroute.
- No real run of either ECO stage has met DRT-1231. On planted copies both
  stages retry in a new session and end with 0 router markers
  (`runs/eco-route-retry.rst`). A block pin named by DRT-1231 has not been
  planted.
- The slice ECO's route keeps clear of the top's wires by obstructions taken
  from the base's routed top, so a change of the top's routing needs the
  slice ECO to run again, which make's stamps enforce.
- Only the top's grid stage runs in a fixed environment. The other stages
  gave the same databases from the other machine's inputs, but were not
  tested against the environment.

## Targets and results

This table is release 1.0.1's, before the SRAM clock gates. The working
build's figures of release 1.1 are under Status and in `runs/signoff.rst`.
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
them. The top's port skew of 49.2 ps in the table is the shift mode's, whose
limit is 500 ps, and at speed it was 29.5 ps against 50 ps. Hold at 1.7 ps
was the thinnest margin of both revisions. The ECO slice's setup slack fell from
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
| a core reset at each `clk` edge around the end of a `CTRL` write, at four `pclk` phases, two in test mode, with the core's request acknowledge planted to rise while the reset acts (working build, release 1.1) | `make request-reset-bad` | pass: the request bench (`tests/reset/request_reset_tb.sv`) passes its four runs on the RTL, and the plant fails all four where the reset acts at the fourth `clk` edge after the write, before the core can take the command | |
| the top testbench on the RTL from random state: resets with seeds 1 and 2 (test mode) and last, 100 starts each | `make powerup-starts`, `make powerup-starts-eco` | pass: 300 of 300 runs; the old power-up fails 6 of 300 | pass: 300 of 300 runs |
| each SRAM clock gate open whenever its macro's `ce` is high, with two enables planted without one term (working build, release 1.1) | `make gate-enable-bad` | pass: the slice's and the top's workload runs pass on the RTL, and each plant stops at `gate_covers_access` | |
| duty of the 38 SRAM gates in both workload runs, each idle cycle charged to an enable term (working build, release 1.1) | `make gate-duty` | pass: slice macros open 2.8 to 5.2% of cycles (ce 2.1 to 3.7%); top line buffers 27 to 30% (9 to 10%), patch table 96.5% (48.3%) | |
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
| `make request-reset-bad` | the request bench, a core reset at each `clk` edge around the end of a `CTRL` write, on the RTL and on a copy whose request acknowledge rises while the reset acts, which must fail |
| `make gate-enable-bad` | the slice's and the patch table's SRAM clock enables each without one term, which must fail `gate_covers_access` in the workload run of their level, and the unpatched RTL, which must pass both runs |
| `make gate-duty`, `make gate-duty-bad` | the open, ce and idle cycles of all 38 SRAM clock gates in the workload runs of both levels, with each idle cycle charged to an enable term, in `runs/gate-duty.txt`, and the summary's planted fault |
| `make eco-sources` | the ECO revision's sources, the base with `eco/` applied, in `build/eco` |
| `make bench-eco` | the ECO revision's testbenches of both levels through `signoff` |
| `make lockstep REVISION=eco` | the lockstep run of the ECO revision, its reference patched from `eco/` |
| `make eco-cases-bad` | each replacement case alone on the ECO RTL, the base RTL and planted faults |
| `make status-bench`, `make status-bench-bad` | the status module alone with its counter near the top, and its planted faults |
| `make eco-clock-leaves`, `eco-chain-check`, `eco-grid-check`, `eco-snapshot-check` and their `-bad` targets | the ECO revision's own layout checks and their planted faults |

`build/` holds every result and is never committed.
