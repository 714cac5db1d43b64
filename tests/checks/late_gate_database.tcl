# Copy of a layout with a late SRAM clock gate

# Reads LAYOUT_DB, puts three delay buffers ahead of the clock gate of the first SRAM clock
# pin, routes them and writes the result to LATE_GATE_DB, for the clock report to refuse on
# the pin's lead.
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
    error "late-gate-database: no SRAM clock pin in $::env(LAYOUT_DB)"
}

# delay its clock and route the new nets, in room that the fill leaves
remove_fillers
global_route -start_incremental
foreach stage {1 2 3} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list "[$gate getName]/CLK"] \
        -buffer_name late_gate_delay -net_name late_gate_delay
}
detailed_placement
global_route -end_incremental
detailed_route
puts "late-gate-database: three BUFx4 stages ahead of [$gate getName] at $pin"

write_db $::env(LATE_GATE_DB)
