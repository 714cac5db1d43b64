# Routing

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings route
source flow/stage_reports.tcl

read_db $::flow_build/cts/${::design}.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/rc.tcl
set_routing_layers -clock $clock_layers

set out $::flow_build/route
file mkdir $out
set started [clock seconds]

# global route
# Overflow stops the stage here, before the detailed router starts on a layout that
# cannot route clean: the router's own forecast first, then the global route, which
# fails on overflow unless it is told to accept it.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![check_routability -congestion_iterations $congestion_iterations -report_file $out/routability.rpt]} {
    error "route: the placed layout will not route clean ($out/routability.rpt)"
}
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations $congestion_iterations -verbose \
    -guide_file $out/route.guide
puts "route: global route without overflow after [expr {[clock seconds] - $started}] s"

# repair on global routes, at both corners
estimate_parasitics -global_routing
timing_summary route "global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary route repaired

write_db $out/${::design}_global.odb
write_def $out/${::design}_global.def

# antennas on the global routes
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $router_iterations -or_seed $router_seed -verbose 1
reroute_marked_nets route $out/drc_route.rpt $marker_reroute_rounds
finish_route
require_clean_routing route $out/drc.rpt
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "route: $antennas antenna violations after detailed route"
set wiring [check_wiring]
puts "route: $wiring wiring faults"
puts "route: [expr {[clock seconds] - $started}] s"

write_db $out/${::design}.odb
write_def $out/${::design}.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $out/hold_$scene.rpt
}
timing_summary route extracted
sram_gate_report route $out/sram_gates.rpt
