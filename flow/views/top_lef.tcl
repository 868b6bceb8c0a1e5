# Top abstract

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set lef_file $::env(VIEW_LEF)

# Write the abstract with every used layer closed over the die
# The top is routed on M2 to M7 everywhere, so a detailed abstract would only show the chip
# gaps it can't use, among them the PLL halo, which the top leaves empty on purpose.
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# Collect the M9 supply straps, which take the bumps
proc um {value} {
    expr {$value / double($::dbu)}
}
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {![dict exists $straps $net_name]} {
        error "views: $net_name has no M9 strap"
    }
}
puts "views: M9 straps VDD [llength [dict get $straps VDD]], VSS [llength [dict get $straps VSS]]"

# Find the PLL halo from the floorplan's M1 blockage around the PLL
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set halo {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    if {[$box xMin] <= [$pll_box xMin] && [$box yMin] <= [$pll_box yMin]
            && [$box xMax] >= [$pll_box xMax] && [$box yMax] >= [$pll_box yMax]} {
        set halo [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {$halo eq ""} {
    error "views: no M1 blockage covers the PLL, so its halo is unknown"
}
puts "views: PLL halo [join $halo { }] um"

# Read the pins of the raw abstract
proc lef_rect {line} {
    lrange [string map {; ""} [string trim $line]] 1 4
}
set lef_in [open $lef_file.raw]
set lines [split [read $lef_in] \n]
close $lef_in
file delete $lef_file.raw
set pin_shapes {}
set pin ""
set layer ""
set die {}
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set die [list 0 0 $width $height]
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*OBS} $line]} {
        set pin ""
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$pin ne "" && $pin ni {VDD VSS} && [regexp {^\s*RECT } $line]} {
        dict lappend pin_shapes $layer [lef_rect $line]
    }
}
dict for {net boxes} $straps {
    dict lappend pin_shapes M9 {*}$boxes
}

# Cut a box by another, keeping up to four pieces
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
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# Close M1 to M9 over the die but for the pins
# The implant layers of the raw abstract are left out: the chip places nothing over the block.
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set pieces [list $die]
    if {[dict exists $pin_shapes $layer]} {
        foreach cutter [dict get $pin_shapes $layer] {
            set pieces [concat {*}[lmap piece $pieces {subtract $piece $cutter}]]
        }
    }
    dict set obstructions $layer [lmap piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
        set piece
    }]
}

# Write the abstract: the supply pins as their M9 straps, then the obstructions
set lef_out [open $lef_file w]
puts $lef_out "# noosa_top: signals on M1 to M7, power on M8 and M9; M1 to M9 are closed over the die but for the pins"
set section head
set pin ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
        set section obs
        puts $lef_out "  OBS"
        dict for {layer pieces} $obstructions {
            puts $lef_out "    LAYER $layer ;"
            foreach piece $pieces {
                puts $lef_out [format "      RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
            }
        }
        continue
    }
    if {$section eq "obs"} {
        if {[regexp {^\s*END\s*$} $line]} {
            set section tail
            puts $lef_out $line
        }
        continue
    }
    if {$section eq "pin" && $pin in {VDD VSS}} {
        if {[regexp {^\s*(LAYER|RECT) } $line]} continue
        if {[regexp {^\s*PORT} $line]} {
            puts $lef_out $line
            puts $lef_out "      LAYER M9 ;"
            foreach box [dict get $straps $pin] {
                puts $lef_out [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
            }
            continue
        }
    }
    puts $lef_out $line
}
close $lef_out
puts "views: wrote $lef_file"

# Check the pins, the obstructions and the keep-out
set missing {}
set lef_in [open $lef_file]
set text [read $lef_in]
close $lef_in
set lef_pins {}
foreach {- name} [regexp -all -inline -line {^  PIN (\S+)$} $text] {
    dict set lef_pins $name 1
}
foreach bterm [$block getBTerms] {
    if {![dict exists $lef_pins [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
set covered 0
set shape_count 0
dict for {layer boxes} $pin_shapes {
    foreach box $boxes {
        incr shape_count
        foreach piece [dict get $obstructions $layer] {
            if {[overlap $box $piece] > 1e-6} {
                incr covered
                break
            }
        }
    }
}
set halo_area [overlap $halo $halo]
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set closed 0.0
    foreach piece [dict get $obstructions $layer] {
        set closed [expr {$closed + [overlap $piece $halo]}]
    }
    if {$closed < $halo_area - 1e-3} {
        lappend open_layers $layer
    }
}
set straps_in_halo 0
dict for {net boxes} $straps {
    foreach box $boxes {
        if {[overlap $box $halo] > 0} {
            incr straps_in_halo
        }
    }
}
puts "views: [llength [$block getBTerms]] ports, [llength $missing] without a pin; $covered of $shape_count pin shapes under an obstruction"
puts "views: PLL halo open on [expr {[llength $open_layers] ? [join $open_layers {, }] : {no layer}}]; $straps_in_halo M9 straps over it"
if {[llength $missing] || $covered || [llength $open_layers] || $straps_in_halo} {
    file rename -force $lef_file $lef_file.bad
    error "views: the top abstract is wrong (missing pins [lrange $missing 0 4])"
}
