source flow/scripts/corners.tcl
set corner [lindex $corners 0]
set views $build/views
read_db $build/final/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# constraints without the driving cell
# write_timing_model would count the clock port's driver into every arc, and the top adds its own.
set constraints $views/gsu_slice_views.sdc
set in [open flow/constraints/gsu_slice_func.sdc]
set out [open $constraints w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $constraints
# Scan shift stays in the model, so the test ports are free.
unset_case_analysis [get_ports {test_mode scan_en}]

# parasitics
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/gsu_slice_$corner.spef
read_spef -corner $corner $views/gsu_slice_$corner.spef

# timing model
write_timing_model -library_name gsu_slice_$corner -cell_name gsu_slice $views/gsu_slice_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $views/gsu_slice_$corner.txt

# netlist and abstract, written once
if {$corner eq "slow"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/gsu_slice.v

  # abstract
  # M1 to M5 are closed to the top except a strip of 0.5 um along the edges for pin access, and M6
  # outside the reserved band. The slice's own M6 obstruction over the band only keeps its signals
  # out, and would close the band to the top as well, so it is removed first. The band then shows
  # the slice's M6 straps alone. The writer's default bloat joins the last strap pair to the
  # obstruction above the band and closes 15 of the band's free tracks, so shapes are written as drawn.
  # flow/scripts/abstract_pins.py then joins each pin's own wire to the pin and cuts the supply pins.
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set edge [expr {round(0.5 * $dbu)}]
  set band [expr {round($::env(SLICE_BAND_DEPTH) * $dbu)}]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  foreach layer {M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x0 + $edge}] [expr {$y0 + $edge}] [expr {$x1 - $edge}] [expr {$y1 - $edge}]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] [expr {$x0 + $edge}] $band \
    [expr {$x1 - $edge}] [expr {$y1 - $edge}]
  write_abstract_lef -bloat_factor 0 $views/gsu_slice_drawn.lef
}
