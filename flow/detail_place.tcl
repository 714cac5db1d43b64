# Repair and detailed placement

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/place.tcl
source flow/report.tcl

read_db build/flow/7_scan_stitch.odb
read_sdc constraints/flow.sdc
source flow/rc.tcl

# buffer the scan enable, the resets and every net over its limits
estimate_parasitics -placement
repair_design
global_connect

detailed_placement -max_displacement $max_displacement
check_placement

# report timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_by_unit "after detailed placement" 2000
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/flow/8_detail_place.odb
write_def build/flow/8_detail_place.def
write_verilog build/flow/8_detail_place.v
