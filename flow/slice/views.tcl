# Slice views for the top

set build $::env(SLICE_BUILD)
set corner $::env(VIEW_CORNER)

# Read one corner's timing views alone
# With several corners loaded the fast view would get the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $build/7_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read the constraints without their driving cells
# A driving cell counts its own delay into every arc of the model and names the slow library.
# SIGNOFF_MODE stays unset: the constraints' flow mode leaves test_mode and scan_en free, so
# that one model serves the top in both modes.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $build/views/slice_views_$corner.sdc
file mkdir [file dirname $sdc_file]
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $sdc_out $line
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build/7_route.spef

# Write the timing model
write_timing_model -library_name noosa_slice_$corner -cell_name noosa_slice $build/noosa_slice_$corner.lib
puts "views: wrote $build/noosa_slice_$corner.lib"
if {$corner ne "ss"} {
    exit
}

# Find the M6 band next to the spine from the slice's own M6 blockages
set m6 [$tech findLayer M6]
set band_y0 [[$block getDieArea] yMin]
set band_y1 $band_y0
set band_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    set band_y1 [expr {max($band_y1, [$box yMax])}]
    lappend band_obstructions $obstruction
}
if {![llength $band_obstructions]} {
    error "views: the slice has no M6 blockage, so its band is unknown"
}
set die [$block getDieArea]
set band_share [expr {($band_y1 - $band_y0) / double([$die yMax] - [$die yMin])}]
puts "views: M6 band 0 to [expr {$band_y1 / double($dbu)}] um, [format %.1f [expr {100 * $band_share}]]% of the height"

# Check that no slice signal wire runs on M6 in the band
set in_band 0
set on_m6 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
        incr on_m6
        if {[$shape yMin] < $band_y1} {
            incr in_band
        }
    }
}
puts "views: $on_m6 M6 signal shapes, $in_band of them in the band"
if {$in_band} {
    error "views: $in_band M6 signal shapes of the slice lie in the band"
}

# Write the abstract with the slice's own shapes, unmerged, along its edges
# Merged obstructions there covered the pins and the gaps between them, and the top's wires
# into the pins then broke spacing to them. Inside, each layer is closed.
set lef_file $build/noosa_slice.lef
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef_file.raw

# Collect the straps, the signal pins and the obstructions of the abstract
proc lef_rect {line} {
    lrange [string map {; ""} [string trim $line]] 1 4
}
set lef_in [open $lef_file.raw]
set lef_lines [split [read $lef_in] \n]
close $lef_in
set straps {}
set signal_pins {}
set pin_owner {}
set obstructions {}
set pin ""
set layer ""
foreach line $lef_lines {
    switch -regexp -- $line {
        {^\s*PIN } { set pin [lindex $line 1] }
        {^\s*OBS} { set pin OBS }
        {^\s*LAYER } { set layer [lindex $line 1] }
        {^\s*RECT } {
            set box [lef_rect $line]
            if {$pin eq "OBS"} {
                dict lappend obstructions $layer $box
            } elseif {$pin in {VDD VSS} && $layer eq "M6"} {
                lappend straps $box
            } elseif {$pin ne ""} {
                dict lappend signal_pins $layer $box
                dict lappend pin_owner $layer $pin
            }
        }
    }
}

