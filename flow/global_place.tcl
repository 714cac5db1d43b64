# Global placement

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/place.tcl

read_db build/flow/5_slices.odb
read_sdc constraints/flow.sdc
source flow/rc.tcl

global_placement -timing_driven -routability_driven -density $placement_density -random_seed $placement_seed

# connect the buffers that timing-driven placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/flow/6_global_place.odb
write_def build/flow/6_global_place.def
