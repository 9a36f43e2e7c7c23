source flow/scripts/corners.tcl
source flow/scripts/report.tcl
load_stage $build/place/3_place.odb
set block [ord::get_db_block]

# spare cells
source flow/scripts/spares.tcl
detailed_placement
estimate_parasitics -placement

# macro clock gates
# The tree builder would give the macros and their gates a tree of their own, clocked apart from
# the registers. The gates' clock pins leave clk for the build and are hung on the register tree
# after it. Each gate drives its macro's clock pin alone.
set macro_clocks {}
set macro_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "macro [$inst getName] has no clock gate"
  }
  [$gate getNet] setSigType CLOCK
  set pin [[$gate getInst] findITerm CLK]
  $pin disconnect
  lappend macro_clocks $pin
  dict set macro_of $pin $inst
}

# clock tree
# The platform's clock wire estimate (51 ohm/um) is well above M5's, which the tree is routed on.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(SLICE_CTS_BUFFERS) -root_buf $::env(SLICE_CTS_ROOT) \
  -sink_clustering_enable -repair_clock_nets

# macro clock
# The macro gates hang from the register tree SLICE_MACRO_TAP_LEVELS buffers above the leaf
# nearest to them. A root buffer there drives a trunk to the foot of each channel, where a buffer
# drives the wire up the channel to the pair's two gates. The gates' clock pins are light, so the
# wire needs no buffer at its top, which the release 1.0 tree had for the 25 fF macro pins. With
# that buffer the gated macros arrived 224 to 258 ps at SS at global route and the loop kept
# 163.6 ps (run slice-gate-2). The tree builder itself stops with CTS-0065 on a net of the eight
# macro pins, and buffers hung straight on the register tree came in 30 to 200 ps late.
set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
    }
  }
}

set pairs {}
set x 0
set y 0
foreach pin $macro_clocks {
  regexp {_mem(\d)/} [[$pin getInst] getName] -> index
  dict lappend pairs $index $pin
  lassign [$pin getAvgXY] -> pin_x
  incr x $pin_x
  incr y [[[dict get $macro_of $pin] getBBox] yMin]
}
set x [expr {$x / [llength $macro_clocks]}]
set y [expr {$y / [llength $macro_clocks]}]
set best ""
foreach leaf $leaf_buffers {
  lassign [$leaf getLocation] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set chosen $leaf
  }
}
set tap [[$chosen findITerm A] getNet]
for {set level 1} {$level < $::env(SLICE_MACRO_TAP_LEVELS)} {incr level} {
  set driver [[$tap getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} break
  set tap [[$driver findITerm A] getNet]
}
puts "macro clock on [$tap getName], above [$chosen getName]"

set macro_buffer [[ord::get_db] findMaster $::env(SLICE_CTS_MACRO_BUFFER)]
set row [$macro_buffer getHeight]
proc clock_buffer {name location input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::macro_buffer $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set trunk [odb::dbNet_create $block clknet_macros]
$trunk setSigType CLOCK
clock_buffer clkbuf_macros [[[$tap getFirstOutput] getInst] getLocation] $tap $trunk
dict for {index pins} $pairs {
  set channel_x 0
  foreach pin $pins {
    lassign [$pin getAvgXY] -> pin_x pin_y
    incr channel_x $pin_x
  }
  set channel_x [expr {$channel_x / [llength $pins]}]
  set foot_y [[[dict get $macro_of [lindex $pins 0]] getBBox] yMin]
  set net [odb::dbNet_create $block clknet_macros_$index]
  $net setSigType CLOCK
  clock_buffer clkbuf_macros_${index}_foot [list $channel_x [expr {$foot_y - 2 * $row}]] $trunk $net
  foreach pin $pins {
    $pin connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port budgets count from the mean arrival at the registers, which exists only now. The lines
# after read_sdc repeat what load_stage does after its own read.
set ::clock_tree_built 1
read_sdc flow/constraints/gsu_slice_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
estimate_parasitics -placement
report_corners 4_1_tree

# timing repair
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN) -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_corners 4_cts
write_db $build/cts/4_cts.odb
