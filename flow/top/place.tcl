# Top placement

source [file join [file dirname [info script]] libs.tcl]
read_stage 3_scan
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports

# Place the top's own logic in the spine and the west column
# The rows there are about a tenth full, so the target density keeps related logic together
# rather than spreading it over the whole spine.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# Stitch chains 16 and 17 by location
# The north half of the core-domain scan flops forms chain 16 and the south half chain 17,
# like their pins on the west edge. Each chain runs east along the outer strip of its half and comes back west
# along the inner strip, so that it starts and ends near the west edge. SDFH has only QN, so
# every stage inverts.
set block [ord::get_db_block]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median_y {flops} {
    set ys [lsort -integer [lmap flop $flops {lindex [centre $flop] 1}]]
    lindex $ys [expr {[llength $ys] / 2}]
}
proc along_x {flops direction} {
    set keyed [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]
    lmap entry [lsort -integer -$direction -index 0 $keyed] {lindex $entry 1}
}
set flops {}
set reference {}
set fence [$block findGroup ref_domain]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst getGroup] eq $fence} {
        lappend reference $inst
    } else {
        lappend flops $inst
    }
}
set split [median_y $flops]
set north [lmap flop $flops {if {[lindex [centre $flop] 1] >= $split} {set flop} else continue}]
set south [lmap flop $flops {if {[lindex [centre $flop] 1] < $split} {set flop} else continue}]
foreach chain {16 17} half [list $north $south] {
    set middle [median_y $half]
    set outer {}
    set inner {}
    foreach flop $half {
        if {([lindex [centre $flop] 1] >= $middle) == ($chain == 16)} {
            lappend outer $flop
        } else {
            lappend inner $flop
        }
    }
    set order [concat [along_x $outer increasing] [along_x $inner decreasing]]

    # Put the reference-domain flops, fenced beside the chain's input pin, behind the first
    # flop of chain 16, so that the chain leaves the core domain and comes back once, and
    # both crossings start at a register
    if {$chain == 16} {
        set order [concat [lrange $order 0 0] [along_x $reference increasing] [lrange $order 1 end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Move the scan output off its tie cell onto the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "place: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
    $port connect $previous
    puts "place: scan chain $chain holds [llength $order] flops, last [string map {\\ {}} [[lindex $order end] getName]]"
}

# Buffer the ports, the link ports in the strips between the die edge and their slices
# The slices' scan ports run from the west edge to the far slices, over 500 um, and keep to
# M6 and M7, the layers of least resistance; their buffers' nets take that over.
set_net_routing -layers M6-M7 [get_nets -of_objects [get_ports {scan_in[*] scan_out[*]}]]
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffer ref_clk by hand, since buffer_ports leaves clock ports out
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ref_clk -buffer_name ref_clk_buffer -net_name ref_clk_buffered

# Repair slew, load and long wires, then setup
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report placed timing at the slow corner, derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/4_place_hold.rpt
report_wns > $build/reports/4_place_summary.rpt
report_tns >> $build/reports/4_place_summary.rpt
report_worst_slack -max >> $build/reports/4_place_summary.rpt
report_worst_slack -min >> $build/reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/4_place_summary.rpt
report_design_area >> $build/reports/4_place_summary.rpt
puts "place: [sta::worst_slack -max] setup, [sta::worst_slack -min] hold (ps, ideal clocks)"

# Report the worst paths apart from the scan ports, whose budgets in mode func leave the top no time
set starts [concat [all_registers -clock_pins] [get_pins u_slice*/clk] [get_ports {link* rst_n}]]
set ends [concat [all_registers -data_pins] [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] \
    [get_ports link*]]
report_checks -path_delay max -group_path_count 10 -from $starts -to $ends -format end \
    > $build/reports/4_place_setup_noscan.rpt
report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded -fields {slew cap fanout} \
    >> $build/reports/4_place_setup_noscan.rpt

write_stage 4_place
