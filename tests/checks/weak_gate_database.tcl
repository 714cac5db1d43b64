# Copy of a layout with a weak SRAM clock gate

# Reads LAYOUT_DB, swaps the clock gate of the first SRAM clock pin to ICGx2, routes the
# gate's nets again to the new pins and writes the result to WEAK_GATE_DB, for the clock
# report to refuse on slew.
source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/route.tcl

read_db $::env(LAYOUT_DB)
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]

# find the gate at the first SRAM clock pin
set gate ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $gate ne ""} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            set gate [[[$iterm getNet] getFirstOutput] getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
}
if {$gate eq ""} {
    error "weak-gate-database: no SRAM clock pin in $::env(LAYOUT_DB)"
}

# swap it and route its nets again
global_route -start_incremental
if {![$gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]]} {
    error "weak-gate-database: [$gate getName] does not take ICGx2_ASAP7_75t_L"
}
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route
puts "weak-gate-database: [$gate getName] at $pin is now ICGx2_ASAP7_75t_L"

write_db $::env(WEAK_GATE_DB)
