# Each listed flop must take its clock from clk through buffers and inverters alone.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set listing [open $::env(CHECK_FLOPS)]
set names {}
foreach line [split [read $listing] \n] {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] ne ""} { lappend names [lindex $fields 0] }
}
close $listing
if {![llength $names]} {
  error "no flops listed in $::env(CHECK_FLOPS)"
}

set failed 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL $name: no such instance"
    incr failed
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set stages 0
  set verdict ""
  while {$verdict eq ""} {
    if {$net eq "NULL"} {
      set verdict "FAIL $name: the clock is open after $stages stages"
      break
    }
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      set verdict [expr {$port eq "clk" ? "PASS $name: clk through $stages buffers" : "FAIL $name: clocked from port $port"}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      set verdict "FAIL $name: [$net getName] has no driver"
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set verdict "FAIL $name: clock gate [$driver getName] after $stages stages"
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
      incr stages
    } else {
      set verdict "FAIL $name: the clock passes [$driver getName] ($master)"
    }
  }
  puts $verdict
  if {[string match FAIL* $verdict]} { incr failed }
}
puts "[expr {[llength $names] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
