# Flat timing across the slice and the top

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat: $name is not set"
    }
    return $default
}

set step [setting FLAT_STEP time]
set out [setting FLAT_OUT]
file mkdir [file dirname $out]

# Netlist step, in the layout tool: a level's netlist, and for a placed top its estimated parasitics
if {$step eq "netlist"} {
    set db [setting FLAT_DB]
    puts "flat: reading $db"
    read_db $db
    set block [ord::get_db_block]

    # Leave out cells without signal pins (taps, fill, decap)
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set signal_pins 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $out
    puts "flat: netlist of [$block getName] written to $out, without [llength $physical] physical masters"

    # Estimate the placed top's wires, since it has no routes yet
    if {[info exists ::env(FLAT_ESTIMATE_SPEF)]} {
        foreach lib [concat $::env(SS_LIBS) [setting FLAT_MACRO_LIBS]] {
            read_liberty $lib
        }
        source [setting PLATFORM_DIR]/setRC.tcl
        estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
        puts "flat: estimated parasitics of the placed top written to $::env(FLAT_ESTIMATE_SPEF)"
    }
    exit 0
}
if {$step ne "time"} {
    error "flat: unknown step $step"
}

# Timing step, in the timer: one mode and one corner a session
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set slice_spef [setting FLAT_SLICE_SPEF]
set top_state [setting FLAT_TOP_STATE routed]
set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
set slices [setting FLAT_SLICES {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}]
set report [open $out w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}
say "flat: mode $mode, corner $corner"
say "flat: top netlist $top_netlist, parasitics $top_spef ($top_state)"
say "flat: slice netlist $slice_netlist, parasitics $slice_spef"
if {$top_state ne "routed"} {
    say "flat: ESTIMATE: the top is placed only; its wires are estimated from placement and its clock tree is not built"
}

# Read the corner's cells, the memories and the PLL
foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
}

# Link the top with the slice netlist below it
read_verilog $slice_netlist
read_verilog $top_netlist
link_design noosa_top

# Read the top's parasitics, then each slice's copy at its instance
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
say "flat: parasitics read for the top and [llength $slices] slices"

# Check that every driven net got its parasitics, so that no part of the design is timed bare.
# Drivers of nets that reach no other pin and constant ties have nothing to time and are left out.
set paths [file rootname $out]
report_parasitic_annotation -report_unannotated > $paths.annotation.rpt
set handle [open $paths.annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] \
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: report_parasitic_annotation gave no counts"
}
set bare 0
set idle 0
set examples {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr bare
        lappend examples $name
        continue
    }
    set reached 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            if {![get_property [$connected next] is_hierarchical]} {
                incr reached
            }
        }
        $connected finish
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$reached <= 1 || [string match TIE* $cell]} {
        incr idle
    } else {
        incr bare
        lappend examples $name
    }
}
say "flat: $bare drivers without parasitics, $partial partly without ($idle of $listed listed reach no pin or are ties)"
if {$bare + $partial > 0} {
    say "flat: for example [join [lrange $examples 0 4] {, }] (all in [file tail $paths.annotation.rpt])"
    say "flat: FAIL $mode $corner: $bare drivers without parasitics, $partial partly; not timed"
    close $report
    exit 1
}

# Read the top's constraints for the mode, with the tree taken as built
set ::clock_tree_built 1
set ::env(TOP_MODE) $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc [setting FLAT_SDC]

# Derate the memories as the slice's constraints do, since their views are typical only.
# The top's constraints name the PLL alone, because the memories lie inside the slices.
foreach memory {fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Time a placed top with ideal clocks, since its clock net is one unbuffered net until the tree is built
if {$top_state ne "routed"} {
    unset_propagated_clock [all_clocks]
    say "flat: ESTIMATE: setup and hold with ideal clocks"
}

# Report setup and hold over the whole design
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set misses {}

say "flat: $mode $corner setup WNS $setup ps, TNS [ps [sta::total_negative_slack_cmd max]] ps;\
    hold WNS $hold ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"
if {$setup < 0} {
    lappend misses "setup slack $setup ps"
}
if {$hold < 0} {
    lappend misses "hold slack $hold ps"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $paths.hold.rpt

# Report the worst paths across the slice boundary, leaving out the clock pins through which every path runs
set boundary [get_pins -of_objects [get_cells $slices] -filter "name != clk"]
foreach delay {max min} {
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded > $paths.crossing_$delay.rpt
    set handle [open $paths.crossing_$delay.rpt]
    set text [read $handle]
    close $handle
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> worst] && [regexp {Startpoint: (\S+)} $text -> from] \
            && [regexp {Endpoint: (\S+)} $text -> to]} {
        say "flat: worst $check path across the slice boundary: slack $worst ps, $from to $to"
    } else {
        say "flat: MISS no $check path across the slice boundary found"
        lappend misses "no $check path across the boundary"
    }
}

