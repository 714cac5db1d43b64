# Global placement

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings place

read_db $::flow_build/5_slices.odb
read_sdc constraints/flow.sdc
source flow/rc.tcl

global_placement -timing_driven -routability_driven -density $placement_density -random_seed $placement_seed

# connect the buffers that timing-driven placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::flow_build/6_global_place.odb
write_def $::flow_build/6_global_place.def
