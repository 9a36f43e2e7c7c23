source flow/scripts/corners.tcl
source flow/scripts/report.tcl
source flow/scripts/eco_netlist.tcl
set ::clock_tree_built 1
set eco $build/eco
file mkdir $eco $build/route $build/reports
set start [clock seconds]
proc elapsed {step} {
  puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# revised netlist, in a session of its own
set ::env(ECO_TABLE_INPUT) $build/synth/1_synth.v
set ::env(ECO_TABLE_OUTPUT) $eco/revised.tsv
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/scripts/eco_netlist.tcl \
  > $eco/revised_table.log 2>@ stderr
unset ::env(ECO_TABLE_INPUT)

# base database and its extracted timing
load_stage $::env(ECO_BASE_DB)
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
report_corners eco_before
write_netlist_table $eco/base.tsv
elapsed tables

# patch
exec python3 flow/scripts/eco_patch.py $eco/base.tsv $eco/revised.tsv $::env(ECO_BASE_CHAINS) $eco >@ stdout
file copy -force $eco/scan_chains.txt $build/reports/scan_chains.txt
elapsed patch

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# edits
# Every pin that an edit moves, and every pin of a removed cell, marks its nets for rerouting.
set db [ord::get_db]
set touched {}
set added {}
set flops {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
set patch [open $eco/eco_patch.tsv]
set edits [split [string trimright [read $patch] \n] \n]
close $patch
foreach edit $edits {
  set fields [split $edit \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields -> name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    spare {
      set inst [find_inst [lindex $fields 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      set tie [$block findInst [lindex $fields 1]_tie]
      if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
    }
    connect {
      lassign $fields -> name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      set net [find_net $net_name]
      $net setDoNotTouch 0
      $iterm connect $net
      touch $net
    }
    disconnect {
      lassign $fields -> name pin
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    remove_net {
      set net [find_net [lindex $fields 1]]
      dict unset touched [$net getName]
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    flop {
      lappend flops [lrange $fields 1 2]
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}
global_connect

# The spare flops take the names of the registers that they hold, so that the equivalence check
# pairs them with the revised netlist.
set out [open $build/reports/eco_flops.txt w]
foreach flop $flops {
  lassign $flop spare name
  [find_inst $spare] rename $name
  puts $out "$name $spare"
}
close $out
puts "eco: [llength $edits] edits, [llength $added] new cells, [dict size $touched] nets touched"
elapsed edits

# slew and setup of the patch
# The rewired decisions drive many loads from one new cell. Repair runs on placement estimates,
# which read hold on the macro inputs some 10 ps worse than the extracted base, so hold is
# judged on the routed database instead. Setup is repaired with a margin, because the estimates
# read the rst_n paths into the drop counter 31.5 ps better than extraction did.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# legal places for new and resized cells, every other cell where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
elapsed placement

# reroute the touched nets, and those named by DRT-1231 in an earlier session of this stage
set freed {}
if {[info exists ::env(ECO_FREED_NETS)]} {
  foreach name $::env(ECO_FREED_NETS) {
    find_net $name
    dict set freed $name 1
  }
}
dict for {name value} [dict merge $touched $freed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose
write_db $build/route/5_1_eco.odb
elapsed global_route

# the top's wires over the slice
# The abstract leaves M4 to M6 open within 0.5 um of the die's edges for the top's pin access, and
# the top's wires run there, unseen by the slice's router. New wires in that strip shorted them in
# run slice-eco-1 (11 markers on M4 and M5 at the top). The top's wires over any copy of the slice
# therefore stand as obstructions while the slice is routed, and are removed after the route. A
# box within 0.1 um of a pin on its layer is the top's connection to that pin and is left out, and
# every other box is cut back to 0.1 um from the kept wires of the slice on its layer, where it
# stood as close in the base. Closer obstructions put kept pin wires in breach, since the margin
# must also cover the router's patch rectangles, which the wire path iterator does not return
# (15 spacing markers on M5 pins with 0.06 um and the connections cut back).
set ::env(ECO_TOP_WIRES) $eco/top_wires.txt
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/scripts/eco_top_wires.tcl \
  > $eco/top_wires.log 2>@ stderr
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set near [expr {round(0.1 * $dbu)}]
set die [$block getDieArea]
set margin [expr {round(1.0 * $dbu)}]
set inner [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]

# pins and kept wires of the slice near its edges, as layer and box
proc near_edge {x0 y0 x1 y1} {
  lassign $::inner ix0 iy0 ix1 iy1
  return [expr {$x0 < $ix0 || $y0 < $iy0 || $x1 > $ix1 || $y1 > $iy1}]
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![near_edge [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        lappend kept [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc close_to {layer x0 y0 x1 y1 box} {
  lassign $box other ox0 oy0 ox1 oy1
  set near $::near
  return [expr {$other eq $layer && $x0 < $ox1 + $near && $x1 > $ox0 - $near && $y0 < $oy1 + $near && $y1 > $oy0 - $near}]
}

set obstructions {}
set cut 0
set connections 0
set file [open $eco/top_wires.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line layer x0 y0 x1 y1
  set connection 0
  foreach box $pins {
    if {[close_to $layer $x0 $y0 $x1 $y1 $box]} {
      set connection 1
      break
    }
  }
  if {$connection} {
    incr connections
    continue
  }
  set along [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set spans {}
  foreach box $kept {
    lassign $box kept_layer kx0 ky0 kx1 ky1
    if {[close_to $layer $x0 $y0 $x1 $y1 $box]} {
      lappend spans [expr {$along ? [list [expr {$ky0 - $near}] [expr {$ky1 + $near}]] : [list [expr {$kx0 - $near}] [expr {$kx1 + $near}]]}]
    }
  }
  if {[llength $spans]} { incr cut }
  set position [expr {$along ? $y0 : $x0}]
  set end [expr {$along ? $y1 : $x1}]
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $position} { lappend pieces [list $position $low] }
    set position [expr {max($position, $high)}]
  }
  if {$position < $end} { lappend pieces [list $position $end] }
  foreach piece $pieces {
    lassign $piece low high
    if {$along} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $low $x1 $high]
    } else {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $low $y0 $high $y1]
    }
  }
}
close $file
puts "eco: [llength $obstructions] obstructions from the top's wires, $connections boxes at the pins left out and $cut cut back from kept wires"

# non-default rules of the kept wires
# The router reads a stored wire as if all of it carried the net's rule, also the tapered
# pin-access pieces that it drew at default spacing. On the slice's routed database it counted
# 175 spacing markers on M1 and M2 this way, each on a clock net. The kept nets are therefore
# routed without their rule and get it back before the database is written.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set name [$net getName]
  if {$rule eq "NULL" || [dict exists $touched $name] || [dict exists $freed $name]} continue
  lappend ruled $net $rule
  $net setNonDefaultRule NULL
}
puts "eco: [expr {[llength $ruled] / 2}] kept nets routed under a non-default rule, checked without it"

# detailed route
# A pin of a kept net can be left without an access point (DRT-1231), since pin access is computed
# again around the new cells. The stage then starts again in a session of its own, in which that
# net loses its wire too, because a second router run in this session would go on from the failed
# run's state (run retry-top-2 at the top).
set attempt [expr {[info exists ::env(ECO_ROUTE_RUN)] ? $::env(ECO_ROUTE_RUN) : 1}]
set log $build/logs/5_2_eco_route_$attempt.log
utl::teeFileBegin $log
set failed [catch {detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco: detailed route failed in attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set term [$block findITerm $pin]
    # The router names a block pin PIN/name.
    if {$term eq "NULL"} { set term [$block findBTerm [regsub {^PIN/} $pin {}]] }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is no connected pin"
    }
    set net [$term getNet]
    # A net without a wire was routed from its guides already, so a new session would fail alike.
    if {[$net getWire] eq "NULL"} {
      error "eco: DRT-1231 names $pin of [$net getName], which had no wire to remove"
    }
    dict set freed [$net getName] 1
    puts "eco: $pin has no access point, so [$net getName] is rerouted too"
  }
  set ::env(ECO_FREED_NETS) [dict keys $freed]
  set ::env(ECO_ROUTE_RUN) [expr {$attempt + 1}]
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/scripts/eco_slice.tcl \
    >@ stdout 2>@ stderr
  exit
}
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set out [open $build/reports/eco_rerouted.txt w]
dict for {name value} $touched {
  puts $out "touched $name"
}
dict for {name value} $freed {
  puts $out "freed $name"
}
close $out
puts "eco: [dict size $touched] nets touched by the patch and [dict size $freed] more freed for the router rerouted"
elapsed detailed_route
check_antennas -report_file $build/reports/5_2_antennas.txt
write_db $build/route/5_2_route.odb

# cells added, removed and resized against the base
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] [[$inst getMaster] getName]
}
set counts {added 0 removed 0 resized 0}
set out [open $build/reports/eco_counts.txt w]
dict for {name master} $after {
  if {[string match FILLER* $master]} continue
  if {![dict exists $before $name]} {
    dict incr counts added
    puts $out "added $name $master"
  } elseif {[dict get $before $name] ne $master} {
    dict incr counts resized
    puts $out "resized $name [dict get $before $name] $master"
  }
}
dict for {name master} $before {
  if {[string match FILLER* $master]} continue
  if {![dict exists $after $name]} {
    dict incr counts removed
    puts $out "removed $name $master"
  }
}
puts $out [format "cells added %d, removed %d, resized %d, nets rerouted %d" [dict get $counts added] \
  [dict get $counts removed] [dict get $counts resized] [expr {[dict size $touched] + [dict size $freed]}]]
close $out
puts [format "eco: cells added %d, removed %d, resized %d, nets rerouted %d" [dict get $counts added] \
  [dict get $counts removed] [dict get $counts resized] [expr {[dict size $touched] + [dict size $freed]}]]
elapsed counts
