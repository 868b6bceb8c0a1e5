# Slice timing and size reports

# Pick the stage: 5_place, 6_cts or 7_route
set stage $::env(REPORT_STAGE)
set prefix [lindex [split $stage _] 1]
set built [expr {$stage ne "5_place"}]

# Read the constraints as sign-off reads them in functional mode: OCV derates, uncertainty
# and the test inputs held low. Behind the tree, setup is read at the slow corner and hold
# at both.
set ::env(SIGNOFF_MODE) func
if {$built} {
    set corners {slow fast}
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] libs.tcl]
read_stage $stage
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
if {$built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "7_route"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/route.spef
    read_spef $build/reports/route.spef
} else {
    estimate_parasitics -placement
}
set reports $build/reports
file mkdir $reports
set slow {}
set fast {}
if {$built} {
    set slow {-corner slow}
    set fast {-corner fast}
}

# Time the slow corner, and hold at the fast one too
report_checks -path_delay max {*}$slow -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/${prefix}_setup.rpt
report_checks -path_delay min {*}$slow -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/${prefix}_hold.rpt
if {$built} {
    report_checks -path_delay min {*}$fast -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
        > $reports/${prefix}_hold_fast.rpt
    report_clock_skew -digits 1 > $reports/${prefix}_clock.rpt
    report_clock_latency -digits 1 >> $reports/${prefix}_clock.rpt
}
report_checks -path_delay max {*}$slow -group_path_count 200 -format end -digits 1 > $reports/${prefix}_setup_ends.rpt
report_checks -path_delay max {*}$slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${prefix}_setup_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt
check_setup -verbose > $reports/${prefix}_check_setup.rpt

# Time each interface against its budget
set interfaces {
    link_in {-from {rx_valid rx_data[*] rx_ctrl[*] tx_credit partner_up}}
    link_out {-to {rx_credit rx_credit_tag[*] tx_valid tx_data[*] tx_ctrl[*] up}}
    crossbar_out {-to {xo_valid xo_data[*]}}
    crossbar_in {-from {xi_valid xi_data[*] xi_src[*]}}
    allocator_out {-to {req_valid req_dest[*] crd_valid crd_src[*]}}
    allocator_in {-from {gnt_valid gnt_dest[*] avail[*]}}
    config_out {-to {cfg_up_valid cfg_up_data[*] cfg_rdata[*]}}
    config_in {-from {cfg_up_ack cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] cfg_rsp_valid cfg_rsp_data[*] slice_id[*]}}
    reset {-from {rst_n}}
    internal {-from_registers {}}
    link_gate {-from {port_en}}
}
set interface_slack {}
foreach {label selection} $interfaces {
    lassign $selection direction ports
    if {$direction eq "-from_registers"} {
        set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
            -path_delay max {*}$slow -sort_by_slack -group_path_count 1]
    } else {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay max {*}$slow -sort_by_slack \
            -group_path_count 1]
    }
    dict set interface_slack $label [format %.1f [get_property [lindex $paths 0] slack]]
}

# Count cells by flavour and kind
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 flops 0 buffers 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    set used_area [expr {$used_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    if {[string match SDFH* $master] || [string match DFF* $master]} { dict incr counts flops }
    if {[string match BUF* $master]} { dict incr counts buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Route globally for the congestion map
if {$stage ne "7_route"} {
    global_route -allow_congestion -congestion_report_file $reports/${prefix}_congestion.rpt -verbose
}

# Summarize
set summary [open $reports/${prefix}_summary.txt w]
set hold_fast {}
if {$built} {
    set hold_fast [list hold_fast_wns_ps [format %.1f [worst_slack -min -corner fast]] \
        hold_fast_tns_ps [format %.1f [total_negative_slack -min -corner fast]]]
}
foreach {label value} [list \
    setup_wns_ps [format %.1f [worst_slack -max {*}$slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max {*}$slow]] \
    hold_wns_ps [format %.1f [worst_slack -min {*}$slow]] \
    hold_tns_ps [format %.1f [total_negative_slack -min {*}$slow]] \
    {*}$hold_fast \
    cells [dict get $counts cells] \
    flops [dict get $counts flops] \
    buffers [dict get $counts buffers] \
    area_um2 [format %.1f $used_area] \
    utilization_pct [format %.1f [expr {100 * $used_area / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    {*}[concat {*}[lmap {label slack} $interface_slack {list ${label}_slack_ps $slack}]] \
    ] {
    puts $summary "$label $value"
    puts "report: $label $value"
}
close $summary
report_design_area
