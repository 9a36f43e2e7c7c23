# The base's final database carries the base slice's abstract, and the base scripts read a database
# without taking the LEF that they load before it. The revision's abstract is therefore put into a
# copy of the database here, before the routed-wire stage reads it.
read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set old [$db findMaster gsu_slice]

# The LEF's library takes its name from the file, so the abstract is read under another name.
set lef [file join [file dirname $::env(ECO_DB)] gsu_slice_eco.lef]
file copy -force $::env(ECO_SLICE_LEF) $lef
read_lef $lef
set new [[$db findLib gsu_slice_eco] findMaster gsu_slice]

if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
  error "the revision's slice abstract is [$new getWidth] x [$new getHeight], the base's [$old getWidth] x [$old getHeight]"
}

# pin shapes
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

set before [pin_shapes $old]
set after [pin_shapes $new]
if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
  error "the revision's slice abstract has other pins than the base's"
}
set moved {}
dict for {pin boxes} $before {
  if {$boxes ne [dict get $after $pin]} { lappend moved $pin }
}
puts "abstract: [llength $moved] of [dict size $before] slice pins changed shape: [lsort $moved]"

# swap
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $old} continue
  if {![$inst swapMaster $new]} {
    error "[$inst getName] did not take the revision's slice abstract"
  }
  incr swapped
}
puts "abstract: $swapped slices on the revision's abstract"
set lib [$old getLib]
odb::dbMaster_destroy $old
odb::dbLib_destroy $lib
write_db $::env(ECO_DB)
