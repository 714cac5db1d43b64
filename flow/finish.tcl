# Fill and final checks

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings finish
source flow/stage_reports.tcl

read_db $::flow_build/route/${::design}.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/rc.tcl

set out $::flow_build/finish
file mkdir $out

# close the rows and join the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement

# final checks
require_clean_routing finish $out/drc.rpt
puts "finish: [check_antennas -report_file $out/antenna.rpt] antenna violations"
puts "finish: [check_wiring] wiring faults"
report_design_area

# layout, netlist and constraints, written before extraction
write_db $out/${::design}.odb
write_def $out/${::design}.def
write_verilog -remove_cells $physical_cells $out/${::design}.v
write_sdc $out/${::design}.sdc

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
timing_summary finish extracted
