# Read-back of a level's netlist and parasitics at one corner

set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_OUT) w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Read the corner's views, the netlist and its parasitics
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_BLOCK)
read_spef $::env(CHECK_SPEF)
set nets [llength [get_nets -hierarchical *]]
say "check: $::env(CHECK_BLOCK) $corner, [llength [get_cells -hierarchical *]] instances and $nets nets read with $::env(CHECK_SPEF)"

# Count the drivers without parasitics
# A driver whose net reaches no other pin, and a tie cell, have nothing to time and are left out.
set listing [file rootname $::env(CHECK_OUT)].annotation.rpt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    say "check: FAIL report_parasitic_annotation gave no counts"
    close $report
    exit 1
}
set bare 0
set idle 0
set examples {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set reached 0
    set net ""
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne ""} {
        set reached [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]]
        incr reached [llength [get_ports -quiet -of_objects $net]]
    }
    set tie 0
    if {$pin ne "" && [get_cells -quiet -of_objects $pin] ne ""} {
        set tie [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]
    }
    if {$reached <= 1 || $tie} {
        incr idle
    } else {
        incr bare
        lappend examples $name
    }
}
say "check: $bare drivers without parasitics, $partial partly without ($idle of $listed listed reach no pin or are ties)"
if {$bare + $partial > 0} {
    say "check: FAIL $corner: for example [join [lrange $examples 0 4] {, }]"
    close $report
    exit 1
}
say "check: PASS $::env(CHECK_BLOCK) $corner"
close $report
