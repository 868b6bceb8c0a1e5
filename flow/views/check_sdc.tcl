# Read-back of a level's constraints in one mode

set block $::env(CHECK_BLOCK)
set sdc_file $::env(CHECK_SDC)
set report [open $::env(CHECK_OUT) w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Read the timing netlist
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $block

# Read the constraints, keeping every message of the read
set read_log [file rootname $::env(CHECK_OUT)].read.txt
tee -file $read_log -quiet [list read_sdc $sdc_file]
set handle [open $read_log]
set messages [split [string trim [read $handle]] \n]
close $handle

# Sort the warnings of the read
# A warning that names an accepted object of the level is listed and passes, and the object
# must be in the netlist. Every other warning fails, above all one on a port, pin, cell, net
# or clock that the netlist does not have.
set accepted {}
set refused {}
foreach line $messages {
    if {![regexp -nocase {^\[?(warning|error)} $line]} continue
    set known 0
    foreach object $::env(CHECK_ACCEPTED) {
        if {[string first '$object' $line] >= 0} {
            set known 1
        }
    }
    if {$known} {
        lappend accepted $line
    } else {
        lappend refused $line
    }
}
foreach object $::env(CHECK_ACCEPTED) {
    if {[get_pins -quiet $object] eq "" && [get_ports -quiet $object] eq "" && [get_cells -quiet $object] eq ""} {
        lappend refused "accepted object $object is not in the netlist"
    }
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
say "check: $block [file tail $sdc_file], [llength $clocks] clocks ([join $clocks {, }]),\
    [llength $refused] warnings, [llength $accepted] accepted"
foreach line $accepted {
    say "check: accepted: $line"
}
set failed 0
if {[llength $refused]} {
    foreach line [lrange $refused 0 9] {
        say "check: FAIL $line"
    }
    set failed 1
}
if {![llength $clocks]} {
    say "check: FAIL no clock defined"
    set failed 1
}

# List the ports without a delay and the clock pins without a clock
# The timing graph is built first, so that its own warnings stay out of the listing.
tee -file [file rootname $::env(CHECK_OUT)].graph.txt -quiet {report_wns}
set setup_log [file rootname $::env(CHECK_OUT)].setup.txt
tee -file $setup_log -quiet {check_setup -verbose -no_input_delay -no_output_delay -no_clock}
set handle [open $setup_log]
set lines [split [read $handle] \n]
close $handle
set found {no_input_delay {} no_output_delay {} no_clock {}}
set counts {no_input_delay 0 no_output_delay 0 no_clock 0}
set group ""
foreach line $lines {
    if {[regexp {There (?:is|are) (\d+) input ports? missing set_input_delay} $line -> count]} {
        set group no_input_delay
    } elseif {[regexp {There (?:is|are) (\d+) output ports? missing set_output_delay} $line -> count]} {
        set group no_output_delay
    } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $line -> count]} {
        set group no_clock
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $group ne ""} {
        dict lappend found $group $name
        continue
    } elseif {[string trim $line] ne ""} {
        say "check: FAIL check_setup printed a line not read here: $line"
        set failed 1
        set group ""
        continue
    } else {
        continue
    }
    dict set counts $group $count
}
dict for {group names} $found {
    if {[llength $names] != [dict get $counts $group]} {
        say "check: FAIL check_setup counted [dict get $counts $group] for $group and listed [llength $names]"
        set failed 1
    }
}

# Compare the ports without a delay with the level's own list
set free [lsort [concat [dict get $found no_input_delay] [dict get $found no_output_delay]]]
set expected [lsort $::env(CHECK_FREE_PORTS)]
say "check: ports without a delay: [expr {[llength $free] ? [join $free {, }] : {none}}];\
    [llength [dict get $found no_clock]] clock pins without a clock"
if {$free ne $expected} {
    say "check: FAIL expected the ports without a delay to be [join $expected {, }]"
    set failed 1
}
if {[llength [dict get $found no_clock]]} {
    say "check: FAIL clock pins without a clock: [lrange [dict get $found no_clock] 0 4]"
    set failed 1
}

say "check: [expr {$failed ? {FAIL} : {PASS}}] $sdc_file"
close $report
if {$failed} {
    exit 1
}
