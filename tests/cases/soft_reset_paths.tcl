# Soft reset paths of the routed top in shift

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "soft reset paths: $name is not set"
    }
    return $::env($name)
}

set platform [setting FLOW_HOME]/platforms/asap7
set build [setting PATHS_BUILD]
set sdc [setting PATHS_SDC]

# Read the routed top, the slices by their slow views and the PLL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $build/slice/noosa_slice.lef
read_lef views/noosa_pll.lef
foreach lib [setting SS_LIBS] {
    read_liberty $lib
}
read_liberty $build/slice/noosa_slice_ss.lib
read_liberty views/noosa_pll_ss.lib
read_def $build/top/6_final.def
source $platform/setRC.tcl

# Read the shift constraints and the wires
set ::clock_tree_built 1
set ::env(TOP_MODE) shift
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/top/6_final.spef
puts "paths: shift constraints from $sdc"

# Show the case analysis at the core reset clear's gate, behind the buffers that feed the clear
set from [get_cells u_clkrst.soft_reset_active*]
set to [get_cells u_clkrst.u_core_reset_sync.*]
puts "paths: from [lmap cell $from {get_full_name $cell}]"
puts "paths: to [lmap cell $to {get_full_name $cell}]"
set net [get_nets -of_objects [get_pins u_clkrst.u_core_reset_sync.first_stage*/RESETN]]
set gate ""
for {set depth 0} {$depth < 20} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        set gate $cell
        break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
if {$gate eq ""} {
    error "soft reset paths: no gate found behind the core reset clear"
}
foreach pin [get_pins -of_objects $gate] {
    puts "paths: clear gate [get_full_name $pin] ([get_property $gate ref_name]) logic value [sta::pin_sim_logic_value $pin]"
}

# Report every path between them, constrained and unconstrained
puts "paths: setup and recovery"
report_checks -path_delay max -from $from -to $to -format full
puts "paths: hold and removal"
report_checks -path_delay min -from $from -to $to -format full
puts "paths: unconstrained, late"
report_checks -path_delay max -from $from -to $to -unconstrained -format full
puts "paths: unconstrained, early"
report_checks -path_delay min -from $from -to $to -unconstrained -format full
