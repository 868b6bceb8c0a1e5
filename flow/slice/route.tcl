# Slice routing

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] libs.tcl]
read_stage 6_cts
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_propagated_clock [all_clocks]

# Route globally on M2 to M6, clocks from M4
# The M6 band next to the spine is blocked between the straps since the power grid stage.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -verbose

# Repair on global routes
set hold_margin 5
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail
file mkdir $build/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build/reports/route_drc.rpt -verbose 1

# Repair hold on extracted wires, and route the nets that changed
# Each round reads the budgets again, so that they count from the mean arrival on the
# extracted wires, and then reads the extracted wires behind them.
# Nets whose pins were added, moved or taken away lose their wires and are routed again; the
# others keep theirs. New wires move hold by a few picoseconds, so up to three rounds are run.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]
}
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_route.spef
    read_sdc $::env(SLICE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build/7_route.spef
    set hold_slack [worst_slack -min]
    puts "route: round $round, hold slack [format %.1f $hold_slack] ps on extracted wires"
    if {$hold_slack >= $hold_margin} break

    set before {}
    foreach net [$block getNets] {
        dict set before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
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
    puts "route: $rerouted nets to route again after hold repair"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
        -output_drc $build/reports/route_drc.rpt -verbose 1
}

# Write the parasitics of the final wires for the views and reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef

# Fill the rows
# Only fillers, which hold no metal but the rails: decap cells placed after routing can break
# spacing to the wires.
# The clock gates and taps are RVT, so each flavour's fillers are named.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_stage 7_route
