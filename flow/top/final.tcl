# Top fill and final database

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] libs.tcl]
read_stage 5_shift
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Skip antenna repair: the ASAP7 technology LEF has no antenna rules, so there is nothing to
# check against

# Fill the rows
# Only fillers, which hold no metal but the rails: decap cells placed after routing can break
# spacing to the wires. The taps are RVT, so each flavour's fillers are named.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

# Drop the reference domain's fence
# It only guides placement. Repair and clock buffers joined no group, so a legality check that
# holds cells to the fence would count them as misplaced.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
check_placement

# Write the database before extraction, which drops the router's patches
write_stage 6_final

# Extract the top's wires for its own reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "final: written"
