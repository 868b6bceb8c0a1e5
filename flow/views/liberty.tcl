# Timing model of a level

set block $::env(VIEW_BLOCK)
set corner $::env(VIEW_CORNER)
set lib_file $::env(VIEW_LIB)

# Read one corner's views alone
# With several corners loaded the fast model gets the slow delays.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the constraints without their driving cells, on the extracted wires
# A driving cell counts its own delay into every arc of the model and names the slow library.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $::env(VIEW_WORK)/[file tail [file rootname $lib_file]].sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $sdc_out $line
}
close $sdc_out
set mode $::env(VIEW_MODE)
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(TOP_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Record where the port budgets start, before the model is written
# The budgets count from the clock arrival at the register nearest the mean, which the model
# does not hold.
set clock $::env(VIEW_CLOCK)
set outside [at_mean_arrival $clock]
if {[llength $outside] != 4} {
    error "views: no register of $clock to count the budgets from"
}
set reference [lindex $outside 3]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
set arrival_out [open $::env(VIEW_ARRIVAL) w]
puts $arrival_out "corner $corner mode $mode clock $clock reference [get_full_name $reference] late_ps [format %.1f $late] early_ps [format %.1f $early]"
close $arrival_out
puts "views: $clock budgets count from [get_full_name $reference], late [format %.1f $late] ps, early [format %.1f $early] ps"

# Write the model
write_timing_model -library_name ${block}_$corner -cell_name $block $lib_file
puts "views: wrote $lib_file ($mode mode)"
