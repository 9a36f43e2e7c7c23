# Each SRAM clock gate goes to the channel beside the clock pin of its macro, its only load, and
# stays there once legal. The global placer would leave it among the enable logic. Sets
# macro_gates to the gates moved; the caller fixes them after legalization.
proc place_macro_gates {halo_um expected} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set macro_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} continue
    lassign [$macro_pin getAvgXY] -> pin_x pin_y
    set macro_box [[$macro_pin getInst] getBBox]
    set gate_width [[$inst getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
      set gate_x [expr {[$macro_box xMax] + $halo}]
    } else {
      set gate_x [expr {[$macro_box xMin] - $halo - $gate_width}]
    }
    $inst setLocation $gate_x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend gates $inst
  }
  if {[llength $gates] != $expected} {
    error "expected $expected macro clock gates, found [llength $gates]"
  }
  return $gates
}

# arrival and slew at the SRAM clock pins, and the worst setup slack at their gates' enables
proc macro_clock_summary {pattern} {
  set arrivals {}
  set slew 0.0
  set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] \
                      -filter "name == clk"]
  foreach pin $clock_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set enables {}
  foreach pin $clock_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend enables {*}[get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "name == ENA"]
    }
  }
  set enable_slack [expr {[llength $enables] ?
    [format "%.1f" [tcl::mathfunc::min {*}[lmap pin $enables {get_property $pin slack_max}]]] : "no gates"}]
  set range [expr {[llength $arrivals] ?
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] : "no macros"}]
  return [list "macro clock arrival (ps)" $range "macro clock slew (ps)" [format "%.1f" $slew] \
    "macro gate enable slack (ps)" $enable_slack]
}
