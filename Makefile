SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/Makefile.flow
-include flow/Makefile.route
-include flow/Makefile.top
-include flow/Makefile.checks
-include flow/Makefile.top-route
-include flow/Makefile.eco
-include flow/Makefile.eco-top
-include flow/Makefile.eco-checks

.PHONY: all slice top model bench lockstep lockstep-bad lockstep-eco ci signoff
.PHONY: eco-sources bench-eco eco-cases-bad status-bench status-bench-bad

all: views-slice views-top views-eco-top

# slice
slice: place-slice

# top level
top: synth-top

# Both levels of both revisions to GDS and their views, then the four sign-off runs and the own
# checks. Hours long.
signoff: views-slice views-top views-eco-top
	bash scripts/signoff.sh

# protocol models, outside CI
model:
	bash scripts/run_models.sh

# testbenches of both levels on the RTL
bench:
	signoff run signoff/gsu_slice.toml --only lock,design,bench --out build/signoff/bench_slice
	signoff run signoff/gsu.toml --only lock,design,bench --out build/signoff/bench_top

# restructured slices against the reference, cycle by cycle at every slice port
REVISION ?= base

lockstep:
	bash scripts/lockstep.sh $(REVISION)

lockstep-bad:
	bash scripts/lockstep.sh $(REVISION) --bad

lockstep-eco:
	bash scripts/lockstep.sh eco

# the top testbench's resets and last tests on the RTL from 100 random starts each
.PHONY: powerup-starts powerup-starts-eco powerup-starts-bad
powerup-starts:
	bash scripts/powerup_starts.sh base

powerup-starts-eco:
	bash scripts/powerup_starts.sh eco

# The resets test's old power-up, which raised rst_n after one pclk edge of the APB reset, must fail
# from at least one start.
powerup-starts-bad:
	bash scripts/powerup_starts.sh base --bad

# The resets test on the RTL and on the planted request acknowledge fault, which must fail it where a
# core reset meets a command that the core cannot yet have taken.
.PHONY: request-reset-bad
request-reset-bad:
	bash scripts/request_reset.sh

# Each planted SRAM clock enable, without one of its terms, must fail its wrapper's gate_covers_access
# assertion in a bench run that the unpatched RTL passes.
.PHONY: gate-enable-bad gate-duty
gate-enable-bad:
	bash scripts/gate_enable.sh

# open and ce cycles of every SRAM clock gate in the workload runs of both levels, in runs/gate-duty.txt
gate-duty:
	bash scripts/gate_duty.sh

# A top run log in which one patch-table macro saw ce with its gate closed must fail the summary.
.PHONY: gate-duty-bad
gate-duty-bad: gate-duty
	mkdir -p build/gate_duty/bad
	cp build/gate_duty/top/run.status build/gate_duty/bad/
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); print(re.sub(r'(GATE DUTY \S+u_patch_hi\S* .*uncovered=)0', r'\g<1>1', t, count=1), end='')" \
	  build/gate_duty/top/run.log > build/gate_duty/bad/run.log
	! python3 scripts/gate_duty_summary.py --out build/gate_duty/bad/gate-duty.txt "slice|+test=workload +seed=13|build/gate_duty/slice/run.log" \
	  "top|+test=workload|build/gate_duty/bad/run.log" > build/gate_duty/bad/summary.txt
	grep -q 'u_patch_hi: ce high with the gate closed in 1 cycles' build/gate_duty/bad/summary.txt
	@echo "gate-duty-bad: the summary failed on a log with ce high while a gate was closed, as planted"

# eco revision: the base sources patched from eco/ in build/eco
eco-sources:
	bash scripts/eco_sources.sh

bench-eco: eco-sources
	signoff run signoff/gsu_slice_eco.toml --only lock,design,bench --out build/signoff/bench_slice_eco
	signoff run signoff/gsu_eco.toml --only lock,design,bench --out build/signoff/bench_top_eco

# Each replacement case of the slice bench alone: it must pass on the eco RTL and fail on the base RTL
# or on the planted fault aimed at it (tests/cases/eco_*.patch), and the top bench must fail on the
# base RTL.
eco-cases-bad: eco-sources
	bash scripts/eco_cases.sh

# the eco status group alone, with the drop counter started near its top
status-bench: eco-sources
	bash scripts/status_bench.sh

# Each planted status module must fail the bench: one wraps the counter past 2^32 - 1 on an evicted
# count, the other holds the evicted count and adds it again.
status-bench-bad: eco-sources
	bash scripts/status_bench.sh --bad

# the slice's supply feeds where the top's M7 straps cross its M6 pins
power-sources-slice: build/gsu/floorplan/2_3_pdn.odb
	PLATFORM_DIR=$(PLATFORM_DIR) SOURCE_DB=$< SOURCE_FILE=build/gsu/reports/slice_power_sources.toml \
	  openroad -no_init -no_splash -exit flow/scripts/slice_power_sources.tcl

# the README's test command
ci:
	bash scripts/ci.sh

# front-end rate at 100, 75, 60 and 50% occupancy, with the rate probe bound into the top bench
.PHONY: rate rate-bad
rate:
	bash scripts/rate.sh

# A run log whose cycle causes no longer add up to the pass (one cycle moved off the issued count)
# must fail the summary.
rate-bad: rate
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); print(re.sub(r'(RATE pass=accumulate cause=issued cycles=)(\d+)', lambda m: m.group(1)+str(int(m.group(2))-1), t, count=1), end='')" \
	  build/rate/runs/occupancy_75.log > build/rate/bad.log
	! python3 scripts/rate_summary.py build/rate/bad.log 0 > build/rate/bad.txt
	grep -q 'causes add up to' build/rate/bad.txt
	@echo "rate-bad: the summary failed on a log whose causes do not add up, as planted"

# hand-off folder: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for each
# level and revision, with the lockstep logs of both revisions
.PHONY: handoff
handoff: views-slice views-top views-eco-top
	bash scripts/lockstep.sh base
	bash scripts/lockstep.sh eco
	bash scripts/handoff.sh

# digests of every stage file of both levels and revisions, with the host's CPU and glibc, to find
# the first stage at which two builds part
DIGEST_BUILD ?= build
DIGEST_FILE ?= runs/stage-digests.csv
DIGEST_BAD := build/digests-bad

.PHONY: digests digests-bad
digests:
	python3 scripts/stage_digests.py $(DIGEST_BUILD) $(DIGEST_FILE)

# A copy of the build's base levels without the top's power grid must fail and write no file.
digests-bad:
	rm -rf $(DIGEST_BAD)
	mkdir -p $(DIGEST_BAD)
	cp -rs $(abspath $(DIGEST_BUILD))/gsu_slice $(abspath $(DIGEST_BUILD))/gsu $(DIGEST_BAD)/
	rm $(DIGEST_BAD)/gsu/floorplan/2_3_pdn.odb
	! python3 scripts/stage_digests.py $(DIGEST_BAD) $(DIGEST_BAD)/stage-digests.csv > $(DIGEST_BAD)/log.txt
	grep -Fx 'FAIL missing stage file $(DIGEST_BAD)/gsu/floorplan/2_3_pdn.odb' $(DIGEST_BAD)/log.txt
	test ! -e $(DIGEST_BAD)/stage-digests.csv
