# Netlist of a placed layout for the scan simulation

read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]

# Refuse a layout whose scan outputs are still tied off
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match {scan_out*} $name]} continue
    set net [$port getNet]
    if {$net eq "NULL"} {
        error "scan: $name is unconnected in $::env(SCAN_LAYOUT)"
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            error "scan: $name is tied off by [[$iterm getInst] getName]: its chain is not stitched in $::env(SCAN_LAYOUT)"
        }
    }
}

# Write the logic alone, without taps, fillers and decaps
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend physical $name
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
puts "scan: netlist $::env(SCAN_NETLIST) from $::env(SCAN_LAYOUT)"
