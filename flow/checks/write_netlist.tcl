# Netlist of a placed database

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Leave out cells without signal pins, such as taps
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
puts "netlist: [llength [$block getInsts]] instances, leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: written to $::env(NETLIST_OUT)"

# Write a copy without the named output ports
# Their nets stay as inner wires, so the logic that drove them is kept but read by nothing.
if {[info exists ::env(NETLIST_TRIMMED)]} {
    set dropped 0
    foreach port $::env(NETLIST_DROP_PORTS) {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
                odb::dbBTerm_destroy $bterm
                incr dropped
            }
        }
    }
    if {$dropped == 0} {
        error "netlist: none of the ports $::env(NETLIST_DROP_PORTS) found"
    }
    write_verilog -remove_cells $physical $::env(NETLIST_TRIMMED)
    puts "netlist: $dropped port bits dropped, copy written to $::env(NETLIST_TRIMMED)"
}
