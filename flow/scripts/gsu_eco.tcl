source flow/scripts/gsu_corners.tcl
source flow/scripts/gsu_report.tcl
set ::clock_tree_built 1
load_corners $build/route/5_2_route.odb
set block [ord::get_db_block]

# extracted timing
# Detailed routing and extraction move hold by several ps from what repair saw at global route,
# so the last misses are mended here on the routed wires.
# Extraction rewrites the wire of every net it reads, and the detailed router then finds shorts and
# area markers all over the rewritten wires. The routed database is therefore extracted in a session
# of its own, and this session reads only the SPEF.
set ::env(EXTRACT_DB) $build/route/5_2_route.odb
set ::env(EXTRACT_SPEF) $build/route/5_3_before.spef
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/scripts/gsu_extract.tcl \
  >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/route/5_3_before.spef
}
report_top_corners 5_3_eco_before

# slew and hold repair
# Slew is repaired with a margin, because the reroute below moves it again (SE pins of u_regs at
# 323 ps against 320 ps at SS in run top-route-7). Hold is repaired only where it misses.
set worst_hold 1e9
foreach corner $corners {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set worst_hold [expr {min($worst_hold, $slack)}]
}
global_route -start_incremental
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
if {$worst_hold < 0} {
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
}

# new cells are placed in the gaps, and every other cell stays where it is
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# A routed block that needs neither repair is passed on as it is.
if {![llength $changed]} {
  puts [format "eco: hold %.1f ps and slew within margin on the routed wires, nothing to repair" $worst_hold]
  file copy -force $build/reports/5_2_route_drc.rpt $build/reports/5_3_eco_drc.rpt
  file copy -force $build/route/5_3_before.spef $build/route/5_3_eco.spef
  file copy -force $build/route/5_2_route.odb $build/route/5_3_eco.odb
  exit
}

# rerouting
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets on new or resized cells rerouted"
global_route -end_incremental -verbose

# full reroute
# A router session that reads the routed database counts about 1,330 markers on the untouched wires
# in its first pass (M1 and M2 spacing to the rails, besides the 68 at the slice pins) and does not
# remove them, although the route that wrote those wires ended with 74. Every other wire is
# therefore removed too, and the block is routed again from the guides that global routing kept.
set others 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
    incr others
  }
}
puts "eco: $others other nets rerouted from their guides"

# detailed route
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/route/5_3_eco.odb

# extracted timing after the repair
# The database is written first, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/route/5_3_eco.spef
}
report_top_corners 5_3_eco
