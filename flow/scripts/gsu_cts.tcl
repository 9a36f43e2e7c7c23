source flow/scripts/gsu_corners.tcl
source flow/scripts/gsu_report.tcl
load_corners $build/place/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SRAM gate and slice clock pins
# The tree builder would put the SRAM gates, the slices and the clock gates on one macro tree and
# delay the plain registers behind it, which leaves every gated register late. The four slice
# clock pins and the six SRAM gates' clock pins leave clk for the build and are hung on the built
# tree where they get the arrival they need. Each SRAM gate drives its macro's clock pin alone.
set srams {}
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$inst getMaster] getName] eq "gsu_slice"} {
    $pin disconnect
    lappend slices $pin
    continue
  }
  set gate [[$pin getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "SRAM [$inst getName] has no clock gate"
  }
  [$gate getNet] setSigType CLOCK
  set pin [[$gate getInst] findITerm CLK]
  $pin disconnect
  lappend srams $pin
}

# spine centre
set spine_bottom 0
set spine_top 1e12
set channel_left 0
set channel_right 1e12
foreach pin $slices {
  set box [[$pin getInst] getBBox]
  set name [[$pin getInst] getName]
  if {[string match *_s? $name]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  if {[string match *w $name]} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}
set centre_x [expr {($channel_left + $channel_right) / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

proc clock_buffer {name master x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# clock trunks
# A trunk runs from the clock pin straight into the die and then along to its end, with a buffer
# right at the pin and one every TOP_TRUNK_STEP. The port then drives one buffer input, and the
# tree builder starts from the end of the trunk. Returns the trunk's nets, the pin's first.
proc build_trunk {clock end_x end_y} {
  global block dbu
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] -> pin_x pin_y
  set die [$block getDieArea]
  set inset [expr {2 * $dbu}]
  if {$pin_y - [$die yMin] < $inset} {
    set points [list $pin_x [expr {$pin_y + $inset}] $pin_x $end_y $end_x $end_y]
  } elseif {[$die yMax] - $pin_y < $inset} {
    set points [list $pin_x [expr {$pin_y - $inset}] $pin_x $end_y $end_x $end_y]
  } elseif {$pin_x - [$die xMin] < $inset} {
    set points [list [expr {$pin_x + $inset}] $pin_y $end_x $pin_y $end_x $end_y]
  } else {
    set points [list [expr {$pin_x - $inset}] $pin_y $end_x $pin_y $end_x $end_y]
  }

  # buffer places along the path
  set step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
  lassign $points x y
  set places {}
  set next 0
  set start 0
  foreach {to_x to_y} [lrange $points 2 end] {
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    while {$length > 0 && $next <= $start + $length} {
      set fraction [expr {double($next - $start) / $length}]
      lappend places [list [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set start [expr {$start + $length}]
    set x $to_x
    set y $to_y
  }
  if {![llength $places] || abs([lindex $places end 0] - $x) + abs([lindex $places end 1] - $y) > $dbu} {
    lappend places [list $x $y]
  }

  set sinks {}
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }
  set nets [list $net]
  set index 0
  foreach place $places {
    set output [clock_net clknet_trunk_${index}_$clock]
    clock_buffer clkbuf_trunk_${index}_$clock $::env(TOP_TRUNK_BUFFER) {*}$place $net $output
    lappend nets $output
    set net $output
    incr index
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts "$clock trunk: [llength $places] buffers from ([expr {$pin_x / double($dbu)}], [expr {$pin_y / double($dbu)}])"
  return $nets
}

set clk_trunk [build_trunk clk $centre_x $centre_y]

set x 0
set y 0
set count 0
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  incr x $pin_x
  incr y $pin_y
  incr count
}
build_trunk pclk [expr {$x / $count}] [expr {$y / $count}]

# clock tree
# The platform's clock wire estimate (51 ohm/um) is well above M5's, which the tree is routed on.
# The tree builder balances the gated subtrees against the plain registers only while its
# insertion delay handling is on, so it is left on although no sink has an insertion delay now.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT) \
  -sink_clustering_enable -repair_clock_nets

# leaf buffers at their registers
# The router takes a net that reaches register clock pins on the signal layers. A leaf buffer that
# stands far from its registers then drives them through one long wire on M2 and M3, which gave
# 65 ps of slew at TT on 11 pins 26 to 36 um from their buffer (run top-route-4). Such a buffer is
# moved to the centre of its registers, so that the long wire is on the net above, which is routed
# on the clock layers.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  if {!$count} continue
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [$driver getAvgXY] -> driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $::env(TOP_LEAF_OFFSET) * $dbu} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  $buffer setLocation [expr {$buffer_x + $x - $driver_x}] [expr {$buffer_y + $y - $driver_y}]
  incr moved_leaves
}
puts "leaf buffers moved to their registers: $moved_leaves"

# branches off the tree
# A branch gives each group of clock pins one buffer at the group's centre, fed by a buffer beside
# the tap's driver. The wire to the groups then hangs on the branch, because on the tap it would
# delay every register below the tap as well. The tap and buffer size whose worst error against
# the target arrival over both corners is least are kept.
proc build_branch {name groups tap master} {
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  set trunk [clock_net clknet_${name}]
  set buffers [list [clock_buffer clkbuf_${name} $master $x $y $tap $trunk]]
  dict for {group pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] -> pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set net [clock_net clknet_${name}_$group]
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set buffers [linsert $buffers 0 [clock_buffer clkbuf_${name}_$group $master $x $y $trunk $net]]
    foreach pin $pins {
      $pin connect $net
    }
  }
  return $buffers
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# An SRAM gate's branch is judged at the SRAM's clock pin behind it.
proc arrival_point {pin} {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    }
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc branch_error {name groups tap master targets} {
  global corners
  set buffers [build_branch $name $groups $tap $master]
  estimate_parasitics -placement
  set error 0
  set sum 0
  set errors {}
  foreach corner $corners {
    set worst 0
    dict for {group pins} $groups {
      foreach pin $pins {
        set label [arrival_point $pin]
        set off [expr {[rise_arrival $label $corner] - [dict get $targets $corner]}]
        if {abs($off) > abs($worst)} { set worst $off }
      }
    }
    lappend errors [format "%s %+.1f" $corner $worst]
    set error [expr {max($error, abs($worst))}]
    set sum [expr {$sum + $worst}]
  }
  remove_branch $buffers
  puts [format "%s clock from %s by %s: %s ps" $name [$tap getName] $master [join $errors ", "]]
  return [list $error $sum]
}

# The taps are listed from the earliest to the latest arrival, so for each buffer size the two
# taps whose errors enclose zero are found by bisection.
proc choose_branch {name groups taps targets} {
  set best ""
  foreach master $::env(TOP_CTS_BUFFERS) {
    set tried {}
    set low 0
    set high [expr {[llength $taps] - 1}]
    foreach index [list $low $high] {
      dict set tried $index [branch_error $name $groups [lindex $taps $index] $master $targets]
    }
    if {[lindex [dict get $tried $low] 1] < 0 && [lindex [dict get $tried $high] 1] > 0} {
      while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        dict set tried $middle [branch_error $name $groups [lindex $taps $middle] $master $targets]
        if {[lindex [dict get $tried $middle] 1] < 0} {
          set low $middle
        } else {
          set high $middle
        }
      }
    }
    foreach index [list $low $high] {
      set error [lindex [dict get $tried $index] 0]
      if {$best eq "" || $error < $best} {
        set best $error
        set choice [list [lindex $taps $index] $master]
      }
    }
  }
  lassign $choice tap master
  build_branch $name $groups $tap $master
  puts [format "%s clock kept from %s by %s, worst error %.1f ps" $name [$tap getName] $master $best]
}

# register leaves
proc register_leaves {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[regexp {^BUF} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend found [$driver getInst] }
    }
  }
  return $found
}

