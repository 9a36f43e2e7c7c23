set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices $::env(FLAT_SLICES)
set failures {}
set lines {}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Netlists and parasitics are the ones that each level's sign-off run exported and timed.
set top_run [setting FLAT_TOP_RUN build/signoff/gsu]
set slice_run [setting FLAT_SLICE_RUN build/signoff/gsu_slice]
set constraints [setting FLAT_CONSTRAINTS flow/constraints]
set top_reports [setting FLAT_TOP_REPORTS build/gsu/reports]
set slice_reports [setting FLAT_SLICE_REPORTS build/gsu_slice/reports]

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
  return $file
}

# libraries
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(VT_TAGS) {
  foreach group [list AO_${vt}VT_${process}_nldm_211120 INVBUF_${vt}VT_${process}_nldm_220122 \
                   OA_${vt}VT_${process}_nldm_211120 SIMPLE_${vt}VT_${process}_nldm_211120] {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
}
read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [need $platform/lib/NLDM/fakeram7_256x32.lib]

# both levels' netlists and parasitics
read_verilog [need $slice_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design gsu
foreach instance $slices {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "gsu_slice"} {
    fail "$instance is no gsu_slice instance of gsu"
  }
}
if {[llength [get_cells -filter "ref_name == gsu_slice" *]] != [llength $slices]} {
  fail "gsu has [llength [get_cells -filter {ref_name == gsu_slice} *]] slices, [llength $slices] named"
}
read_spef [need $top_run/parasitics/$process.spef]
foreach instance $slices {
  read_spef -path $instance [need $slice_run/parasitics/$process.spef]
}

# constraints
# Port budgets are referenced to a register at the mean clock arrival. Sign-off takes that mean
# over the top's own registers, because the slices are blocks there, so the slices' registers are
# kept out of the register list while the constraints are read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set registers [::sta::flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $registers
  }
  set kept {}
  foreach pin $registers {
    if {![string match u_slice_*/* [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
read_sdc [need $constraints/gsu_$mode.sdc]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
foreach reference [array names ::clock_arrival::chosen] {
  lassign [split $reference ,] clock pin
  lappend lines [format "%-8s %-6s %-12s port budgets referenced to %s" $mode clock $clock $pin]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have one typical view, so their derate is 10% at both corners.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# parasitics
# Every driver with a load must carry parasitics from one of the SPEF files. Drivers without a
# load, such as dummy clock loads and spare cells, have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts: $annotation"
} else {
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  lappend lines [format "%-8s %-6s %-12s %d drivers without parasitics, %d of them with a load" \
    $mode spef all $count $loaded]
  if {$loaded > 0} { fail "$loaded loaded drivers without parasitics" }
  if {$partial > 0} { fail "$partial drivers with partial parasitics" }
}

# slack by level
# Each endpoint's worst path is put in the slice of its startpoint and endpoint when both lie in
# one slice, in the top when neither lies in a slice, and otherwise among the crossings.
proc level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice_[a-z]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

foreach {side name} {max setup min hold} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 1e30] {
    set from [level [get_property $path startpoint]]
    set to [level [get_property $path endpoint]]
    set class [expr {$from eq $to ? $from : "crossing"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    if {$slack < 0} { dict incr failing $class }
  }
  if {![dict size $worst]} {
    fail "no $name paths"
  }
  foreach class [lsort [dict keys $worst]] {
    set slack [dict get $worst $class]
    set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    lappend lines [format "%-8s %-6s %-12s worst %8.1f ps, %d endpoints failing" $mode $name $class $slack $count]
    if {$slack < 0} { fail "$name slack in $class is [format %.1f $slack] ps in $mode at $corner" }
  }
  dict set level_worst $side $worst
}

# each level's own figures
# The top and the slice report functional timing on their own extracted layout. Flat timing puts
# in what the timing views leave out, so the difference is printed, not judged.
proc own_figure {file label} {
  if {![file readable $file]} { return "" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^[string map {( \\( ) \\)} $label]\\s+(-?\[0-9.\]+)" $text -> value]} {
    return $value
  }
  return ""
}

if {$mode eq "func"} {
  foreach {side name} {max setup min hold} {
    set worst [dict get $level_worst $side]
    set top_own [own_figure $top_reports/6_final_corners.txt "$name WNS $corner (ps)"]
    set slice_own [own_figure $slice_reports/6_final_corners.txt "$name WNS $corner (ps)"]
    if {$top_own eq "" || $slice_own eq ""} {
      fail "own $name figures at $corner missing from $top_reports or $slice_reports"
      continue
    }
    set top_flat 1e30
    set slice_flat 1e30
    dict for {class slack} $worst {
      if {[string match u_slice_* $class]} {
        set slice_flat [expr {min($slice_flat, $slack)}]
      } else {
        set top_flat [expr {min($top_flat, $slack)}]
      }
    }
    lappend lines [format "%-8s %-6s %-12s flat %8.1f ps, own %8.1f ps, difference %+.1f ps" \
      $mode $name top $top_flat $top_own [expr {$top_flat - $top_own}]]
    lappend lines [format "%-8s %-6s %-12s flat %8.1f ps, own %8.1f ps, difference %+.1f ps" \
      $mode $name slices $slice_flat $slice_own [expr {$slice_flat - $slice_own}]]
  }
}

# clock arrival by level
# The mean of each level's registers, midway between early and late arrival of the active edge.
set latencies [::clock_arrival::latencies]
if {[dict exists $latencies clk]} {
  set sums {}
  dict for {pin corners} [dict get $latencies clk] {
    dict lappend sums [level $pin] [lindex [dict values $corners] 0]
  }
  dict for {group values} $sums {
    lappend lines [format "%-8s %-6s %-12s mean clk arrival %8.1f ps over %d registers" $mode clock $group \
      [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [llength $values]]
  }
} else {
  fail "clk reaches no register"
}

set handle [open $out w]
foreach line [concat $lines [lmap failure $failures {string cat "FAIL " $failure}]] {
  puts $handle $line
  puts $line
}
close $handle
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file rootname $out]_paths.txt
if {[llength $failures]} {
  exit 1
}
