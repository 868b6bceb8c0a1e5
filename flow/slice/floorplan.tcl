# Slice floorplan

source [file join [file dirname [info script]] libs.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $::env(SLICE_NETLIST)
link_design noosa_slice
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Sum the cell area, counting each flop at the size of its scan twin
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline is frozen at the one that the 50% utilization gave at RTL freeze
# (specification, Frozen slice outline): 2,203 sites by 487 rows, a die of 16,188 um2.
# Taps, repair, the clock tree and hold repair add cells: in run 007 the standard cells grew by
# 15% from the scan netlist to routing, so the netlist's cells are counted 15% larger here to
# show the utilization that they are expected to reach inside the frozen outline.
set frozen_sites 2203
set frozen_rows 487
set growth 1.15
set sram_height 42.0

# Stack three memories in each column above a strip of rows along the spine edge
# Four rows between two memories leave the router room for the pins at a memory's top edge,
# whose wires would otherwise touch the obstruction of the memory above. The strip's first two
# rows lie more than the 2 um halo below the memories, so they run the full width: the core is
# the outline of the rows, and without it the memory columns would fall outside the core.
set sram_gap [expr {4 * $row_height}]
set spine_strip [expr {12 * $row_height}]
set core_height [expr {$frozen_rows * $row_height}]
set core_width [expr {$frozen_sites * $site_width}]
if {$spine_strip + 3 * $sram_height + 2 * $sram_gap > $core_height + 1e-6} {
    error "floorplan: the memory columns do not fit the frozen core height"
}
set expected [expr {($macro_area + $cell_area * $growth) / ($core_width * $core_height)}]
if {$expected > 0.60} {
    error "floorplan: the netlist would fill [format %.1f [expr {100 * $expected}]]% of the frozen core; it must fit inside the frozen outline"
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: cells [format %.1f $cell_area] um2, memories [format %.1f $macro_area] um2"
puts "floorplan: frozen core [format %.3f $core_width] x [format %.3f $core_height] um, expected utilization [format %.1f [expr {100 * $expected}]]%"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M6 only; M1 holds the cell pins and rails
set signal_layers M2-M6
set clock_layers M4-M6
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the memories by their cells, in the order of their names
proc memories {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [memories $block fakeram_256x64]
set links [memories $block fakeram7_256x32]
if {[llength $banks] != 4 || [llength $links] != 2} {
    error "floorplan: expected 4 payload banks and 2 link memories, found [llength $banks] and [llength $links]"
}

# Place the memory columns flush with the west and east core edges
# West column, mirrored so that the pins face east: bank 0 nearest the spine, bank 1, link
# memory 0. East column as drawn, pins facing west: bank 2 nearest the spine, bank 3, link
# memory 1.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set west [list [lindex $banks 0] [lindex $banks 1] [lindex $links 0]]
set east [list [lindex $banks 2] [lindex $banks 3] [lindex $links 1]]
foreach column {west east} orient {MY R0} {
    set y [expr {$core_y0 + $spine_strip}]
    foreach inst [set $column] {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [expr {$column eq "west" ? $core_x0 : $core_x1 - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
        set y [expr {$y + $sram_height + $sram_gap}]
    }
}

# Cut rows around the memories and insert taps
# A 2 um halo keeps the memories' pin side free for the router.
set halo 2.0
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins over the logic column
# Link ports face the outer (north) edge, crossbar, allocator, configuration and test ports the
# spine (south) edge, and clk stands in the middle of the spine edge.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set column_x0 [expr {$core_x0 + $bank_width + $halo}]
set column_x1 [expr {$core_x1 - $bank_width - $halo}]
set outer_ports [get_ports {rx_valid rx_data[*] rx_ctrl[*] rx_credit rx_credit_tag[*] tx_valid tx_data[*]
    tx_ctrl[*] tx_credit up partner_up link_clk}]
set spine_ports {}
foreach port [get_ports *] {
    if {[lsearch -exact $outer_ports $port] < 0 && [get_name $port] ne "clk"} {
        lappend spine_ports $port
    }
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names $outer_ports -region top:$column_x0-$column_x1
set_io_pin_constraint -pin_names $spine_ports -region bottom:$column_x0-$column_x1
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

write_stage 2_floorplan
