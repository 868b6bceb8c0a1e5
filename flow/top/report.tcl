# Top clock and timing report

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] libs.tcl]
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_stage $stage
source $platform/setRC.tcl
set spef $build/$stage.spef
set summary $build/reports/${stage}_${mode}_summary.txt
file mkdir $build/reports
set out [open $summary w]

# Read the mode's constraints and the wires; each mode is reported in a session of its own,
# because constraints of one mode stay behind when another's are read
set ::env(TOP_MODE) $mode
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Insertion delay from the PLL output, late at the slow corner: to each top register's clock
# pin, and to each slice's registers through its clk pin and the slice's own clock tree path
# (the latest of its model, with the 5% late derate)
if {$mode eq "func"} {
    set in [open $slice_views/noosa_slice_ss.lib]
    set text [read $in]
    close $in
    regexp {values\s*\(\s*"([^"]+)"} [string range $text [string first "max_clock_tree_path" $text] end] -> values
    set slice_internal [expr {1.05 * [tcl::mathfunc::max {*}[split $values ,]]}]
    set top_arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend top_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set slice_arrivals {}
    foreach pin [get_pins u_slice*/clk] {
        set arrival [get_property $pin arrival_max_rise]
        lappend slice_arrivals [expr {$arrival + $slice_internal}]
        puts $out [format "clk_pin_%s_ps %.1f" [get_full_name $pin] $arrival]
    }
    set all [concat $top_arrivals $slice_arrivals]
    puts $out [format "insertion_top_ps %.1f %.1f" [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
    puts $out [format "insertion_slice_ps %.1f %.1f (clk pin and %.1f ps inside)" \
        [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] $slice_internal]
    puts $out [format "insertion_max_ps %.1f" [tcl::mathfunc::max {*}$all]]
    puts $out [format "late_arrival_spread_ps %.1f" \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Slack by corner; in func the scan ports apart, where their budgets wait on the slice
set scan_ports [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]
foreach corner {slow fast} {
    puts $out [format "setup_%s_%s_ps %.1f" $mode $corner [sta::worst_slack -corner $corner -max]]
    puts $out [format "hold_%s_%s_ps %.1f" $mode $corner [sta::worst_slack -corner $corner -min]]
    puts $out [format "tns_%s_%s_ps %.1f" $mode $corner [sta::total_negative_slack -corner $corner -max]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow \
    > $build/reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast \
    > $build/reports/${stage}_${mode}_hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast >> $build/reports/${stage}_${mode}_hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner slow >> $build/reports/${stage}_${mode}_hold.rpt
if {$mode eq "func"} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$start in $scan_ports || $end in $scan_ports} continue
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $out [format "setup_func_slow_without_scan_ports_ps %s" [expr {$worst == 1e9 ? "met" : [format %.1f $worst]}]]
    report_checks -path_delay max -through [get_ports $scan_ports] -group_path_count 40 -format end -corner slow \
        > $build/reports/${stage}_func_scan_ports.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_${mode}_electrical.rpt
report_design_area >> $build/reports/${stage}_${mode}_electrical.rpt
close $out
puts [read [open $summary]]
