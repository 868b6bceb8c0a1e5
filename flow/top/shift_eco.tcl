# Top hold repair in scan shift on the routed top

set corners {slow fast}
set ::clock_tree_built 1
set ::env(TOP_MODE) shift
source [file join [file dirname [info script]] libs.tcl]
read_stage 5_route
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Time shift on the extracted wires
# In shift every register runs on scan_clk, the reference registers through their own
# multiplexer and a tree about 400 ps shorter than the core tree, which is balanced against
# the slices. The paths from the reference registers into the core domain need the difference,
# and the hold cells that placement added for it do not all survive the repairs in func.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "shift_eco: before, [format %.1f [sta::worst_slack -min]] ps hold, [format %.1f [sta::worst_slack -max]] ps setup"

# Repair hold, and route again the nets whose pins changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]
}
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "shift_eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/5_shift_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "shift_eco: after, [format %.1f [sta::worst_slack -min]] ps hold, [format %.1f [sta::worst_slack -max]] ps setup"

write_stage 5_shift
