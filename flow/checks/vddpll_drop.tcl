# VDDPLL static drop

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "vddpll: $name is not set"
    }
    return $default
}

set db [setting VDDPLL_DB]
set out [setting VDDPLL_OUT]
set supply [setting VDDPLL_VOLTS 0.63]
set current [setting VDDPLL_CURRENT 0.003]
set limit_pct [setting VDDPLL_LIMIT_PCT 2.0]
set pll [setting VDDPLL_INST u_pll]
# Sign-off gives M8 and M9 0.01 kohm/um at least width, since the technology LEF gives them none
set upper_resistance [setting VDDPLL_UPPER_RESISTANCE 0.01]
file mkdir [file dirname $out]
set report [open $out w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Read the top and the PLL's timing view
puts "vddpll: reading $db"
read_db $db
read_liberty [setting VDDPLL_PLL_LIB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "vddpll: database $db"

# Give M8 and M9 a resistance
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $upper_resistance
}
set m8 [[ord::get_db_tech] findLayer M8]
say [format "vddpll: M8 at %.3f ohm per square" [expr {[$m8 getResistance]}]]

# Find the net, the PLL and the die pins of VDDPLL
set net [$block findNet VDDPLL]
set inst [$block findInst $pll]
if {$net eq "NULL" || $inst eq "NULL"} {
    error "vddpll: no net VDDPLL or no instance $pll"
}
set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
if {$loads ne [list $pll]} {
    error "vddpll: VDDPLL reaches [llength $loads] instances ($loads), not $pll alone"
}

# Place a source on each west-edge pin of the net
set sources [file rootname $out].vsrc
set handle [open $sources w]
set count 0
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $size $supply]
            say [format "vddpll: source at (%.3f, %.3f) um, %.3f um, on %s" $x $y $size [[$box getTechLayer] getName]]
            incr count
        }
    }
}
close $handle
if {$count == 0} {
    error "vddpll: VDDPLL has no die pin to feed it"
}

# Draw the PLL's current at its pins and solve the grid
set power [expr {$current * $supply}]
set_pdnsim_net_voltage -net VDDPLL -voltage $supply
set_pdnsim_inst_power -inst $pll -power $power
say [format "vddpll: %s draws %.1f mA at %.3f V (%.3f mW)" $pll [expr {$current * 1000}] $supply [expr {$power * 1000}]]
set voltages [file rootname $out].voltage.csv
analyze_power_grid -net VDDPLL -vsrc $sources -voltage_file $voltages

# Take the lowest pin voltage from the solution
set handle [open $voltages]
set lowest ""
set pins 0
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
        continue
    }
    incr pins
    if {$lowest eq "" || $value < $lowest} {
        set lowest $value
    }
}
close $handle
if {$lowest eq ""} {
    error "vddpll: no voltage read from $voltages"
}
set drop [expr {$supply - $lowest}]
set drop_pct [expr {100.0 * $drop / $supply}]
say [format "vddpll: lowest voltage %.5f V at %d pins of the net" $lowest $pins]
if {$drop_pct <= $limit_pct} {
    say [format "vddpll: PASS: VDDPLL drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" [expr {$drop * 1000}] $drop_pct $supply $limit_pct]
    close $report
} else {
    say [format "vddpll: FAIL: VDDPLL drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" [expr {$drop * 1000}] $drop_pct $supply $limit_pct]
    close $report
    exit 1
}
