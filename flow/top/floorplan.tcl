# Top floorplan

source [file join [file dirname [info script]] libs.tcl]
read_top_lefs $platform
read_verilog $::env(TOP_NETLIST)
link_design noosa_top
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set m5_pitch 0.048

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc master_um {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Find the slices and the PLL by their cells
set slices {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq "noosa_slice"} {
        lappend slices [list [$inst getName] $inst]
    } elseif {$cell eq "noosa_pll"} {
        set pll $inst
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 8 || ![info exists pll]} {
    error "floorplan: expected 8 slices and a PLL, found [llength $slices] slices"
}
lassign [master_um [[lindex $slices 0] getMaster]] slice_width slice_height
lassign [master_um [$pll getMaster]] pll_width pll_height
puts "floorplan: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, PLL $pll_width x $pll_height um"

# Size the spine from the buses that run along it
# A bus that leaves a slice for every destination (xo_*) or a net shared by several slices
# crosses the whole spine. The crossbar inputs (xi_*) come from the destination's own
# multiplexer in front of it, and the other spine-edge nets run to one central unit, so half
# of them cross its middle. The buses take half of the M4 and M6 tracks, the rest is left to the
# spine's own logic and repeaters; the top's third of M6 over the band of each row adds tracks.
set full_length {}
set to_centre {}
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "clk"} continue
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $slice && [[[$other getInst] getMaster] getName] eq "noosa_slice"} {
                set shared 1
            }
        }
        if {$shared || [string match xo_* $name]} {
            dict set full_length [$net getName] 1
        } elseif {![string match xi_* $name]} {
            dict set to_centre [$net getName] 1
        }
    }
}
set bus_tracks [expr {[dict size $full_length] + [dict size $to_centre] / 2.0}]
set track_share 0.5
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set band_tracks [expr {2 * (0.40 * $slice_height / 0.064) / 3.0 * $track_share}]
set spine_height [snap_up [expr {($bus_tracks - $band_tracks) / ($tracks_per_um * $track_share)}] $row_height]
puts "floorplan: spine buses [dict size $full_length] full length, [dict size $to_centre] to the centre, [format %.0f $bus_tracks] tracks"
puts "floorplan: spine height [format %.2f $spine_height] um ([format %.0f $band_tracks] tracks over the slice bands)"

