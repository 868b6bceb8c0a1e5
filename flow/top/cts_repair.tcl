# Top timing repair after the clock tree

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] libs.tcl]
read_stage 4_cts
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports

# Repair setup at the slow corner and hold at both, with the budgets against the mean register
# arrival of the built tree
# Shift hold is repaired in a session of its own, because constraints of one mode stay behind
# when another's are read.
set hold_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/4_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/4_repair_hold.rpt
puts "cts_repair: [format %.1f [sta::worst_slack -max]] ps setup, [format %.1f [sta::worst_slack -min]] ps hold"

write_stage 4_repair
