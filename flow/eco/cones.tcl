# ECO cones from the patched netlist

# Read the patched netlist at the slow corner
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)

# Find the changed registers by name
set register_patterns [split $::env(ECO_REGISTERS)]
set registers {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach pattern $register_patterns {
        if {[string match $pattern $name]} {
            lappend registers $cell
        }
    }
}
puts "cones: [llength $registers] changed registers"

# Collect the combinational cells behind their data pins
set data_pins [lmap register $registers {get_pins [get_full_name $register]/D}]
set cone {}
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set master [get_property $cell ref_name]
    if {[get_full_name $cell] eq ""} continue
    if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]} continue
    lappend cone $cell
}
puts "cones: [llength $cone] cells in the fan-in cones"

# Write each cell with its pins, and each net that enters the cones with its driver
set cone_names [lmap cell $cone {get_full_name $cell}]
set out [open $::env(ECO_CONES) w]
puts $out "set eco_registers {"
foreach register $registers {
    set name [get_full_name $register]
    puts $out "  {[list $name [get_full_name [get_nets -of_objects [get_pins $name/D]]]]}"
}
puts $out "}"
puts $out "set eco_cells {"
set nets {}
foreach cell $cone {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        lappend pins [get_property $pin lib_pin_name] [get_full_name $net]
        dict set nets [get_full_name $net] 1
    }
    puts $out "  {[list [get_full_name $cell] [get_property $cell ref_name] $pins]}"
}
puts $out "}"

# Name the source of every net that no cone cell drives: a register pin, a port or a tie
puts $out "set eco_sources {"
set inputs 0
foreach net_name [dict keys $nets] {
    set net [get_nets $net_name]
    set source ""
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $cone_names [get_full_name $cell]] >= 0} {
            set source internal
        } else {
            set source [list pin [get_full_name $pin]]
        }
    }
    if {$source eq ""} {
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            set source [list port [get_full_name $port]]
        }
    }
    if {$source eq ""} {
        puts stderr "cones: net $net_name has no driver"
        exit 1
    }
    if {$source eq "internal"} continue
    puts $out "  {[list $net_name {*}$source]}"
    incr inputs
}
puts $out "}"
close $out
puts "cones: $inputs nets enter the cones, written to $::env(ECO_CONES)"
