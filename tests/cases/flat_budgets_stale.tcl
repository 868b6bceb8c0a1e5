# Flat budget report on a slice with stale port names

# Build a one-slice design whose slice has only rx_valid and up of the budget ports
set cases [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $cases/flat_budgets_stale.v
link_design noosa_top
create_clock -name core_clk -period 1111 [get_ports clk]
set_input_delay 445 -clock core_clk [get_ports link0_rx_valid]
set_output_delay 445 -clock core_clk [get_ports link0_up]

# Give the report what the flat timing script gives it
set mode func
set corner slow
set slices {u_slice0}
set misses {}
set paths [file join [pwd] build checks_project faults flat_budgets_stale]
file mkdir [file dirname $paths]
set report [open $paths.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}
source [file join $cases .. .. flow checks flat_budgets.tcl]
close $report

# Every group lacks some of its ports, and the two that are present must not be named
set handle [open $paths.txt]
set text [read $handle]
close $handle
puts "flat_budgets_stale: [llength $misses] of 8 groups missed"
if {[llength $misses] == 8 && ![regexp {u_slice0/(rx_valid|up)[,\s]} $text]} {
    puts "flat_budgets_stale: the report failed on the stale groups, as it must"
    exit 0
}
puts "flat_budgets_stale: FAIL the stale groups were not reported as they must be"
exit 1
