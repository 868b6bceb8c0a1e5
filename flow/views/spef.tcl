# Parasitics of a level per extraction corner

# Read the slow views and the constraints, as the flow does before it extracts
# The extraction with no timing loaded cut the wires into other pieces and gave a third to a
# half less resistance than the flow's own parasitics, from the same database and rules.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set platform $::env(PLATFORM_DIR)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract each corner with the flow's rules
# The platform's rules file holds one model (index 0), so the three corners get the same
# parasitics, as the flow's own timing does at its corners.
foreach corner {slow typical fast} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef_file $::env(VIEW_DIR)/$::env(VIEW_BLOCK)_$corner.spef
    write_spef $spef_file
    puts "views: wrote $spef_file"
}
