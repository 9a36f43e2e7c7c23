source flow/scripts/corners.tcl
source flow/scripts/report.tcl
set ::clock_tree_built 1
load_stage $build/cts/4_cts.odb

# global route
# The M6 obstruction over the reserved band, made with the grid, keeps signals out of it here too.
set_global_routing_layer_adjustment $::env(SLICE_MIN_LAYER)-$::env(SLICE_TOP_LAYER) $::env(SLICE_GRT_ADJUSTMENT)
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_initial

# repair on global-route parasitics
# A second round mends the hold misses that legalization and the rerouted nets of the first bring.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLICE_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(SLICE_ROUTE_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}
report_stage 5_1_grt
report_corners 5_1_grt
write_db $build/route/5_1_grt.odb

# Detailed routing starts only with setup and hold within the floor at both corners, because the
# router takes most of the run and seldom improves timing by more than the floor.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < -$::env(SLICE_ROUTE_SLACK_FLOOR)} {
      error "worst $side slack at $corner is $slack ps at global route, below the floor of -$::env(SLICE_ROUTE_SLACK_FLOOR) ps"
    }
  }
}

# antennas
# The technology LEF of ASAP7 has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas -report_file $build/reports/5_1_antennas.txt

# detailed route
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.txt
write_db $build/route/5_2_route.odb

# extracted timing
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route/5_2_route.spef
}
report_stage 5_2_route
report_corners 5_2_route

