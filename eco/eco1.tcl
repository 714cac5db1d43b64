# ECO 1 on the routed database of release 1.0

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl
source flow/stage_reports.tcl
source eco/settings.tcl

set src $::env(ECO1_SRC)
set out $::env(ECO1_OUT)
file mkdir $out
set started [clock seconds]

# The netlist of 1.0 holds every port gate and take term that the change needs, so the ECO
# moves input pins between existing nets and routes those nets again. ECO1_SRC names the
# patched sources, whose constraints time the result, and ECO1_OUT the output folder.
read_db build/flow/final/kura_fcrx.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# scenes of both modes at both corners, with the constraints of release 1.1
set corner_scenes {ss ff}
set corner_modes {}
source flow/corners.tcl
foreach mode {func shift} {
    set_mode $mode
    foreach scene $corner_scenes {
        define_scene ${mode}_$scene -mode $mode -liberty [dict get $scene_libs $scene]
        lappend timing_scenes ${mode}_$scene
    }
}
foreach mode {func shift} {
    read_sdc -mode $mode $src/constraints/$mode.sdc
}
source flow/rc.tcl

proc fail {message} {
    puts "eco1: FAIL $message"
    exit 1
}

# the net on an instance's pin, or a failure
proc pin_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no connected pin $name/$pin"
    }
    return [$iterm getNet]
}

# the state of the layout that a metal-only change must keep
proc base_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $state]
}
set base_before [base_state]

# Each move is checked against the net that 1.0 has on the pin (by its driver), so that
# the script stops on any other database. The driver of the new net is named the same way.
global_route -start_incremental
set touched {}
foreach {name pin from to reason} $eco1_moves {
    set old [pin_net $name $pin]
    lassign [split $from /] from_inst from_pin
    lassign [split $to /] to_inst to_pin
    if {[$old getName] ne [[pin_net $from_inst $from_pin] getName]} {
        fail "$name/$pin is on [$old getName], not on the net of $from"
    }
    set new [pin_net $to_inst $to_pin]
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $new
    puts "eco1: move $name/$pin from [$old getName] ($from) to [$new getName] ($to): $reason"
    foreach net [list $old $new] {
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}
if {[base_state] ne $base_before} {
    fail "the cells changed; the change must be metal-only"
}

# route the nets whose pins changed; everything else keeps its wires unless the router
# has to move them
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [expr {[llength $eco1_moves] / 5}] pin moves, wires taken off [llength $touched] nets: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc_route.rpt -verbose 1
global_connect
check_placement
require_clean_routing eco1 $out/drc.rpt
if {[base_state] ne $base_before} {
    fail "routing changed the cells"
}
puts "eco1: [check_antennas -report_file $out/antenna.rpt] antenna violations"
puts "eco1: [check_wiring] wiring faults"

# the layout of release 1.1, written before extraction
write_db $out/kura_fcrx.odb
write_def $out/kura_fcrx.def
write_verilog -remove_cells $physical_cells $out/kura_fcrx.v
write_sdc -mode func $out/kura_fcrx.sdc

# timing on extracted wires, with the new paths to the ports and the readies' clear pins
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/kura_fcrx.spef
read_spef $out/kura_fcrx.spef
timing_summary eco1 after
foreach scene $timing_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $out/hold_$scene.rpt
}
# The three readies reach their ports from delay_second through the flops' clear arcs,
# which the timer leaves out unless asked.
set sta_preset_clear_arcs_enabled 1
proc path_slack {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format end]
    if {![regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        fail "no path for report_checks $arguments"
    }
    return $slack
}
foreach scene {func_ss func_ff} {
    set side [expr {$scene eq "func_ss" ? "max" : "min"}]
    foreach {register port} $eco1_port_paths {
        set slack [path_slack [list -scenes $scene -path_delay $side -from [get_pins $register] -to [get_ports $port]]]
        puts "eco1: $scene $side [lindex [split $register /] 0] to $port slack $slack ps"
    }
    foreach pin $eco1_clear_pins {
        set slack [path_slack [list -scenes $scene -path_delay $side -to [get_pins $pin]]]
        puts "eco1: $scene [expr {$side eq "max" ? "recovery" : "removal"}] $pin slack $slack ps"
    }
}
puts "eco1: [expr {[clock seconds] - $started}] s"
