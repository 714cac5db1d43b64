# Repair and detailed placement

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings place
source flow/report.tcl

read_db $::flow_build/7_scan_stitch.odb
read_sdc constraints/flow.sdc
source flow/rc.tcl

# buffer the scan enable, the resets and every net over its limits
estimate_parasitics -placement
repair_design
global_connect

# repair setup on the placement's estimates, so that the placed design meets the period at SS with
# ideal clocks, its scan flops and clock gates, the derates and the uncertainty, before the clock
# tree is built: without it, release 3.0's placements missed by 20 to 52 ps and only the tree's
# repair closed them
# The scan ports' paths are left to the repair after the tree, where the chains stand in leaf
# order: the scan outputs' budgets are those of shift mode, which the ideal clocks here do not
# bound, and the chains' last links are rewired there.
estimate_parasitics -placement
set_false_path -from [get_ports {scan_in* scan_en test_mode}]
set_false_path -to [get_ports scan_out*]
repair_timing -setup -setup_margin $place_setup_margin
read_sdc constraints/flow.sdc
global_connect

detailed_placement -max_displacement $max_displacement
check_placement

# report timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_by_unit "after detailed placement" 2000
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::flow_build/8_detail_place.odb
write_def $::flow_build/8_detail_place.def
write_verilog $::flow_build/8_detail_place.v
