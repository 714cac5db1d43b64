# Hold slack per endpoint at the fast corner

# Runs in the layout tool. PARASITICS=estimate times the global route stage on its own
# routing guides, PARASITICS=extracted the detailed route stage, which holds the same
# netlist, on extracted wires. Writes one line per endpoint to SLACKS.
source flow/kit.tcl
set_thread_count 4
source_settings floorplan
source_settings pdn
source_settings route

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
set databases [dict create estimate $::flow_build/route/${::design}_global.odb extracted $::flow_build/route/${::design}.odb]
if {![dict exists $databases $parasitics]} {
    puts "hold-margin: PARASITICS must be estimate or extracted, not '$parasitics'"
    exit 1
}
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : [dict get $databases $parasitics]}]
set slacks [expr {[info exists ::env(SLACKS)] ? $::env(SLACKS) : "$::flow_build/reports/hold_margin_$parasitics.tsv"}]
if {![file exists $database]} {
    puts "hold-margin: missing input $database"
    exit 1
}
set started [clock seconds]
read_db $database
# Both corners are read, as in the flow, because the port budgets take their reference
# register from every corner in the session.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/rc.tcl
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]

# parasitics of the stage
if {$parasitics eq "estimate"} {
    # The routing guides are stored with the stage, so no new global route is needed.
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            incr guided
        }
    }
    if {$guided == 0} {
        puts "hold-margin: FAIL: $database holds no routing guides"
        exit 1
    }
    puts "hold-margin: $guided nets with routing guides"
    estimate_parasitics -global_routing
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        puts "hold-margin: FAIL: $database holds no routed wires"
        exit 1
    }
    puts "hold-margin: $routed routed nets"
    extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
}

# write the worst hold slack of every endpoint
set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "hold-margin: FAIL: no hold paths"
    exit 1
}
file mkdir [file dirname $slacks]
set out [open $slacks.tmp w]
puts $out "# $database, $parasitics, scene ff of ss and ff, [llength [$block getInsts]] instances"
foreach path $paths {
    puts $out [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.3f [get_property $path slack]]] \t]
}
close $out
file rename -force $slacks.tmp $slacks
puts "hold-margin: [llength $paths] endpoints written to $slacks in [expr {[clock seconds] - $started}] s"
