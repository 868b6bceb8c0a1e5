# Slice ECO on the routed release database

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. slice libs.tcl]
read_db $::env(ECO_START)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/eco_report.txt w]

# Read the patched netlist's cones
source $::env(ECO_CONES)

# Take signal parasitics of the released wires for the timing before the change
read_spef $::env(ECO_START_SPEF)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: before the change, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# Start incremental global routing, so that the nets changed below get new guides
global_route -start_incremental

# Sort masters into registers, buffers and logic functions
proc is_register {master} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master
}
proc is_buffer {master} {
    regexp {^(BUF|HB)} $master
}
proc function_of {master} {
    regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

# Give each distinct expression a number, so that equal logic has equal signatures
set expressions [dict create]
proc intern {text} {
    global expressions
    if {![dict exists $expressions $text]} {
        dict set expressions $text [dict size $expressions]
    }
    return [dict get $expressions $text]
}

# Compute the signature of a released net: buffers pass their input's, registers and ports
# stand for themselves, and a gate combines its function with its inputs' signatures
set db_signature [dict create]
set db_depth [dict create]
proc db_signature {net} {
    global db_signature db_depth
    if {[dict exists $db_signature $net]} {
        return [dict get $db_signature $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set depth 0
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        set text "port [[lindex $bterms 0] getName]"
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} {
            set text "register [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
        } elseif {[is_buffer $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            set signature [db_signature $input]
            dict set db_signature $net $signature
            dict set db_depth $net [expr {[dict get $db_depth $input] + 1}]
            return $signature
        } else {
            set terms {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend terms [list [[$iterm getMTerm] getName] [db_signature [$iterm getNet]]]
                }
            }
            set text "[function_of $master] [[$driver getMTerm] getName] [lsort -index 0 $terms]"
        }
    }
    set signature [intern $text]
    dict set db_signature $net $signature
    dict set db_depth $net $depth
    return $signature
}

# Find the changed registers in the released database
set registers [dict create]
foreach inst [$block getInsts] {
    dict set instance_by_name [string map {\\ {}} [$inst getName]] $inst
}
foreach entry $eco_registers {
    lassign $entry name data_net
    if {![dict exists $instance_by_name $name]} {
        puts stderr "eco: register $name is not in the released database"
        exit 1
    }
    dict set registers $name [dict get $instance_by_name $name]
}
puts "eco: [dict size $registers] changed registers found"

# Collect the released cone cells behind the registers' data pins
set data_pins [lmap name [dict keys $registers] {get_pins "[[dict get $registers $name] getName]/D"}]
set released_cone {}
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set inst [dict get $instance_by_name [get_full_name $cell]]
    if {[is_register [[$inst getMaster] getName]]} continue
    lappend released_cone $inst
}
puts "eco: [llength $released_cone] cells in the released cones"

# Index every net of the released cones by signature, keeping the one behind the most buffers
set by_signature [dict create]
foreach inst $released_cone {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set signature [db_signature $net]
        if {![dict exists $by_signature $signature]
            || [dict get $db_depth $net] > [dict get $db_depth [dict get $by_signature $signature]]} {
            dict set by_signature $signature $net
        }
    }
}

# Compute the signatures of the patched cones' nets in the same way
set new_driver [dict create]
foreach cell $eco_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set new_driver $net [list $name $master $pin $pins]
        }
    }
}
set new_source [dict create]
foreach source $eco_sources {
    lassign $source net kind name
    dict set new_source $net [list $kind $name]
}
set new_signature [dict create]
proc new_signature {net} {
    global new_signature new_driver new_source
    if {[dict exists $new_signature $net]} {
        return [dict get $new_signature $net]
    }
    if {[dict exists $new_source $net]} {
        lassign [dict get $new_source $net] kind name
        if {$kind eq "port"} {
            set signature [intern "port $name"]
        } else {
            set signature [intern "register $name"]
        }
    } else {
        lassign [dict get $new_driver $net] name master output pins
        set master_object [[ord::get_db] findMaster $master]
        set terms {}
        set input ""
        foreach {pin input_net} $pins {
            if {[[$master_object findMTerm $pin] getIoType] eq "INPUT"} {
                lappend terms [list $pin [new_signature $input_net]]
                set input $input_net
            }
        }
        if {[is_buffer $master]} {
            set signature [new_signature $input]
        } else {
            set signature [intern "[function_of $master] $output [lsort -index 0 $terms]"]
        }
    }
    dict set new_signature $net $signature
    return $signature
}

