# Constraints of a level in one mode

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the constraints in the mode, with the clock tree built
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(TOP_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT) ($mode mode)"
