# Slice power grid

source [file join [file dirname [info script]] libs.tcl]
read_stage 2_floorplan
source $platform/setRC.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 straps and M6 straps over the whole slice
# The M6 straps are the slice's supply pins, and they run through the band that the top keeps
# for its buses, so that the memories under the band are fed from above.
set strap_pitch 5.4
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check that every supply pin, the memories' included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Keep slice signals off M6 in the band next to the spine
# The band covers 40% of the slice height from the spine (south) edge. It is blocked on M6
# between the straps only, because a blockage over a supply wire reads as a short.
set band_share 0.40
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set die [$block getDieArea]
set band_y0 [$die yMin]
set band_y1 [expr {[$die yMin] + round($band_share * ([$die yMax] - [$die yMin]))}]
set clearance [expr {round(0.032 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} continue
            lappend straps [list [$box yMin] [$box yMax]]
        }
    }
}
set y $band_y0
set blocked 0
foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap strap_y0 strap_y1
    set gap_y1 [expr {$strap_y0 - $clearance}]
    if {$gap_y1 > $y} {
        odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $gap_y1
        incr blocked
    }
    set y [expr {max($y, $strap_y1 + $clearance)}]
}
if {$y < $band_y1} {
    odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $band_y1
    incr blocked
}
puts "pdn: M6 band [expr {($band_y1 - $band_y0) / double($dbu)}] um high, $blocked blockages between [llength $straps] straps"

write_stage 3_pdn