proc nearest_leaf {x y} {
  global leaves
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $leaf
    }
  }
  return $chosen
}

proc nets_above {buffer root} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$net eq $root || $driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

global_connect
detailed_placement
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement

# SRAM clocks
# Each pair of SRAMs is clocked at the top's mean register arrival, from one of the nets above the
# register leaf nearest to the pair.
set root [lindex $clk_trunk end]
set leaves [register_leaves $root]
set top_targets {}
foreach corner $corners {
  dict set top_targets $corner [mean_clock_arrival clk $corner]
}
set pairs {}
foreach pin $srams {
  regexp {u_(linebuf[01]|linebuf[23]|patch_lo|patch_hi)/} [[$pin getInst] getName] -> name
  set pair [dict get {linebuf0 lines_0 linebuf1 lines_0 linebuf2 lines_1 linebuf3 lines_1
                      patch_lo patch patch_hi patch} $name]
  dict lappend pairs $pair $pin
}
dict for {pair pins} $pairs {
  lassign [[lindex $pins 0] getAvgXY] -> x y
  choose_branch sram_$pair [dict create pins $pins] [lreverse [nets_above [nearest_leaf $x $y] $root]] \
    $top_targets
}

# slice clocks
# The slices' registers are to be clocked with the top's, so each slice clk pin must see the
# top's mean register arrival less the slice's own insertion delay. One buffer drives the two
# western slices and one the two eastern, from a tap on the clk trunk or on the tree's path down
# to the register leaf nearest the spine centre.
set slice_targets {}
foreach corner $corners {
  dict set slice_targets $corner [expr {[dict get $top_targets $corner] - [slice_insertion $corner]}]
  puts [format "slice clk target %s: %.1f ps" $corner [dict get $slice_targets $corner]]
}
set sides {}
foreach pin $slices {
  dict lappend sides [expr {[string match *w [[$pin getInst] getName]] ? "west" : "east"}] $pin
}
set taps [concat [lrange $clk_trunk 1 end-1] [lreverse [nets_above [nearest_leaf $centre_x $centre_y] $root]]]
choose_branch slices $sides $taps $slice_targets
global_connect
detailed_placement
estimate_parasitics -placement
source flow/scripts/gsu_scan_restitch.tcl
source flow/scripts/gsu_port_skew.tcl
report_top_corners 4_1_tree

# timing repair
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
# The scan chains hop between branches of the tree, so hold takes more buffers than the default
# share of a fifth of the instances allows.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_top_stage 4_cts
report_top_corners 4_cts
write_db $build/cts/4_cts.odb
