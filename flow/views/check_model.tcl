# Read-back of a level's abstract and slow timing model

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
close $report
if {$failed} {
    error "check: $block model read-back failed"
}
