# Top routing

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] libs.tcl]
read_stage 4_hold
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Route globally on M2 to M7; over the slices only the M6 band and M7 are open
# global_route stops here if overflow is left.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose

# Repair on global routes
set hold_margin 5
estimate_parasitics -global_routing
puts "route: global route, [format %.1f [sta::worst_slack -max]] ps setup, [format %.1f [sta::worst_slack -min]] ps hold"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/5_groute_hold.rpt

# Route in detail only with setup nearly met: within 5% of the core period
# The scan ports are judged apart: in func their budgets wait on the slice's own share.
set scan_ports [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]
set setup 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$start in $scan_ports || $end in $scan_ports} continue
    set setup [expr {min($setup, [get_property $path slack])}]
}
set hold [sta::worst_slack -min]
puts "route: after repair, [format %.1f [sta::worst_slack -max]] ps setup, [format %.1f $setup] ps without the scan ports, [format %.1f $hold] ps hold"
set limit [expr {-0.05 * 1111}]
if {$setup < $limit} {
    write_stage 5_groute
    error "route: setup slack [format %.1f $setup] ps is beyond [format %.1f $limit] ps; no detailed routing"
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/5_route_drc.rpt -verbose 1

write_stage 5_route
