# Top libraries and stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set slice_views $::env(TOP_SLICE_VIEWS)
set pll_views $::env(TOP_PLL_VIEWS)

# Read the slow-corner timing views, the slices' and the PLL's last, and the fast corner's
# where a stage asks for both
if {[info exists corners] && $corners eq {slow fast}} {
    define_corners slow fast
    foreach lib [concat $::env(SS_LIBS) $slice_views/noosa_slice_ss.lib $pll_views/noosa_pll_ss.lib] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FF_LIBS) $slice_views/noosa_slice_ff.lib $pll_views/noosa_pll_ff.lib] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(SS_LIBS) $slice_views/noosa_slice_ss.lib $pll_views/noosa_pll_ss.lib] {
        read_liberty $lib
    }
}

# Read the layout views, unless a database brings them
proc read_top_lefs {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::slice_views/noosa_slice.lef
    read_lef $::pll_views/noosa_pll.lef
}

# Read the design at a stage
proc read_stage {name} {
    read_db $::build/$name.odb
}

# Write a stage's database and DEF
proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Micron figures of a database box
proc box_um {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}
