# Constraints read on a synthesized netlist

set level $::env(CHECK_LEVEL)
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)

# Read the slow-corner views, with the macros' own last
foreach lib [concat $::env(SS_LIBS) $::env(CHECK_VIEWS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
puts "sdc: $level netlist $netlist, [llength [get_cells *]] cells"

# Read the constraints in one mode
# An empty mode leaves SIGNOFF_MODE unset, which is how synthesis and layout read the slice's.
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
read_sdc $sdc
puts "sdc: $sdc read in mode $mode"
