source flow/scripts/gsu_corners.tcl
source flow/scripts/gsu_report.tcl
set ::clock_tree_built 1
load_corners $build/route/5_3_eco.odb

write_db $build/final/6_final.odb
write_def $build/final/6_final.def

# stream
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written there.
# The slices come in as their own routed layout, and the SRAMs, which have none, stay empty cells.
set final [file normalize $build/final]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef [file normalize $views/gsu_slice.lef]]
set layouts [list [file normalize $::env(TOP_SLICE_GDS)]]
foreach vt $::env(VT_TAGS) {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $::env(TOP_FLOW_UTIL)/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $final/gsu.lyt --lef-files {*}$lefs --reference-dir $final >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=gsu -rd in_def=$final/6_final.def -rd in_files=$layouts \
  -rd seal_file= -rd out_file=$final/6_final.gds -rd tech_file=$final/gsu.lyt -rd layer_map= \
  -r $::env(TOP_FLOW_UTIL)/def2stream.py >@ stdout 2>@ stderr

# extracted timing
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final/6_final.spef
}
report_top_stage 6_final
report_top_corners 6_final
