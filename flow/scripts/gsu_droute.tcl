source flow/scripts/gsu_corners.tcl
source flow/scripts/gsu_report.tcl
set ::clock_tree_built 1
load_corners $build/route/5_1_grt.odb

# detailed route
# The pass limit only bounds the run time. Markers that are left are judged by sign-off.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $::env(TOP_ROUTE_PASSES) -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.txt

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/route/5_2_route.odb
