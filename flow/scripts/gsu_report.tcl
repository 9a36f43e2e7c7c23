source flow/scripts/macro_gates.tcl

proc report_top_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells by kind
  set cells 0
  set slvt 0
  set taps 0
  set flops 0
  set gates 0
  set buffers 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slice_area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$name eq "gsu_slice"} {
      set slice_area [expr {$slice_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      incr fill
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL $name]} { incr slvt }
      if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
      if {[string match ICG* $name]} { incr gates }
      if {[regexp {^(BUF|HB|TIE)} $name]} { incr buffers }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set free_area [expr {$core_area - $slice_area - $macro_area}]

  set summary [list \
    "standard cells of the top" $cells \
    "  of which buffers and ties" $buffers \
    "taps and endcaps" $taps \
    "fill cells, not counted" $fill \
    "flops" $flops \
    "clock gates" $gates \
    "SLVT share (%)" [format "%.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
    "cell area (um2)" [format "%.1f" $cell_area] \
    "utilization outside the slices and SRAMs (%)" [format "%.1f" [expr {100.0 * ($cell_area + $tap_area) / $free_area}]] \
    "utilization of the core (%)" \
      [format "%.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area + $slice_area) / $core_area}]] \
    "setup WNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "setup TNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    "hold WNS (ps)" [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    {*}[macro_clock_summary fakeram*]]

  set out [open $build/reports/${stage}.txt w]
  foreach {name value} $summary {
    puts $out [format "%-46s %s" $name $value]
    puts [format "%-46s %s" $name $value]
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.txt
}
