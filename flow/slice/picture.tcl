# Slice layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# Placed: cells, memories, the M6 straps and the M6 band blockages, without the lower layers.
# Routed (PICTURE_WIRES=1): every layer, so that the signal wires show.
set options {}
if {![info exists ::env(PICTURE_WIRES)] || $::env(PICTURE_WIRES) != 1} {
    foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution 0.14 {*}$options $::env(PICTURE_PNG)
