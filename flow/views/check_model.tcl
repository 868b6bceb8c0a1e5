# Read-back of a level's abstract and timing model

set block $::env(CHECK_BLOCK)
set clock_port $::env(CHECK_CLOCK)
set input_port $::env(CHECK_INPUT)
set output_port $::env(CHECK_OUTPUT)
set budget $::env(CHECK_BUDGET)
set period 1111
set report [open $::env(CHECK_OUT) w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Read the abstract and the model
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "check: $::env(CHECK_LEF) holds no macro $block"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
say "check: $block abstract [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $lef_pins] signal pins, obstructions on [join $obstruction_layers {, }]"
if {![llength $obstruction_layers]} {
    error "check: the abstract of $block has no obstruction"
}

# Compare the model's pins with the abstract's
set lib_pins [lmap pin [get_lib_pins */$block/*] {get_name $pin}]
set only_lef [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set only_lib [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
say "check: [llength $lib_pins] pins in the model, [llength $only_lef] only in the abstract, [llength $only_lib] only in the model"
if {[llength $only_lef] || [llength $only_lib]} {
    error "check: the abstract and the model differ: [lrange [concat $only_lef $only_lib] 0 4]"
}

# Link the wrapper
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)

# Constrain the link ports from the block's budget origin
# The model counts from the block's clock pin. The block's constraints count the budgets from
# the clock arrival at its register nearest the mean, recorded with the model, so the outside
# clock launches at that register's late arrival and captures at its early one.
set arrival_in [open $::env(CHECK_ARRIVAL)]
set arrival [read $arrival_in]
close $arrival_in
if {![regexp {late_ps (\S+) early_ps (\S+)} $arrival -> late early]} {
    error "check: no budget origin in $::env(CHECK_ARRIVAL)"
}
create_clock -name block_clock -period $period [get_ports $clock_port]
create_clock -name outside -period $period
set_clock_latency -source -late $late [get_clocks outside]
set_clock_latency -source -early $early [get_clocks outside]
set_clock_uncertainty -setup 35 [all_clocks]
set_propagated_clock [get_clocks block_clock]
set_input_delay -clock outside -max $budget [get_ports $input_port]
set_output_delay -clock outside -max $budget [get_ports $output_port]
say "check: budgets $budget ps in and out of $period ps, from the clock edge plus $late ps (launch) and $early ps (capture)"

# Time the two ports
set failed 0
foreach {label through} [list input [get_ports $input_port] output [get_ports $output_port]] {
    set path [find_timing_paths -through $through -path_delay max]
    if {![llength $path]} {
        say "check: FAIL no $label path through [get_full_name $through]"
        set failed 1
        continue
    }
    set slack [format %.1f [get_property $path slack]]
    say "check: $label [get_full_name $through] slack $slack ps"
    if {$slack < 0} {
        set failed 1
    }
}
report_checks -through [get_ports $input_port] -format full_clock_expanded > [file rootname $::env(CHECK_OUT)].rpt
report_checks -through [get_ports $output_port] -format full_clock_expanded >> [file rootname $::env(CHECK_OUT)].rpt

# Check that the wrapper linked the corner's own model
if {[info exists ::env(CHECK_REFERENCE)]} {
    set model [get_lib_cells -of_objects [get_cells u_block]]
    set library [lindex [split [get_full_name $model] /] 0]
    say "check: u_block linked to library $library"
    if {$library ne "${block}_$::env(CHECK_CORNER)"} {
        say "check: FAIL expected the library ${block}_$::env(CHECK_CORNER)"
        set failed 1
    }

    # Read the slow model after the timing, since a cell read twice takes the later delays
    read_liberty $::env(CHECK_REFERENCE)
    set reference [lsearch -all -inline -not -exact [get_lib_cells */$block] $model]
    if {[llength $reference] != 1} {
        error "check: $::env(CHECK_REFERENCE) gave [llength $reference] other cells $block"
    }

    # Compare pins and arcs with the slow model, counting repeated arcs
    proc pin_counts {cell} {
        set counts {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict incr counts [list [get_name $pin] [get_property $pin direction]]
        }
        return $counts
    }
    proc arc_counts {cell} {
        set counts {}
        foreach arc_set [get_timing_edges -of_objects $cell] {
            set edges [lsort [lmap arc [$arc_set timing_arcs] {
                string cat [$arc from_edge_name] / [$arc to_edge_name]
            }]]
            dict incr counts [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role] $edges]
        }
        return $counts
    }
    foreach {label command} {pins pin_counts arcs arc_counts} {
        set own [$command $model]
        set slow [$command $reference]
        set differ {}
        foreach key [lsort -unique [concat [dict keys $own] [dict keys $slow]]] {
            set own_count [expr {[dict exists $own $key] ? [dict get $own $key] : 0}]
            set slow_count [expr {[dict exists $slow $key] ? [dict get $slow $key] : 0}]
            if {$own_count != $slow_count} {
                lappend differ "$key ($own_count against $slow_count)"
            }
        }
        set own_total [tcl::mathop::+ 0 {*}[dict values $own]]
        set slow_total [tcl::mathop::+ 0 {*}[dict values $slow]]
        say "check: $label $own_total in the model and $slow_total in the slow model, [llength $differ] differ"
        if {!$own_total || [llength $differ]} {
            say "check: FAIL $label differ from the slow model: [join [lrange $differ 0 2] {; }]"
            set failed 1
        }
    }
}
close $report
if {$failed} {
    error "check: $block model read-back failed"
}
