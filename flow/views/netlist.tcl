# Netlists of a level

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Find the cells without signal pins (taps, fill, decap)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical $master
    }
}

# Check that every scan flop sits on a chain
set stitched 0
set loose {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    set net [$scan_in getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        lappend loose [$inst getName]
    } else {
        incr stitched
    }
}
puts "views: $stitched scan flops on a chain, [llength $loose] loose"
if {$stitched == 0 || [llength $loose]} {
    error "views: scan chains not stitched ([lrange $loose 0 4])"
}

# Write the timing netlist without the physical cells, and the LVS netlist with every cell and the supplies
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_NETLIST) without [llength $physical] physical masters"
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST_PG)
puts "views: wrote $::env(VIEW_NETLIST_PG) with [llength [$block getInsts]] instances and the supply pins"
