# Slice scan flops

source [file join [file dirname [info script]] libs.tcl]
read_stage 3_pdn
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Leave the first stage behind an asynchronous input plain
# Such a flop is a synchronizer's first stage, which must not shift.
set async_nets {}
foreach port {port_en} {
    lappend async_nets [[$block findBTerm $port] getNet]
}

# Swap each DFFHQN for the SDFH of its drive and flavour, under the same name and place
# The two differ in pins, so the flop is made anew and its nets joined again.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    if {[[$inst findITerm D] getNet] in $async_nets} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, $kept left plain"

write_stage 4_scan
