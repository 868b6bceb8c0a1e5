# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_VIEWS)/noosa_slice.lef
read_lef $::env(TOP_PLL_VIEWS)/noosa_pll.lef
read_def $::env(TOP_DEF)

# Show cells, macros and pins, and the signal and clock wires only where asked
set shown {}
set wires [expr {[info exists ::env(TOP_IMAGE_WIRES)] && $::env(TOP_IMAGE_WIRES)}]
foreach kind {Signal Power Ground Clock} {
    set visible [expr {$wires && $kind in {Signal Clock}}]
    lappend shown -display_option [list "Nets/$kind" $visible]
}

# Draw the whole die, and the west end of the spine with the PLL, its halo and the clock multiplexers
set resolution [expr {[info exists ::env(TOP_IMAGE_RESOLUTION)] ? $::env(TOP_IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$shown $::env(TOP_IMAGE)
if {[info exists ::env(TOP_IMAGE_WEST)]} {
    save_image -resolution 0.06 -area {0 100 140 200} {*}$shown $::env(TOP_IMAGE_WEST)
}
