# Top power grid

source [file join [file dirname [info script]] libs.tcl]
read_stage 2_floorplan
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Connect the supply pins; the PLL's analog supply is a net of its own
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices and the PLL
set slices {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        noosa_slice { lappend slices $inst }
        noosa_pll { set pll $inst }
    }
}
lassign [box_um [$pll getBBox]] pll_x0 pll_y0 pll_x1 pll_y1
set halo 10.0
set halo_box [list [expr {$pll_x0 - $halo}] [expr {$pll_y0 - $halo}] [expr {$pll_x1 + $halo}] [expr {$pll_y1 + $halo}]]

# Keep the core grid off the PLL and its halo, and off the strip west of the halo where the PLL's
# VSS joins the grid; keep the top's M5 and M6 straps off the slices, whose M6 band is left to the
# crossbar buses. The blockages hold only while the grid is built.
set held {}
foreach layer {M5 M6 M7 M8 M9} {
    lassign [lmap value $halo_box {um $value}] - y0 x1 y1
    lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] 0 $y0 $x1 $y1]
}
foreach slice $slices {
    lassign [lmap value [box_um [$slice getBBox]] {um $value}] x0 y0 x1 y1
    foreach layer {M5 M6} {
        lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
}

# Core grid: rails, M5 and M6 straps over the spine and the west column, then M7 straps over the
# whole core to meet the slices' M6 pins, and M8 and M9 straps fed from the bumps
# The static drop of the first grid (M7 pairs every 10.8 um, M8 pairs every 40 um 15 to 25 um
# from the bumps) was 6.5% on VDD and 7.9% on VSS against the top's 2.0% (run top-08). Most of it
# was on M9, which carried each bump's current to an M8 strap 15 to 25 um away, and the rest on
# the slices' M6 pins between M7 straps. Hence:
# - M9 pairs repeat every 40 um, the bump pitch of each rail, and run to the die edge, so that
#   every bump of the package's array lands on a strap of its rail;
# - M8 pairs repeat at about a third of that, with VDD at y = 20 um, so that an M8 strap of its
#   own rail runs under the centre of every bump (13.336 um: the grid tool refuses 40/3);
# - M7 pairs repeat every 5.4 um, which halves the longest run of a slice's M6 pin between M7
#   straps, at twice the M7 tracks that power takes.
set bump_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 5.066 -pitch 13.336 -offset 18.92
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 10.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name slices -macro -cells noosa_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}

# Bring VDDPLL and the PLL's VSS in on M8 from the west edge, along the PLL's own M8 pins
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vddpll [$block findNet VDDPLL]
set vss [$block findNet VSS]
$vddpll setSpecial
$vddpll setSigType POWER
set vddpll_wire [odb::dbSWire_create $vddpll ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set join_x0 1.3
set join_x1 2.9
set vss_strips {}
foreach iterm [$pll getITerms] {
    set net [$iterm getNet]
    if {$net ne $vddpll && $net ne $vss} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m8} continue
            set y0 [expr {$pll_y0 + [$box yMin] / double($dbu)}]
            set y1 [expr {$pll_y0 + [$box yMax] / double($dbu)}]
            if {$net eq $vddpll} {
                odb::dbSBox_create $vddpll_wire $m8 0 [um $y0] [um $pll_x1] [um $y1] STRIPE
            } else {
                odb::dbSBox_create $vss_wire $m8 [um $join_x0] [um $y0] [um $pll_x1] [um $y1] STRIPE
                lappend vss_strips [list $y0 $y1]
            }
        }
    }
}
puts "pdn: [llength $vss_strips] PLL VSS strips and VDDPLL from the west edge on M8"

# Make VDDPLL a pin of the die at the west edge
set bterm [odb::dbBTerm_create $vddpll VDDPLL]
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
foreach swire [$vddpll getSWires] {
    foreach box [$swire getWires] {
        odb::dbBox_create $bpin $m8 0 [$box yMin] [um 1.0] [$box yMax]
    }
}
$bpin setPlacementStatus FIRM

# Join the PLL's VSS to the core grid outside the halo
# An M9 bar west of the halo crosses every PLL VSS strip and the nearest core VSS straps on M8
# above and below the halo, which are carried on to the bar, with via arrays at the crossings.
set below {}
set above {}
foreach swire [$vss getSWires] {
    if {$swire eq $vss_wire} continue
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$x1 < $join_x1} continue
        if {$y1 < [lindex $halo_box 1]} {
            lappend below [list $y0 $y1 $x0]
        } elseif {$y0 > [lindex $halo_box 3]} {
            lappend above [list $y0 $y1 $x0]
        }
    }
}
if {![llength $below] || ![llength $above]} {
    error "pdn: no core VSS strap on M8 above and below the halo"
}
set below [lindex [lsort -real -index 0 $below] end]
set above [lindex [lsort -real -index 0 $above] 0]
foreach strap [list $below $above] {
    lassign $strap y0 y1 x0
    odb::dbSBox_create $vss_wire $m8 [um $join_x0] [um $y0] [um [expr {$x0 + 1.0}]] [um $y1] STRIPE
}
odb::dbSBox_create $vss_wire $m9 [um $join_x0] [um [lindex $below 0]] [um $join_x1] [um [lindex $above 1]] STRIPE
set via [$tech findVia VIA89]
set cut_pitch 0.114
set cuts 0
foreach strip [concat $vss_strips [list $below $above]] {
    lassign $strip y0 y1
    for {set y [expr {$y0 + 0.06}]} {$y <= $y1 - 0.06} {set y [expr {$y + $cut_pitch}]} {
        for {set x [expr {$join_x0 + 0.06}]} {$x <= $join_x1 - 0.06} {set x [expr {$x + $cut_pitch}]} {
            odb::dbSBox_create $vss_wire $via [um $x] [um $y] STRIPE
            incr cuts
        }
    }
}
puts "pdn: PLL VSS joined to the core grid by an M9 bar with $cuts cuts"

# Check each supply; VDD and VSS are fed by bumps, which the sign-off configuration names
foreach net {VDD VSS VDDPLL} {
    check_power_grid -net $net -dont_require_terminals
}

write_stage 3_pdn
