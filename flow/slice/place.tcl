# Slice placement

source [file join [file dirname [info script]] libs.tcl]
read_stage 4_scan
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Place globally, timing-driven
set density 0.65
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Stitch two scan chains by location
# The flops are split at the median x into a west and an east chain. Each chain climbs its
# outer half in strips from the spine edge and comes back down its inner half, so that it
# starts and ends near the scan pins on the spine edge. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(4.32 * $dbu)}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median_x {flops} {
    set xs [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
    lindex $xs [expr {[llength $xs] / 2}]
}
proc serpentine {flops strip upward} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $strip}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set split [median_x $flops]
set west [lmap flop $flops {if {[lindex [centre $flop] 0] < $split} {set flop} else continue}]
set east [lmap flop $flops {if {[lindex [centre $flop] 0] >= $split} {set flop} else continue}]
foreach chain {0 1} half [list $west $east] {
    set middle [median_x $half]
    set outer {}
    set inner {}
    foreach flop $half {
        if {([lindex [centre $flop] 0] < $middle) == ($chain == 0)} {
            lappend outer $flop
        } else {
            lappend inner $flop
        }
    }
    set order [concat [serpentine $outer $strip 1] [serpentine $inner $strip 0]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    puts "place: scan chain $chain holds [llength $order] flops"
}

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Repair setup on placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

write_stage 5_place
