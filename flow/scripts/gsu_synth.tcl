source [file join [file dirname [info script]] synth.tcl]

# slice instances
# The black-boxed slice keeps its RTL parameter, and the generate variables and constants of its
# body, as instance parameters. The netlist readers downstream take none, and the slice is hardened
# with its defaults.
setparam -unset DIVIDERS -unset m -unset b -unset MACRO t:gsu_slice
select -assert-none t:gsu_slice r:* %i
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
