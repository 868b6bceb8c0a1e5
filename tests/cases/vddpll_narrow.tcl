# Narrow VDDPLL feeds

read_db $::env(VDDPLL_DB)
set block [ord::get_db_block]
set net [$block findNet VDDPLL]
set width [expr {[$block getDbUnitsPerMicron] / 10}]

# Rebuild each M8 feed 0.1 um wide about its centre line
set narrowed 0
foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbSWire_destroy $swire
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set middle [expr {($y0 + $y1) / 2}]
        odb::dbSBox_create $wire $layer $x0 [expr {$middle - $width / 2}] $x1 [expr {$middle + $width / 2}] STRIPE
        incr narrowed
    }
}
if {$narrowed == 0} {
    error "vddpll_narrow: no VDDPLL wire to narrow"
}
puts "vddpll_narrow: $narrowed VDDPLL wires narrowed to 0.1 um"
write_db $::env(VDDPLL_FAULT_DB)
