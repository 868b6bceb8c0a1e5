# Top scan flops

source [file join [file dirname [info script]] libs.tcl]
read_stage 3_pdn
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Swap each DFFHQN for the SDFH of its drive and flavour, under the same name and fence
# Synchronizer first stages stay plain, since they must not shift. The synchronizers are
# built of asynchronous-clear flops, which have no scan twin, so they stay plain whole.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        if {[string match DFF* $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    if {[string match *first_stage* [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, [llength $kept] left plain"
foreach name [lsort $kept] {
    puts "scan: plain [string map {\\ {}} $name]"
}

write_stage 3_scan
