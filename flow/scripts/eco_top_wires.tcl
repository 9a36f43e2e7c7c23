# wires of the top over the slices, in the slice's own coordinates
# Every placement of the slice is folded onto one, so the list holds what any copy has above it.
read_db $::env(ECO_TOP_DB)
set block [ord::get_db_block]
set layers {M1 M2 M3 M4 M5 M6}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsu_slice"} { lappend slices $inst }
}
if {[llength $slices] != 4} {
  error "[llength $slices] gsu_slice instances in $::env(ECO_TOP_DB), not 4"
}

# one box of the top into the frame of a slice placed with the given orientation
proc to_slice {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set xs [list [expr {$x0 - [$box xMin]}] [expr {$x1 - [$box xMin]}]]
  set ys [list [expr {$y0 - [$box yMin]}] [expr {$y1 - [$box yMin]}]]
  switch [$inst getOrient] {
    R0 {}
    MY { set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]] }
    MX { set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]] }
    R180 {
      set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]]
      set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]]
    }
    default { error "[$inst getName] is placed [$inst getOrient]" }
  }
  return [list {*}$xs {*}$ys]
}

set boxes {}
proc take {layer x0 y0 x1 y1} {
  global layers slices boxes
  if {$layer ni $layers} return
  foreach inst $slices {
    set box [$inst getBBox]
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    lassign [to_slice $inst $x0 $y0 $x1 $y1] left right bottom top
    dict set boxes [list $layer $left $bottom $right $top] 1
  }
}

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
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          take [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        take [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

set out [open $::env(ECO_TOP_WIRES) w]
foreach box [lsort [dict keys $boxes]] {
  puts $out $box
}
close $out
puts "eco: [dict size $boxes] wire and via boxes of the top over the slices"