# Give each signal pin the slice's own metal that touches it in the edge strip
# The abstract draws the wire that leaves a pin as an obstruction, and the top's wire that
# ends on the pin then breaks the end-of-line rule against it. Metal that touches the pin is
# the pin's own net, so it is drawn as part of the pin instead.
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx >= -1e-4 && $dy >= -1e-4 && ($dx > 1e-4 || $dy > 1e-4)}
}
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set strip 1.0
set absorbed {}
set taken {}
dict for {layer boxes} $signal_pins {
    if {![dict exists $obstructions $layer]} continue
    set candidates {}
    set index 0
    foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $strip + 1e-4 || $y0 >= $height - $strip - 1e-4} {
            lappend candidates [list $index $box]
        }
        incr index
    }
    foreach box $boxes owner [dict get $pin_owner $layer] {
        set front [list $box]
        while {[llength $front]} {
            set next {}
            foreach reached $front {
                foreach candidate $candidates {
                    lassign $candidate index other
                    if {[dict exists $taken $layer,$index] || ![touches $reached $other]} continue
                    dict set taken $layer,$index 1
                    dict lappend absorbed $owner [list $layer $other]
                    dict lappend signal_pins $layer $other
                    lappend next $other
                }
            }
            set front $next
        }
    }
}
puts "views: [dict size $taken] edge shapes joined to their pins"

# Open the band, the straps and the pins
# The band holds no slice metal on M6 but the straps, as checked above, and the closed layer
# would keep the top's buses out. The abstract also draws every pin as an obstruction, and a
# wire of the top into a pin, or a supply via on a strap, would then stand in it.
proc subtract {box cutter} {
    lassign $box x0 y0 x1 y1
    lassign $cutter cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $my0 $cx0 $my1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $my0 $x1 $my1] }
    return $pieces
}
proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    set count 0
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            incr count
        }
    }
    return $count
}
set band_top [expr {$band_y1 / double($dbu)}]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
dict lappend signal_pins M6 [list -1 -1 [expr {$width + 1}] $band_top] {*}$straps
set section ""
set pin ""
set layer ""
set counts {}
set in_band_obs 0
set covered 0
set lef_out [open $lef_file.new w]
foreach line $lef_lines {
    if {[regexp {^\s*PIN } $line]} {
        set section pin
        set pin [lindex $line 1]
    } elseif {[regexp {^\s*OBS} $line]} {
        set section obs
    }
    if {[regexp {^\s*LAYER } $line]} {
        set layer [lindex $line 1]
    }
    # Add the joined shapes at the end of the pin's port
    if {$section eq "pin" && [regexp {^\s*END\s*$} $line] && [dict exists $absorbed $pin]} {
        foreach entry [dict get $absorbed $pin] {
            lassign $entry joined_layer box
            puts $lef_out "      LAYER $joined_layer ;"
            puts $lef_out [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
        }
    }
    if {$section ne "obs" || ![regexp {^\s*RECT } $line]} {
        puts $lef_out $line
        continue
    }
    set this [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
    dict set counts $layer [expr {$this + 1}]
    if {[dict exists $taken $layer,$this]} continue
    if {![dict exists $signal_pins $layer]} {
        puts $lef_out $line
        continue
    }
    set cutters [dict get $signal_pins $layer]
    set pieces [list [lef_rect $line]]
    if {[overlaps [lindex $pieces 0] $cutters]} {
        foreach cutter $cutters {
            set pieces [concat {*}[lmap piece $pieces {subtract $piece $cutter}]]
        }
    }
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
        if {$layer eq "M6" && $y0 < $band_top} {
            incr in_band_obs
        }
        incr covered [overlaps $piece $cutters]
        puts $lef_out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
}
close $lef_out
file delete $lef_file.raw

# Check the band, the straps and the pins
set band_straps 0
foreach strap $straps {
    if {[lindex $strap 1] < $band_top} {
        incr band_straps
    }
}
set pin_shapes [expr {[llength [concat {*}[dict values $signal_pins]]] - [llength $straps] - 1}]
puts "views: [llength $straps] M6 supply straps in the abstract, $band_straps of them in the band"
puts "views: M6 obstructions in the band $in_band_obs; pin shapes under an obstruction $covered of [expr {$pin_shapes + [llength $straps]}]"
if {$in_band_obs || $band_straps == 0 || $covered} {
    error "views: the abstract's band, straps or pins are wrong"
}
file rename -force $lef_file.new $lef_file
puts "views: wrote $lef_file"
