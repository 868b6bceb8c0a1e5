# Top placement

source [file join [file dirname [info script]] libs.tcl]
read_stage 3_pdn
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports

# Place the top's own logic in the spine and the west column
# The rows there are about a tenth full, so the target density keeps related logic together
# rather than spreading it over the whole spine.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, load and long wires, then setup
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report placed timing at the slow corner, derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/4_place_hold.rpt
report_wns > $build/reports/4_place_summary.rpt
report_tns >> $build/reports/4_place_summary.rpt
report_worst_slack -max >> $build/reports/4_place_summary.rpt
report_worst_slack -min >> $build/reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/4_place_summary.rpt
report_design_area >> $build/reports/4_place_summary.rpt
puts "place: [sta::worst_slack -max] setup, [sta::worst_slack -min] hold (ps, ideal clocks)"

# Report the worst paths apart from the scan ports, whose budgets in mode func leave the top no time
set starts [concat [all_registers -clock_pins] [get_pins u_slice*/clk] [get_ports {link* rst_n}]]
set ends [concat [all_registers -data_pins] [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] \
    [get_ports link*]]
report_checks -path_delay max -group_path_count 10 -from $starts -to $ends -format end \
    > $build/reports/4_place_setup_noscan.rpt
report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded -fields {slew cap fanout} \
    >> $build/reports/4_place_setup_noscan.rpt

write_stage 4_place
