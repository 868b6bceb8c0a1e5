# Slack through the slice port budget groups

# Port groups and their delays, as in the slice's timing port entries
set budget_groups {
    {link inputs} {input 485 ps} {rx_valid rx_data* rx_ctrl* tx_credit partner_up}
    {link outputs} {output 485 ps} {rx_credit rx_credit_tag* tx_valid tx_data* tx_ctrl* up}
    {spine outputs} {output 926 ps} {xo_valid xo_data* req_valid req_dest* crd_valid crd_src* cfg_up_valid
        cfg_up_data* cfg_rdata*}
    {crossbar inputs} {input 200 ps} {xi_valid xi_data* xi_src*}
    {grant and avail inputs} {input 500 ps} {gnt_valid gnt_dest* avail* cfg_up_ack rst_n}
    {configuration inputs} {input 600 ps} {cfg_sel cfg_we cfg_addr* cfg_wdata* cfg_rsp_valid cfg_rsp_data* slice_id*}
    {scan inputs} {input 50% of the period} {scan_in*}
    {scan outputs} {output 50% of the period} {scan_out*}
}

set budget_report [open $paths.budgets.rpt w]
say "flat: slack through the slice port budget groups ($mode $corner, worst over [llength $slices] slices)"
foreach {group budget patterns} $budget_groups {

    # Collect the group's pins on every slice; a pattern that finds nothing means the groups are stale
    set pins {}
    set unmatched {}
    foreach slice $slices {
        foreach pattern $patterns {
            set found [get_pins -quiet $slice/$pattern]
            if {$found eq ""} {
                lappend unmatched $slice/$pattern
            }
            lappend pins {*}$found
        }
    }
    if {[llength $unmatched]} {
        say "flat: MISS budget group $group: no slice pin matches [join [lrange $unmatched 0 3] {, }]"
        lappend misses "budget group $group unmatched"
        continue
    }

    # Worst setup and hold path through any of them
    set result {}
    foreach delay {max min} {
        set worst {}
        foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        if {$worst eq ""} {
            lappend result "no timed path"
            puts $budget_report "$group $delay: no timed path through [llength $pins] pins"
        } else {
            lappend result [format "%+.1f ps" [lindex $worst 0]]
            puts $budget_report [format "%s %s: slack %+.1f ps, %s to %s" $group $delay {*}$worst]
        }
    }
    say "flat: budget $group ($budget, [llength $pins] pins): setup [lindex $result 0], hold [lindex $result 1]"
}
close $budget_report
