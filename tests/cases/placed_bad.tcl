# Placed database with planted faults

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move one macro onto another
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 1}] $y

# Take one cell's supply pin off its net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                break
            }
        }
        break
    }
}

write_db $::env(BAD_DB)
