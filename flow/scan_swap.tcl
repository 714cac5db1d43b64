# Scan flop swap

source flow/kit.tcl
source_settings scan

read_db $::flow_build/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $scan_enable]

# Replace every plain flop by its scan twin under the same name, since the twin has
# two more pins and the database swaps masters only between cells with equal pins.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp $plain_flop_pattern [[$inst getMaster] getName] -> drive]} continue
    set twin [$db findMaster $scan_flop_prefix$drive]
    if {$twin eq "NULL"} {
        error "scan: [$inst getName] has no scan twin $scan_flop_prefix$drive"
    }
    set name [$inst getName]
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, scan enable on $scan_enable"

# the flops that stay plain have an asynchronous clear or set
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC)} $master]} {
        puts "scan: [$inst getName] stays $master"
    }
}

write_db $::flow_build/4_scan_swap.odb
write_def $::flow_build/4_scan_swap.def
