# Top clock tree

set corners {slow fast}
set ::clock_tree_built 0
source [file join [file dirname [info script]] libs.tcl]
read_stage 4_place
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
file mkdir $build/reports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Find the slices, the PLL and the core clock multiplexer behind the PLL's output
set slices {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        noosa_slice { lappend slices [list [$inst getName] $inst] }
        noosa_pll { set pll $inst }
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
set pll_out [[$pll findITerm CLK_OUT] getNet]
set core_mux ""
foreach iterm [$pll_out getITerms] {
    if {[$iterm getInst] ne $pll} {
        set core_mux [$iterm getInst]
    }
}
if {$core_mux eq ""} {
    error "cts: nothing takes the PLL's output"
}
foreach iterm [$core_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set root [$iterm getNet]
    }
}
puts "cts: core clock root [$root getName] from [$core_mux getName]"

# Find the spine and the four taps, one midway between the clk pins of each facing pair
set north [lindex $slices 0]
set south [lindex $slices 4]
set spine_y0 [expr {[[$south getBBox] yMax] / double($dbu)}]
set spine_y1 [expr {[[$north getBBox] yMin] / double($dbu)}]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set tap_x {}
for {set i 0} {$i < 4} {incr i} {
    set box [[[lindex $slices $i] findITerm clk] getBBox]
    lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set mux_x [expr {[[$core_mux getBBox] xMax] / double($dbu)}]
puts "cts: spine [format %.2f $spine_y0] to [format %.2f $spine_y1] um, taps at [lmap x $tap_x {format %.1f $x}], centre [format %.1f $centre_x]"

# Build the trunk and the H-tree of hand-placed buffers
# The trunk runs from the multiplexer along the middle of the spine to its centre, with a
# repeater halfway. From the centre two equal branches run west and east, each to a point
# midway between two taps, where it splits into two equal branches to the taps.
set row_height 0.270
set site_width 0.054
proc add_buffer {name master input x y} {
    global block db row_height site_width dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set row [expr {int(floor($y / $row_height))}]
    set cell_x [expr {round(($x - $width / 2) / $site_width) * $site_width}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [um $cell_x] [um [expr {$row * $row_height}]]
    $inst setPlacementStatus PLACED
    return $output
}
set trunk_cell BUFx24_ASAP7_75t_L
set trunk [add_buffer clock_trunk_0 $trunk_cell $root [expr {$mux_x + 2.0}] $spine_y]
set trunk [add_buffer clock_trunk_1 $trunk_cell $trunk [expr {($mux_x + $centre_x) / 2}] $spine_y]
set trunk [add_buffer clock_trunk_centre $trunk_cell $trunk $centre_x $spine_y]
set branch_west [add_buffer clock_branch_west $trunk_cell $trunk $west_x $spine_y]
set branch_east [add_buffer clock_branch_east $trunk_cell $trunk $east_x $spine_y]
set tap_nets {}
foreach i {0 1 2 3} branch [list $branch_west $branch_west $branch_east $branch_east] {
    lappend tap_nets [add_buffer clock_tap_$i BUFx16f_ASAP7_75t_L $branch [lindex $tap_x $i] $spine_y]
}

# Move every sink of the core clock to the nearest tap: each slice to its pair's tap, each
# spine register to the tap of its quarter
set moved {0 0 0 0}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $core_mux || [string match clock_trunk_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    for {set i 1} {$i < 4} {incr i} {
        if {abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $i
        }
    }
    set mterm [$iterm getMTerm]
    $iterm disconnect
    [$inst findITerm [$mterm getName]] connect [lindex $tap_nets $nearest]
    lset moved $nearest [expr {[lindex $moved $nearest] + 1}]
}
puts "cts: sinks on the taps [join $moved {, }]"
foreach name {clock_trunk_0 clock_trunk_1 clock_trunk_centre clock_branch_west clock_branch_east
        clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} {
    set_dont_touch [get_cells $name]
}
detailed_placement

# Route the trunk and the branches on M6 and M7 at double width and spacing
# M6 has the least resistance of the layers that run along the spine.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $root {*}[lmap name {clock_trunk_0 clock_trunk_1 clock_trunk_centre clock_branch_west clock_branch_east} {
        $block findNet ${name}_out}]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
}

# Build the leaves below the taps and the reference clock tree
# The tree builder balances the spine registers against the slices' own insertion delay,
# which their timing model gives as the clk pin's clock tree path.
# The reference tree's root is the clock net of the fenced reference-domain registers.
set fence [$block findGroup ref_domain]
set ref_root [[[lindex [$fence getInsts] 0] findITerm CLK] getNet]
puts "cts: reference clock root [$ref_root getName]"
set tree_nets [concat [lmap net $tap_nets {$net getName}] [$ref_root getName]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Report the tree
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/4_cts_latency.rpt
puts "cts: tree built"

write_stage 4_cts
