# Synthesis with gatesyn

# Read the words: top, files, libs, sdc and out, and optionally dont_use, params, reset, keep,
# reports and threads
array set arg {dont_use {} params {} reset {} keep {} reports {} threads 8}
foreach word $argv {
    set at [string first = $word]
    set arg([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach key {top files libs sdc out} {
    if {![info exists arg($key)]} {
        puts stderr "synth.tcl: $key= is missing"
        exit 2
    }
}
set_thread_count $arg(threads)

# Read the cell libraries
read_liberty {*}$arg(libs)
set_dont_use $arg(dont_use)
set_tie_cells -per_port

# Keep every register of the RTL, stored as written
set options {}
foreach param [split $arg(params) ,] {
    lappend options -parameter $param
}
read_rtl -top $arg(top) {*}$options {*}$arg(files)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$arg(reset) ne ""} {
    set_reset_inputs $arg(reset)
}

# Keep unit borders only for counting cells by unit
if {$arg(keep) ne ""} {
    set_keep_hierarchy {*}$arg(keep)
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Constrain and build
read_sdc -read_dir /opt/signoff $arg(sdc)
synthesize

# Report and write
report_results
if {$arg(reports) ne ""} {
    file mkdir $arg(reports)
    write_register_record [file join $arg(reports) registers.txt]
}
report_cell_usage
write_netlist $arg(out)
