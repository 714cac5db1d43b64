# Planted fault for the equivalence control
#
# DB_FILE is the layout database, FAULT_DB the faulted copy to write. FAULT_KIND is
# port_inverted (FAULT_AT names an output port) or d_inverted (FAULT_AT is a glob for
# exactly one register). Either way one inverter is added, unplaced, since only the
# netlist of the copy is read. Kind none writes the copy unchanged, so that the control
# can be seen to fail on a clean design.

source flow/kit.tcl
read_db $::env(DB_FILE)

set block [ord::get_db_block]
set kind $::env(FAULT_KIND)
set at $::env(FAULT_AT)
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]

proc fail {message} {
    puts "plant-fault: FAIL $message"
    exit 1
}

# copy a clean design
if {$kind eq "none"} {
    puts "plant-fault: no fault, the database is copied unchanged"
    write_db $::env(FAULT_DB)
    exit 0
}

# find the pin to cut and the net that it leaves
if {$kind eq "port_inverted"} {
    set bterm [$block findBTerm $at]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        fail "no output port $at"
    }
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        fail "port $at has [llength $drivers] drivers"
    }
    set cut [lindex $drivers 0]
    set cut_name "[[$cut getInst] getName]/[[$cut getMTerm] getName]"
} elseif {$kind eq "d_inverted"} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $at [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 1} {
        fail "$at matches [llength $registers] registers"
    }
    set cut [[lindex $registers 0] findITerm D]
    set cut_name "[[lindex $registers 0] getName]/D"
    set net [$cut getNet]
} else {
    fail "unknown fault kind $kind"
}

# put the inverter between the pin and its net
set fault_net [odb::dbNet_create $block eqc_fault_net]
set inverter [odb::dbInst_create $block $inverter_master eqc_fault_inverter]
$cut disconnect
$cut connect $fault_net
if {$kind eq "port_inverted"} {
    [$inverter findITerm A] connect $fault_net
    [$inverter findITerm Y] connect $net
} else {
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $fault_net
}
puts "plant-fault: $kind at $cut_name (net [$net getName]), inverter eqc_fault_inverter"

write_db $::env(FAULT_DB)