# Build the patched logic from the released nets where a net of equal signature exists, and
# from new cells where none does
set added {}
set touched [dict create]
proc resolve {net} {
    global by_signature new_driver new_source added touched block
    set signature [new_signature $net]
    if {[dict exists $by_signature $signature]} {
        return [dict get $by_signature $signature]
    }
    if {[dict exists $new_source $net]} {
        lassign [dict get $new_source $net] kind name
        if {$kind eq "port"} {
            # Take the port's input buffer, since no cell but a buffer may load a port
            set port_net [[$block findBTerm $name] getNet]
            foreach iterm [$port_net getITerms] {
                set buffer [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_buffer [[$buffer getMaster] getName]]} continue
                foreach output [$buffer getITerms] {
                    if {[$output isOutputSignal]} {
                        return [$output getNet]
                    }
                }
            }
            return $port_net
        }
        set at [string last / $name]
        set inst [dict get $::instance_by_name [string range $name 0 [expr {$at - 1}]]]
        return [[$inst findITerm [string range $name [expr {$at + 1}] end]] getNet]
    }
    lassign [dict get $new_driver $net] name master output pins
    set master_object [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master_object "$::env(ECO_PREFIX)_$name"]
    set output_net [odb::dbNet_create $block "$::env(ECO_PREFIX)_$net"]
    foreach {pin pin_net} $pins {
        if {$pin eq $output} {
            [$inst findITerm $pin] connect $output_net
        } else {
            set input_net [resolve $pin_net]
            [$inst findITerm $pin] connect $input_net
            dict set touched [$input_net getName] $input_net
        }
    }
    dict set touched [$output_net getName] $output_net
    lappend added $inst
    dict set by_signature $signature $output_net
    return $output_net
}

# Connect each changed register to its patched next-state net
set rewired 0
foreach entry $eco_registers {
    lassign $entry name data_net
    set iterm [[dict get $registers $name] findITerm D]
    set old_net [$iterm getNet]
    set new_net [resolve $data_net]
    if {$new_net eq $old_net} continue
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
    incr rewired
}
puts "eco: [llength $added] cells added, $rewired registers rewired"

# Remove the released cells that no longer drive anything
set released_names [lmap inst $released_cone {$inst getName}]
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach name $released_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
        lappend removed $name
        puts $report "removed $name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        set swept 1
    }
}
puts "eco: [llength $removed] released cells removed"

# Drop the nets that lost every pin
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "eco: $dropped nets dropped, [dict size $touched] nets touched"
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}

# Place each new cell first at the mean of the cells it connects to
foreach pass {1 2 3} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Take the fill out, keeping a record of each filler
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} continue
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fillers taken out"

# Legalize the new cells alone, with every released cell locked where it stands
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

# Put back each filler that no new cell overlaps, then fill the gaps that are left
set new_boxes [lmap inst $added {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set dropped_fillers 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlaps 0
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        puts $report "filler $name $master_name"
        incr dropped_fillers
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: $dropped_fillers fillers under new cells left out"
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# Route the touched nets again: drop their wires, then route globally and in detail
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "rerouted $name"
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $build/7_route.spef
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts "eco: after the change, setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
puts $report "slack setup [format %.1f $setup_before] [format %.1f $setup_after] hold [format %.1f $hold_before] [format %.1f $hold_after]"
close $report

write_stage 7_route
