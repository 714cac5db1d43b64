# Hand-off views

# VIEW names the session: a mode (func or shift) writes its constraints, func also the
# abstract and the netlist, and a corner (ss or ff) its Liberty model. Each runs in a
# session of its own, so that no view takes the other corner's delays. The parasitics
# come first, from flow/views_parasitics.tcl.
source flow/product.tcl
set view $::env(VIEW)
set out $::flow_build/views
file mkdir $out

# read the kit, with the timing views of the session's corner only
# flow/kit.tcl reads the slow views, and a fast model written beside them took the slow
# clock-to-output, so the fast session reads its own. The logic views go first, because
# the first library sets the units (ps and fF) in which the constraints are read.
if {$view eq "ff"} {
    set kit $::env(PLATFORM_DIR)
    set memories {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set fast_libs {}
    foreach group {INVBUF_LVT_FF_nldm_220122.lib.gz SIMPLE_LVT_FF_nldm_211120.lib.gz AO_LVT_FF_nldm_211120.lib.gz
                   OA_LVT_FF_nldm_211120.lib.gz SEQ_LVT_FF_nldm_220123.lib
                   INVBUF_SLVT_FF_nldm_220122.lib.gz SIMPLE_SLVT_FF_nldm_211120.lib.gz AO_SLVT_FF_nldm_211120.lib.gz
                   OA_SLVT_FF_nldm_211120.lib.gz} {
        lappend fast_libs $kit/lib/NLDM/asap7sc7p5t_$group
    }
    foreach memory $memories {
        read_lef $kit/lef/$memory.lef
        lappend fast_libs $kit/lib/NLDM/$memory.lib
    }
    foreach lib $fast_libs {
        read_liberty $lib
    }
} else {
    source flow/kit.tcl
}
set_thread_count 4
source_settings floorplan
source_settings pdn
source_settings finish

read_db $::flow_build/final/${::design}.odb
if {$view eq "ff"} {
    define_scene ff -liberty $fast_libs
    set timing_scenes ff
} else {
    set corner_scenes {ss}
    source flow/corners.tcl
}
source flow/rc.tcl
puts "views: $view session, scenes $timing_scenes, libraries [lsort [lmap lib [get_libs *] {get_name $lib}]]"

if {$view in {func shift}} {
    # constraints of the mode, without the driving cell of the inputs
    # write_timing_model counts the driving cell into every arc of the model, so the
    # views leave the boundary's driver to the design that instantiates the block.
    proc set_driving_cell {args} {}
    # The port budgets count from the register whose clock arrives nearest the mean, and
    # the constraints name it when they are read. On unextracted wires that choice was
    # 5.1 ps off the mean that sign-off sees on its extraction, so the views' extracted
    # wires are read first.
    read_spef $out/${::design}_ss.spef
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    write_sdc $out/${::design}_$view.sdc
}

if {$view eq "func"} {
    write_abstract_lef $out/${::design}_box.lef
    write_verilog -remove_cells $physical_cells $out/${::design}.v
}

if {$view in {ss ff}} {
    # timing model of one corner on the views' parasitics
    read_sdc $out/${::design}_func.sdc
    read_spef $out/${::design}_$view.spef
    report_checks -path_delay min_max -format end
    write_timing_model -scene $view -library_name ${::design}_$view $out/${::design}_$view.lib
}
