# Read-back of a level's netlist with supply pins

set block $::env(CHECK_BLOCK)
set netlist $::env(CHECK_NETLIST)
set report [open $::env(CHECK_OUT) w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Read the layout views and the netlist
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design $block
set design [ord::get_db_block]
set instances [$design getInsts]

# Check the block's supply ports
set failed 0
foreach supply $::env(CHECK_SUPPLIES) {
    if {[$design findBTerm $supply] eq "NULL"} {
        say "check: FAIL $block has no port $supply"
        set failed 1
    }
}

# Check every supply pin of every cell
# A supply pin must be on the block's supply of its own name, so that VDD tied to VSS or a pin
# on a local net fails as well as a pin left open.
set pins 0
set wrong {}
set bare {}
set masters {}
foreach instance $instances {
    set power 0
    set ground 0
    foreach pin [$instance getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        incr [string tolower $type]
        set name [[$pin getMTerm] getName]
        set net [$pin getNet]
        set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$net_name ne $name || $name ni $::env(CHECK_SUPPLIES)} {
            lappend wrong "[$instance getName]/$name on $net_name"
        }
    }
    if {!$power || !$ground} {
        lappend bare [$instance getName]
        dict incr masters [[$instance getMaster] getName]
    }
}
say "check: $block [file tail $netlist], [llength $instances] instances, $pins supply pins,\
    [llength $wrong] not on their supply, [llength $bare] cells without both supplies"
if {![llength $instances] || !$pins} {
    say "check: FAIL no cell or no supply pin read"
    set failed 1
}
if {[llength $wrong]} {
    say "check: FAIL for example [join [lrange $wrong 0 4] {, }]"
    set failed 1
}
if {[llength $bare]} {
    say "check: FAIL cells without a power or ground pin, of [join [dict keys $masters] {, }]"
    set failed 1
}

say "check: [expr {$failed ? {FAIL} : {PASS}}] $netlist"
close $report
if {$failed} {
    exit 1
}
