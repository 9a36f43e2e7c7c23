# port registers
# The ports are traced with test_mode and scan_en held as in the func and capture modes, then
# released again as the tree constraints leave them. scan_in and scan_out stay in, because with
# scan_en low the first and last flop of each chain are still timed against their port.
set skew_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn test_mode scan_en}} { lappend skew_inputs $port }
}
set skew_outputs [get_ports -filter "direction == output" *]
set skew_cells {}
foreach cell [all_registers -cells] {
  dict set skew_cells [get_full_name $cell] 1
}
set port_registers {}
foreach test_mode {0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  foreach pin [concat [get_fanout -from $skew_inputs -endpoints_only -flat] \
                 [get_fanin -to $skew_outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $skew_cells $name]} { dict set port_registers $name 1 }
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
if {![dict size $port_registers]} {
  error "no register is reached from a data or scan port"
}

# offsets from the mean
# Each port register's clk pin against the mean over all the top's registers, in ps by corner.
proc port_offsets {} {
  global port_registers corners skew_means
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "clk has no propagated arrival at the registers"
  }
  set skew_means [dict map {corner time} $means { sta::time_sta_ui $time }]
  set offsets {}
  dict for {pin times} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    foreach corner $corners {
      dict set offsets $pin $corner \
        [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $skew_means $corner]}]
    }
  }
  if {![dict size $offsets]} {
    error "no port register is clocked by clk"
  }
  return $offsets
}

proc worst_offsets {offsets means} {
  global corners
  set lines {}
  foreach corner $corners {
    set worst 0
    set name ""
    set over 0
    dict for {pin values} $offsets {
      set offset [dict get $values $corner]
      if {abs($offset) > $::env(TOP_PORT_SKEW_MOVE)} { incr over }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set name [get_full_name $pin]
      }
    }
    lappend lines [format "%s: worst %+.1f ps at %s, mean %.1f ps, %d of %d beyond %s ps" $corner $worst \
      $name [dict get $means $corner] $over [dict size $offsets] $::env(TOP_PORT_SKEW_MOVE)]
  }
  return $lines
}

# Worst offset of a group over both corners, and the sum of its signed worst offsets.
proc group_error {pins} {
  global corners skew_means
  set error 0
  set sum 0
  foreach corner $corners {
    set worst 0
    foreach pin $pins {
      set offset [expr {[rise_arrival [get_full_name $pin] $corner] - [dict get $skew_means $corner]}]
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
    set error [expr {max($error, abs($worst))}]
    set sum [expr {$sum + $worst}]
  }
  return [list $error $sum]
}

# clock pin moves
# Every trial estimates the whole design again, because est::estimate_parasitic_net on the two
# nets of a moved pin gave wrong arrivals once the pin was moved back.
proc move_pins {pins net} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# insert_buffer crashes in naming the new instance unless it is given -buffer_name.
proc add_delay {pins master} {
  set net [get_nets -of_objects [lindex $pins 0]]
  if {[llength $pins] > 1} {
    set buffer [insert_buffer -buffer_cell $master -net $net -load_pins $pins -buffer_name skew_delay]
  } else {
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name skew_delay]
  }
  return [sta::sta_to_db_inst $buffer]
}

proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc use_master {buffers master} {
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
}

proc nets_above {net count} {
  set nets {}
  while {[llength $nets] < $count} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc load_arrivals {net} {
  global corners
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach corner $corners {
      dict set found $label $corner [rise_arrival $label $corner]
    }
  }
  return $found
}

proc disturbance {before} {
  set worst 0
  dict for {label times} $before {
    dict for {corner time} $times {
      set worst [expr {max($worst, abs([rise_arrival $label $corner] - $time))}]
    }
  }
  return $worst
}

