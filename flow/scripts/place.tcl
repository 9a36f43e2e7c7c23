source flow/scripts/load.tcl
source flow/scripts/report.tcl
load_stage $build/floorplan/2_4_scan.odb

# global placement
global_placement -timing_driven -routability_driven -density $::env(SLICE_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage 3_1_global

# macro clock gates
set macro_gates [place_macro_gates $::env(SLICE_MACRO_HALO) 8]

# tie cells, one for each load
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# scan chains
source flow/scripts/scan_stitch.tcl

# ports and design rules
estimate_parasitics -placement
buffer_ports
repair_design
write_db $build/place/3_1_global.odb

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach gate $macro_gates {
  $gate setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place
write_db $build/place/3_place.odb
