# functional ECO revision of the slice, on the base's final database
ECO_SOURCES := build/eco
ECO := $(ECO_SOURCES)/gsu_slice
ECO_BASE := $(SLICE)
ECO_THREADS ?= $(THREADS)
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(SLICE_RTL))
# The top's final database gives the wires that the top runs over the slice's pin strips.
ECO_BASE_FILES := $(ECO_BASE)/final/6_final.odb $(ECO_BASE)/final/6_final.spef $(ECO_BASE)/reports/scan_chains.txt \
	$(TOP)/final/6_final.odb

# written with the base's final database
$(ECO_BASE)/final/6_final.spef $(ECO_BASE)/reports/scan_chains.txt: $(ECO_BASE)/final/6_final.odb ;

define run_eco_stage
	@mkdir -p $(dir $@) $(ECO)/logs $(ECO)/reports
	set -o pipefail; SLICE_BUILD=$(ECO) $(ECO_OPENROAD) $(1) 2>&1 | tee $(ECO)/logs/$(2).log
endef

.PHONY: synth-eco-slice route-eco-slice eco-slice eco-clock-leaves eco-clock-leaves-bad

# synthesis, with the base's script and settings
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(ECO))/orfs NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(abspath $(ECO_RTL))"

# The sources are the base's with the patches of eco/ (make eco-sources).
$(ECO)/stamps/synth.md5: eco-sources FORCE
	$(call stamp,$(ECO_RTL) $(SLICE_CONFIG) flow/scripts/synth.tcl $(SLICE_SDC),$(DONT_USE))

$(ECO)/synth/1_synth.v: $(ECO)/stamps/synth.md5
	@mkdir -p $(dir $@)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO)/orfs/results/asap7/gsu_slice/base/1_2_yosys.v $@

synth-eco-slice: $(ECO)/synth/1_synth.v

# patch, placement and routing on the base's final database
ECO_SCRIPTS := flow/scripts/eco_slice.tcl flow/scripts/eco_netlist.tcl flow/scripts/eco_patch.py \
	flow/scripts/eco_top_wires.tcl
# A detailed route that stops at a pin without access (DRT-1231) runs again in a new session of the
# stage, with that pin's net rerouted too.
export ECO_ROUTE_ATTEMPTS := 3
# Repair at +7.6 ps on placement estimates left the path from rst_n into sts_drop[25] at -23.9 ps
# once routed and extracted (run slice-eco-4), so the patch's setup repair keeps 40 ps.
export ECO_SETUP_MARGIN := 40

$(ECO)/stamps/route.md5: $(ECO)/synth/1_synth.v $(ECO_BASE_FILES) FORCE
	$(call stamp,$< $(ECO_BASE_FILES) $(ECO_SCRIPTS) $(SLICE_STAGE_LOAD),$(SLICE_LOAD_VARS) $(SLICE_SLEW_MARGIN) \
	$(ECO_ROUTE_ATTEMPTS) $(ECO_SETUP_MARGIN))

$(ECO)/route/5_2_route.odb: $(ECO)/stamps/route.md5
	@mkdir -p $(dir $@) $(ECO)/logs $(ECO)/reports
	set -o pipefail; SLICE_BUILD=$(ECO) ECO_BASE_DB=$(ECO_BASE)/final/6_final.odb \
	  ECO_BASE_SPEF=$(ECO_BASE)/final/6_final.spef ECO_BASE_CHAINS=$(ECO_BASE)/reports/scan_chains.txt \
	  ECO_TOP_DB=$(TOP)/final/6_final.odb \
	  $(ECO_OPENROAD) flow/scripts/eco_slice.tcl 2>&1 | tee $(ECO)/logs/5_eco.log
	$(call router_clean,$(ECO)/reports/5_2_route_drc.rpt) || { rm -f $@; exit 1; }

route-eco-slice: $(ECO)/route/5_2_route.odb

# fill, database, stream and views, with the base's scripts in the revision's folder
$(ECO)/stamps/final.md5: $(ECO)/route/5_2_route.odb FORCE
	$(call stamp,$< flow/scripts/finish.tcl $(SLICE_STAGE_LOAD),$(SLICE_LOAD_VARS) $(SLICE_FILL_CELLS))

$(ECO)/final/6_final.odb: $(ECO)/stamps/final.md5
	$(call run_eco_stage,flow/scripts/finish.tcl,6_final)

$(ECO)/stamps/views.md5: $(ECO)/final/6_final.odb FORCE
	$(call stamp,$< flow/scripts/views.tcl flow/scripts/corners.tcl flow/scripts/abstract_pins.py \
	$(SLICE_LOAD),$(SLICE_LOAD_VARS) $(SLICE_VIEW_CORNERS) $(SLICE_BAND_DEPTH) $(SLICE_SUPPLY_PIECE))

$(ECO)/views/gsu_slice.v: $(ECO)/stamps/views.md5
	@mkdir -p $(ECO)/views $(ECO)/logs
	set -o pipefail; for corner in $(SLICE_VIEW_CORNERS); do \
	  SLICE_CORNERS=$$corner SLICE_BUILD=$(ECO) $(ECO_OPENROAD) flow/scripts/views.tcl 2>&1 \
	    | tee $(ECO)/logs/7_views_$$corner.log || exit 1; \
	done
	python3 flow/scripts/abstract_pins.py $(ECO)/views/gsu_slice_drawn.lef $(ECO)/views/gsu_slice.lef \
	  $(SLICE_SUPPLY_PIECE)

eco-slice: $(ECO)/views/gsu_slice.v

# new flops on free clock leaves
# Every flop that the patch takes must reach clk through buffers alone, no clock gate between.
eco-clock-leaves: $(ECO)/final/6_final.odb
	set -o pipefail; CHECK_DB=$< CHECK_FLOPS=$(ECO)/reports/eco_flops.txt SLICE_BUILD=$(ECO) \
	  $(ECO_OPENROAD) flow/scripts/check_clock_leaves.tcl 2>&1 | tee $(ECO)/reports/eco_clock_leaves.txt

# A flop of the drop counter, which stands behind the status group's clock gate, must fail.
eco-clock-leaves-bad: $(ECO)/final/6_final.odb
	! CHECK_DB=$< CHECK_FLOPS=tests/cases/eco_gated_flop.txt SLICE_BUILD=$(ECO) \
	  $(ECO_OPENROAD) flow/scripts/check_clock_leaves.tcl > $(ECO)/reports/eco_clock_leaves_bad.txt 2>&1
	grep -E '^FAIL u_status/sts_drop.*clock gate' $(ECO)/reports/eco_clock_leaves_bad.txt