# early registers
# A chain of one to three delay buffers goes between the leaf and the group's clock pins, every
# buffer of one size. A longer chain is tried only while some size still leaves the group early.
proc delay_group {pins} {
  set masters $::env(TOP_SKEW_BUFFERS)
  lassign [group_error $pins] best
  set choice {0 ""}
  set chain {}
  for {set depth 1} {$depth <= 3} {incr depth} {
    lappend chain [add_delay $pins [lindex $masters 0]]
    set earliest ""
    foreach master $masters {
      use_master $chain $master
      lassign [group_error $pins] error sum
      if {$error < $best && [worst_slew $pins] <= $::env(TOP_SKEW_SLEW)} {
        set best $error
        set choice [list $depth $master]
      }
      if {$earliest eq "" || $sum < $earliest} { set earliest $sum }
    }
    if {$earliest > 0} break
  }
  lassign $choice depth master
  while {[llength $chain] > $depth} {
    remove_delay [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  if {$depth} {
    use_master $chain $master
    return "delay $depth x $master"
  }
  estimate_parasitics -placement
  return ""
}

# late registers
# A late group is tried straight on the net above its leaf, and on a branch from each of the three
# nets above that, built as for the SRAMs: a buffer beside the net's driver feeding one at the
# group's centre. The branch is tried in the middle size first, and in the others only from the
# best net. Only nets that a buffer drives are taken, so the pins stay below their own clock gate.
# A choice is refused if it leaves a clock pin slower than TOP_SKEW_SLEW, or moves the other loads
# of the tapped net by more than 2 ps, because a long wire added to a tree net delays every
# register below it as well.
proc build_tap {index pins source master} {
  lassign [[[$source getFirstOutput] getInst] getLocation] x y
  set trunk [clock_net clknet_skew_${index}_tap]
  set tap [clock_buffer clkbuf_skew_${index}_tap $master $x $y $source $trunk]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set net [clock_net clknet_skew_$index]
  set leaf [clock_buffer clkbuf_skew_$index $master $x $y $trunk $net]
  move_pins $pins $net
  estimate_parasitics -placement
  return [list $leaf $tap]
}

proc try_move {pins tapped best} {
  lassign [group_error $pins] error
  if {$error < $best && [worst_slew $pins] <= $::env(TOP_SKEW_SLEW) && [disturbance $tapped] <= 2.0} {
    return $error
  }
  return ""
}

proc raise_group {pins index} {
  set leaves {}
  foreach pin $pins {
    dict set leaves $pin [[sta::sta_to_db_pin $pin] getNet]
  }
  set parent [lindex [nets_above [dict get $leaves [lindex $pins 0]] 1] 0]
  if {$parent eq ""} { return "" }
  set sources [nets_above $parent 3]
  lassign [group_error $pins] best
  set choice ""
  set tapped {}
  foreach net [list $parent {*}$sources] {
    dict set tapped $net [load_arrivals $net]
  }

  move_pins $pins $parent
  estimate_parasitics -placement
  set error [try_move $pins [dict get $tapped $parent] $best]
  if {$error ne ""} {
    set best $error
    set choice [list $parent ""]
  }
  dict for {pin net} $leaves {
    move_pins [list $pin] $net
  }

  set masters $::env(TOP_CTS_BUFFERS)
  set middle [lindex $masters [expr {[llength $masters] / 2}]]
  set trials {}
  foreach source $sources {
    lappend trials [list $source $middle]
  }
  set sized 0
  for {set tried 0} {$tried < [llength $trials]} {incr tried} {
    lassign [lindex $trials $tried] source master
    set buffers [build_tap $index $pins $source $master]
    set error [try_move $pins [dict get $tapped $source] $best]
    if {$error ne ""} {
      set best $error
      set choice [list $source $master]
    }
    dict for {pin net} $leaves {
      move_pins [list $pin] $net
    }
    foreach buffer $buffers {
      remove_delay $buffer
    }
    if {!$sized && $tried == [llength $trials] - 1 && [lindex $choice 1] eq $middle} {
      set sized 1
      foreach master $masters {
        if {$master ne $middle} { lappend trials [list [lindex $choice 0] $master] }
      }
    }
  }

  lassign $choice source master
  if {$source eq ""} {
    estimate_parasitics -placement
    return ""
  }
  if {$master eq ""} {
    move_pins $pins $source
    estimate_parasitics -placement
    return "to [$source getName]"
  }
  build_tap $index $pins $source $master
  return "branch clkbuf_skew_$index ($master) from [$source getName]"
}

# moves
# The registers beyond the limit are grouped by leaf net and side. A second pass takes what the
# first left beyond the limit, such as a raised group that landed early.
set skew_before [port_offsets]
set means_before $skew_means
set skew_offsets $skew_before
set skew_moves {}
set index 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set groups {}
  dict for {pin values} $skew_offsets {
    set worst 0
    dict for {corner offset} $values {
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
    if {abs($worst) <= $::env(TOP_PORT_SKEW_MOVE)} continue
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend groups [list $net [expr {$worst < 0 ? "early" : "late"}]] $pin
  }
  if {![dict size $groups]} break
  dict for {key pins} $groups {
    lassign $key net side
    set leaves {}
    foreach pin $pins {
      dict set leaves $pin [[[sta::sta_to_db_pin $pin] getNet] getName]
    }
    if {$side eq "early"} {
      set action [delay_group $pins]
    } else {
      set action [raise_group $pins $index]
      incr index
    }
    if {$action eq ""} { set action "kept" }
    puts [format "port skew pass %d: %d %s on %s, %s" $pass [llength $pins] $side $net $action]
    foreach pin $pins {
      dict lappend skew_moves $pin "$pass: $action (was on [dict get $leaves $pin])"
    }
  }
  set skew_offsets [port_offsets]
}

# legal placement
global_connect
detailed_placement
estimate_parasitics -placement
set skew_after [port_offsets]

# table
set lines [list [format "%-64s %8s %8s %8s %8s %8s  %s" register slow fast slow fast slew moves] \
  [format "%-64s %17s %17s %8s" "" "before (ps)" "after (ps)" "(ps)"]]
set moved {}
foreach pin [dict keys $skew_moves] {
  dict set moved [get_full_name $pin] $pin
}
foreach name [lsort [dict keys $moved]] {
  set pin [dict get $moved $name]
  lappend lines [format "%-64s %+8.1f %+8.1f %+8.1f %+8.1f %8.1f  %s" $name \
    [dict get $skew_before $pin slow] [dict get $skew_before $pin fast] \
    [dict get $skew_after $pin slow] [dict get $skew_after $pin fast] [worst_slew [list $pin]] \
    [join [dict get $skew_moves $pin] "; "]]
}
lappend lines "" "port registers before:" {*}[worst_offsets $skew_before $means_before] \
  "port registers after:" {*}[worst_offsets $skew_after $skew_means]
set out [open $build/reports/4_1_port_skew.txt w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
