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

# cells and connections before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc routed_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set worst_hold 1e9
foreach corner $corners {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set worst_hold [expr {min($worst_hold, $slack)}]
}
global_route -start_incremental
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {[routed_net $net]} { dict set pins_before [$net getName] [net_pins $net] }
}

# slew and hold repair
# Global route leaves 20% of the slew limit, so repair_design is only a guard here. Hold is
# repaired only when a corner's worst slack is below the floor.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
if {$worst_hold < $::env(TOP_ECO_HOLD_FLOOR)} {
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
}

# new cells are placed in the gaps, and every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to reroute
# A net is rerouted when it is new, when its pins changed, or when one of its cells was added,
# resized or moved. Every other net keeps its wire.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routed_net $net]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![routed_net $net] || [dict exists $touched $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to reroute"

# A routed block that needs neither repair is passed on as it is.
if {![dict size $touched]} {
  puts [format "eco: hold %.1f ps and slew within margin on the routed wires, nothing to repair" $worst_hold]
  file copy -force $build/reports/5_2_route_drc.rpt $build/reports/5_3_eco_drc.rpt
  file copy -force $build/route/5_3_before.spef $build/route/5_3_eco.spef
  file copy -force $build/route/5_2_route.odb $build/route/5_3_eco.odb
  # A copy keeps the routed database's date, older than this stage's stamp, so make would run the
  # stage again every time.
  foreach copy [list $build/reports/5_3_eco_drc.rpt $build/route/5_3_eco.spef $build/route/5_3_eco.odb] {
    file mtime $copy [clock seconds]
  }
  exit
}

# nets named by DRT-1231 in an earlier session of this stage
set freed [expr {[info exists ::env(TOP_ECO_FREED_NETS)] ? $::env(TOP_ECO_FREED_NETS) : {}}]
foreach name $freed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name to reroute" }
  dict set touched $name $net
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -verbose

# non-default rules of the kept wires
# The router reads a stored wire as if all of it carried the net's rule, also the tapered
# pin-access pieces that it drew at default spacing. On the routed top it then counted 1,295
# spacing markers on M1 and M2, each on a clock net under the tree's rule and most against the
# rails, and kept them through its passes. The kept nets are therefore routed without their rule
# and get it back before the database is written. Their shapes stay as they were, but the router
# writes every piece of them as tapered.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
  lappend ruled $net $rule
  $net setNonDefaultRule NULL
}
puts "eco: [expr {[llength $ruled] / 2}] kept nets routed under a non-default rule, checked without it"

# detailed route
# A pin of a kept net can be left without an access point (DRT-1231), since pin access is computed
# again around the new cells. The stage then starts again in a session of its own, in which those
# nets lose their wires too. A second router run in this session would go on from the failed run's
# state, and in run retry-top-2 it kept 7 markers through 20 passes that the written database does
# not hold.
set attempt [expr {[info exists ::env(TOP_ECO_ROUTE_RUN)] ? $::env(TOP_ECO_ROUTE_RUN) : 1}]
set log $build/logs/5_3_eco_route_$attempt.log
utl::teeFileBegin $log
set failed [catch {
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) \
    -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt >= $::env(TOP_ECO_ROUTE_ATTEMPTS)} {
    error "detailed routing failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set term [$block findITerm $pin]
    # The router names a block pin PIN/name.
    if {$term eq "NULL"} { set term [$block findBTerm [regsub {^PIN/} $pin {}]] }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is no connected pin"
    }
    set net [$term getNet]
    # A net without a wire was routed from its guides already, so a new session would fail alike.
    if {[$net getWire] eq "NULL"} {
      error "DRT-1231 names $pin of [$net getName], which had no wire to remove"
    }
    lappend freed [$net getName]
    puts "eco: $pin has no access point, so [$net getName] is rerouted too"
  }
  set ::env(TOP_ECO_FREED_NETS) [lsort -unique $freed]
  set ::env(TOP_ECO_ROUTE_RUN) [expr {$attempt + 1}]
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/scripts/gsu_eco.tcl \
    >@ stdout 2>@ stderr
  exit
}
puts "eco: [dict size $touched] nets rerouted in $attempt router runs"
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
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
