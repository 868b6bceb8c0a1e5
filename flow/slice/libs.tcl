# Slice libraries and stage files

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SLICE_BUILD)

# Read the slow-corner timing views, and the fast corner's where a stage asks for both
if {[info exists corners] && $corners eq {slow fast}} {
    define_corners slow fast
    foreach lib $::env(SS_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FF_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SS_LIBS) {
        read_liberty $lib
    }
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