# Lay out the die: west column, two rows of four slices, the spine between them
# The west column holds the PLL and its halo with 2 um to spare on the west for the join of the
# PLL's VSS to the core grid.
set margin 1.08
set channel 8.64
set west_column 62.0
set halo 10.0
# Slices stand on a 0.432 um grid, a multiple of both the site width and the M5 pitch
set pitch_x 0.432
set core_x0 $margin
set core_y0 $margin
set slice_x {}
for {set i 0} {$i < 4} {incr i} {
    lappend slice_x [snap_up [expr {$core_x0 + $west_column + $i * ($slice_width + $channel)}] $pitch_x]
}
set core_x1 [snap_up [expr {[lindex $slice_x 3] + $slice_width}] $site_width]
# A strip of six rows along the north and south edges holds the link ports' buffers and their
# hold cells, between the die edge and the slices' outer edges.
set port_strip [expr {6 * $row_height}]
set spine_y0 [expr {$core_y0 + $port_strip + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set core_y1 [expr {$spine_y1 + $slice_height + $port_strip}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts "floorplan: die [format %.3f $die_x1] x [format %.3f $die_y1] um, core [format %.3f [expr {$core_x1 - $core_x0}]] x [format %.3f [expr {$core_y1 - $core_y0}]] um"
for {set i 1} {$i < 4} {incr i} {
    puts "floorplan: channel [expr {$i - 1}]-$i [format %.3f [expr {[lindex $slice_x $i] - [lindex $slice_x [expr {$i - 1}]] - $slice_width}]] um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the slices: north row 0 to 3 west to east as drawn, south row 4 to 7 flipped about
# the horizontal axis, so that every slice has its link pins on the die's edge
for {set i 0} {$i < 8} {incr i} {
    set inst [lindex $slices $i]
    set x [lindex $slice_x [expr {$i % 4}]]
    if {$i < 4} {
        set y $spine_y1
        set orient R0
    } else {
        set y [expr {$core_y0 + $port_strip}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"
}

# Place the PLL at the spine's west end, its signal pins (east side, M5) on the M5 tracks
set pll_x [expr {[snap [expr {$core_x0 + $west_column - $halo - $pll_width}] $m5_pitch] + 0.012}]
set pll_y [snap [expr {($spine_y0 + $spine_y1 - $pll_height) / 2.0}] $row_height]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
set halo_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
    [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]
puts "floorplan: [$pll getName] at [format %.3f $pll_x] [format %.3f $pll_y], halo [lmap v $halo_box {format %.3f $v}]"

# Remove the rows from the PLL and its halo, and 1 um beyond, keeping the pieces east of it
# The extra micron keeps the pins of the cells at the halo's edge, and their vias, out of it.
# Pieces west of the halo are too short for a tap and are dropped.
lassign $halo_box halo_x0 halo_y0 halo_x1 halo_y1
set clear 1.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_y1 <= $halo_y0 - $clear || $row_y0 >= $halo_y1 + $clear} continue
    set row_site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    set east_x [snap_up [expr {$halo_x1 + $clear}] $site_width]
    set sites [expr {int(round(($row_x1 - $east_x) / $site_width))}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site [expr {round($east_x * $dbu)}] [expr {round($row_y0 * $dbu)}] \
            $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
    }
}

# Cut the rows around the slices and insert taps
# Row pieces narrower than 14 um (the channels) hold no tap and are dropped.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 14

# Block placement over the slice rows, channels included, and over the PLL and its halo;
# the port strips stay open
proc hard_blockage {block box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
set row_x0 [lindex $slice_x 0]
set row_x1 [expr {[lindex $slice_x 3] + $slice_width}]
hard_blockage $block [list $row_x0 $spine_y1 $row_x1 [expr {$core_y1 - $port_strip}]]
hard_blockage $block [list $row_x0 [expr {$core_y0 + $port_strip}] $row_x1 $spine_y0]
hard_blockage $block [list [expr {$halo_x0 - $clear}] [expr {$halo_y0 - $clear}] \
    [expr {$halo_x1 + $clear}] [expr {$halo_y1 + $clear}]]

# Keep signal wires below M6 out of the halo, but for a corridor to the PLL's own pins
set pin_ys {}
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] - y0 - y1
    lappend pin_ys $y0 $y1
}
set corridor_y0 [expr {[tcl::mathfunc::min {*}$pin_ys] - 1.0}]
set corridor_y1 [expr {[tcl::mathfunc::max {*}$pin_ys] + 1.0}]
set pll_x1 [expr {$pll_x + $pll_width}]
set keepout [list \
    [list $halo_x0 $halo_y0 $pll_x1 $halo_y1] \
    [list $pll_x1 $halo_y0 $halo_x1 $corridor_y0] \
    [list $pll_x1 $corridor_y1 $halo_x1 $halo_y1]]
# The corridor is open on M5 alone: the PLL's pins are reached from M6 straight above them,
# and an M4 corridor drew a net of the clock multiplexers through the halo.
foreach layer {M1 M2 M3 M4 M5} {
    set tech_layer [$tech findLayer $layer]
    set boxes [expr {$layer eq "M5" ? $keepout : [list $halo_box]}]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
    }
}
puts "floorplan: PLL pin corridor [format %.3f $corridor_y0] to [format %.3f $corridor_y1]"

# Place each link port on the die edge straight out from its slice pin
set placed 0
for {set i 0} {$i < 8} {incr i} {
    set inst [lindex $slices $i]
    lassign [box_um [$inst getBBox]] inst_x0 inst_y0 inst_x1 inst_y1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        set outer [expr {$i < 4 ? $pin_y1 > ($inst_y0 + $inst_y1) / 2 : $pin_y0 < ($inst_y0 + $inst_y1) / 2}]
        if {!$outer} continue
        foreach bterm [$net getBTerms] {
            set x [expr {($pin_x0 + $pin_x1) / 2}]
            set y [expr {$i < 4 ? $die_y1 : 0.0}]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.5} \
                -force_to_die_boundary
            incr placed
        }
    }
}
puts "floorplan: $placed link pins placed on the slices' outer edges"

