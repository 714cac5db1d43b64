# Hand-off views

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/finish.tcl

# VIEW names the session: a mode (func or shift) writes its constraints, func also the
# abstract and the netlist, and a corner (ss or ff) its Liberty model and parasitics.
# Each runs in a session of its own, so that no view takes the other corner's delays.
set view $::env(VIEW)
set out build/flow/views
file mkdir $out

set corner_scenes [expr {$view in {ss ff} ? [list $view] : {ss}}]
read_db build/flow/final/kura_fcrx.odb
source flow/corners.tcl
source flow/rc.tcl

if {$view in {func shift}} {
    # constraints of the mode, without the driving cell of the inputs
    # write_timing_model counts the driving cell into every arc of the model, so the
    # views leave the boundary's driver to the design that instantiates the block.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    write_sdc $out/kura_fcrx_$view.sdc
}

if {$view eq "func"} {
    write_abstract_lef $out/kura_fcrx_box.lef
    write_verilog -remove_cells $physical_cells $out/kura_fcrx.v
}

if {$view in {ss ff}} {
    # parasitics and timing model of one corner
    read_sdc $out/kura_fcrx_func.sdc
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/kura_fcrx_$view.spef
    read_spef $out/kura_fcrx_$view.spef
    report_checks -path_delay min_max -format end
    write_timing_model -scene $view -library_name kura_fcrx_$view $out/kura_fcrx_$view.lib
}
