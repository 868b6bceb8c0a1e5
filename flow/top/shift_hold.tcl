# Top hold repair in scan shift

set corners {slow fast}
set ::clock_tree_built 1
set ::env(TOP_MODE) shift
source [file join [file dirname [info script]] libs.tcl]
read_stage 4_repair
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold at both corners
puts "shift_hold: before, [format %.1f [sta::worst_slack -min]] ps hold, [format %.1f [sta::worst_slack -max]] ps setup"
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
puts "shift_hold: after, [format %.1f [sta::worst_slack -min]] ps hold, [format %.1f [sta::worst_slack -max]] ps setup"

write_stage 4_hold