# Put the clock, reset and test pins on the west edge, clear of the halo and close to the spine
# Scan chains of the north slices and chain 16 go north of the halo, those of the south slices
# and chain 17 south of it; clocks, reset and modes sit just north of the halo.
set north_scan {}
set south_scan {}
for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain < 8 || $chain == 16} {
        lappend north_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set control_y0 [expr {$halo_y1 + 2.0}]
set control_y1 [expr {$halo_y1 + 12.0}]
set_io_pin_constraint -pin_names {ref_clk rst_n scan_clk test_mode scan_en} \
    -region left:[format %.3f $control_y0]-[format %.3f $control_y1]
set_io_pin_constraint -pin_names $north_scan \
    -region left:[format %.3f [expr {$control_y1 + 1.0}]]-[format %.3f [expr {$control_y1 + 21.0}]]
set_io_pin_constraint -pin_names $south_scan \
    -region left:[format %.3f [expr {$halo_y0 - 21.0}]]-[format %.3f [expr {$halo_y0 - 1.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# Stand the clock multiplexers just east of the halo, at the height of the PLL's output
# They are the cells that take scan_clk beside the PLL's output or ref_clk.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set clock_out [[$pll findITerm CLK_OUT] getNet]
set found {}
foreach iterm [$scan_clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set on_pll 0
    foreach other [$inst getITerms] {
        if {[$other getNet] eq $clock_out} {
            set on_pll 1
        }
    }
    dict set found [$inst getName] [list [expr {!$on_pll}] [$inst getName] $inst]
}
set muxes [dict values $found]
if {[llength $muxes] != 2} {
    error "floorplan: expected two clock multiplexers on scan_clk, found [llength $muxes]"
}
lassign [box_um [[$pll findITerm CLK_OUT] getBBox]] - clock_y0 - clock_y1
set mux_y [expr {floor(($clock_y0 + $clock_y1) / 2 / $row_height) * $row_height}]
set mux_x [snap_up [expr {$halo_x1 + $clear + 1.0}] $site_width]
foreach entry [lsort -index 0 $muxes] {
    set inst [lindex $entry 2]
    set row_orient R0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {abs($ry0 - $mux_y) < 0.01 && $mux_x >= $rx0 && $mux_x < $rx1} {
            set row_orient [$row getOrient]
        }
    }
    $inst setOrient $row_orient
    $inst setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: clock multiplexer [$inst getName] at [format %.3f $mux_x] [format %.3f $mux_y]"
    set mux_y [expr {$mux_y - 2 * $row_height}]
}

# Keep the reference-domain registers in the west column, just north of the halo
# They are the sinks of the reference clock multiplexer; the placer would otherwise pull them
# to the configuration unit in the middle of the spine.
set ref_mux [lindex [lsort -index 0 $muxes] end 2]
foreach iterm [$ref_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set ref_clock [$iterm getNet]
    }
}
set region [odb::dbRegion_create $block ref_domain]
$region setRegionType INCLUSIVE
set fence [list $core_x0 [expr {$halo_y1 + 1.0}] [expr {$halo_x1 - 1.0}] [expr {$halo_y1 + 25.0}]]
lassign [lmap value $fence {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region ref_domain]
set members 0
foreach iterm [$ref_clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $ref_mux || [[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr members
}
puts "floorplan: $members reference-domain registers fenced at [lmap v $fence {format %.2f $v}]"

write_stage 2_floorplan