# Report the worst slack through each group of slice port budgets
source [file join [file dirname [info script]] flat_budgets.tcl]

# Late and middle arrival of a clock's rising edge at a pin, in ps: the core clock at the
# registers, and at a link<n>_clk port the clock generated there from it, whose arrival counts
# the core clock's source latency and the path to the port
proc clock_arrival {pin {clock core_clk}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                set time [sta::time_sta_ui [$path arrival]]
                if {![dict exists $found $side] || ($side eq "max") == ($time > [dict get $found $side])} {
                    dict set found $side $time
                }
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return {}
    }
    set late [dict get $found max]
    return [list $late [expr {($late + [dict get $found min]) / 2}]]
}

# Clock arrival at every flop and memory clock pin, from the PLL output
if {$mode eq "func"} {
    # Search again after propagating, since the path iterators below do not start a search
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set sinks [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        foreach pin [get_pins -of_objects $memory] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                lappend sinks $pin
            }
        }
    }

    # A placed top has no tree: count from each slice's clock root instead, and leave the top's registers out
    set roots {}
    if {$top_state ne "routed"} {
        foreach slice $slices {
            set root [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"]
            dict set roots $slice [lindex [clock_arrival [lindex $root 0]] 0]
        }
        say "flat: ESTIMATE: insertion counted from each slice's clk pin; the top's own tree is not built"
    }
    set late {}
    set middle {}
    set unclocked 0
    set left_out 0
    foreach pin $sinks {
        set name [get_full_name $pin]
        set offset 0.0
        if {$top_state ne "routed"} {
            set slice [lindex [split $name /] 0]
            if {![dict exists $roots $slice]} {
                incr left_out
                continue
            }
            set offset [dict get $roots $slice]
        }
        set times [clock_arrival $pin]
        if {![llength $times]} {
            incr unclocked
            continue
        }
        lappend late [expr {[lindex $times 0] - $offset}]
        lappend middle [expr {[lindex $times 1] - $offset}]
    }
    if {![llength $late]} {
        say "flat: MISS no clock arrival found at any register"
        lappend misses "no clock arrival"
    } else {
        set count [llength $late]
        set high [tcl::mathfunc::max {*}$late]
        set low [tcl::mathfunc::min {*}$late]
        set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
        set mean_middle [expr {[tcl::mathop::+ {*}$middle] / $count}]
        say [format "flat: insertion delay (late) at %d flop and memory clock pins: max %.1f ps, min %.1f ps,\
            mean %.1f ps (limit %s ps)" $count $high $low $mean $insertion_limit]
        if {$left_out} {
            say "flat: $left_out clock pins of the top's own registers left out"
        }
        if {$unclocked} {
            say "flat: MISS $unclocked register or memory clock pins see no clock arrival"
            lappend misses "$unclocked unclocked sinks"
        }
        if {$high > $insertion_limit} {
            lappend misses "insertion delay $high ps"
        }
        if {$top_state ne "routed"} {
            lappend misses "insertion delay from the PLL output not measurable before the top's tree"
        }

        # Phase of each forwarded clock against the mean arrival at the registers
        say [format "flat: mean clock arrival at the registers %.1f ps (midway between early and late)" $mean_middle]
        for {set n 0} {$n < 8} {incr n} {
            set times [clock_arrival [sta::get_port_pin [get_ports link${n}_clk]] link${n}_clk]
            set offset [expr {$top_state ne "routed" ? [dict get $roots u_slice$n] : 0.0}]
            if {[llength $times]} {
                set at [expr {[lindex $times 1] - $offset}]
                say [format "flat: link%d_clk arrives at %.1f ps (middle), phase %+.1f ps against the mean" $n \
                    $at [expr {$at - $mean_middle}]]
            } else {
                say "flat: MISS link${n}_clk has no clock arrival"
                lappend misses "link${n}_clk unclocked"
            }
        }
    }
}

if {[llength $misses]} {
    say "flat: FAIL $mode $corner: [join $misses {, }]"
    close $report
    exit 1
}
say "flat: PASS $mode $corner"
close $report
