# netlist table for flow/scripts/eco_patch.py
# One line a port, instance and pin, and the output functions of every master in use. Physical
# cells without signal pins are left out.
proc write_netlist_table {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $out "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[$net getName]"
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
      lappend pins "[[$iterm getMTerm] getName]=$direction=[$net getName]"
    }
    if {![llength $pins]} continue
    lassign [$inst getLocation] x y
    puts $out "inst\t[$inst getName]\t[$master getName]\t$x\t$y\t[join $pins \t]"
    dict set masters [$master getName] 1
  }
  foreach master [dict keys $masters] {
    set cell [get_lib_cells -quiet */$master]
    if {![llength $cell]} continue
    foreach port [get_lib_pins -of_objects [lindex $cell 0]] {
      if {[get_property $port direction] ne "output"} continue
      puts $out "function\t$master\t[get_name $port]\t[$port function]"
    }
  }
  close $out
}

# alone, the table of one netlist or database
if {[info exists ::env(ECO_TABLE_INPUT)]} {
  source flow/scripts/load.tcl
  load_stage $::env(ECO_TABLE_INPUT)
  write_netlist_table $::env(ECO_TABLE_OUTPUT)
}
