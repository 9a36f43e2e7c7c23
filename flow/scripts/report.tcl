source flow/scripts/macro_gates.tcl

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $build/reports/${stage}.txt

  # cells by kind
  set cells 0
  set slvt 0
  set taps 0
  set flops 0
  set gates 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fill
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      set name [$master getName]
      if {[string match *_SL $name]} { incr slvt }
      if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
      if {[string match ICG* $name]} { incr gates }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # loop paths
  # The accumulate loop runs from the macros' rd_out and from the update register back to the update register.
  set loop_slack ""
  set update [get_cells -quiet -hierarchical $::env(SLICE_LOOP_REGISTER)]
  if {[llength $update]} {
    set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
    set from [concat [get_pins -of_objects $macros -filter "direction == output"] \
      [get_pins -of_objects $update -filter "name == CLK"]]
    set loop_path [find_timing_paths -from $from -to [get_pins -of_objects $update -filter "name == D"] \
      -path_delay max -group_path_count 1]
    if {[llength $loop_path]} {
      set loop_slack [format "%.1f" [get_property [lindex $loop_path 0] slack]]
    }
  }

  set summary [list \
    "instances, standard cells" $cells \
    "instances, taps and endcaps" $taps \
    "fill cells, not counted" $fill \
    "flops" $flops \
    "clock gates" $gates \
    "SLVT share (%)" [format "%.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
    "cell area (um2)" [format "%.1f" $cell_area] \
    "utilization (%)" [format "%.1f" $utilization] \
    "setup WNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "setup TNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    "hold WNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "accumulate loop slack (ps)" [expr {$loop_slack eq "" ? "no paths" : $loop_slack}] \
    {*}[macro_clock_summary fakeram_256x64]]

  set out [open $file w]
  foreach {name value} $summary {
    puts $out [format "%-30s %s" $name $value]
    puts [format "%-30s %s" $name $value]
  }
  close $out
  if {[llength $update]} {
    report_checks -from $from -to [get_pins -of_objects $update -filter "name == D"] \
      -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      > $build/reports/${stage}_loop.txt
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.txt
}
