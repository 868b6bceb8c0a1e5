# Slice clock tree

set corners {slow fast}
source [file join [file dirname [info script]] libs.tcl]
read_stage 5_place
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

# Build the tree on M5 wires of LVT buffers
# The platform's clock wire resistance is that of a thin layer, and M5 has less than half of it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement

# Read the budgets again against the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both
# Hold repair keeps 5 ps in hand, which the slice loses when it is timed flat in the top. The
# memories' inputs need 50 ps of hold, so the delay cells that the platform bars are freed for
# this step: a trial took 2,835 buffers without them and 2,461 cells with them.
set hold_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage 6_cts
