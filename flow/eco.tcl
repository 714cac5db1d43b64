# Timing ECO on the finished layout

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings finish
source_settings eco
source flow/stage_reports.tcl

# The ECO times the layout in sign-off's own modes, whose constraints differ from the
# flow's where a mode holds a test input constant.
read_db $::flow_build/finish/${::design}.odb
set ::clock_tree_built 1
set corner_modes {func shift}
source flow/corners.tcl
source flow/rc.tcl

set out $::flow_build/eco
file mkdir $out $::flow_build/final
set block [ord::get_db_block]
set started [clock seconds]

# Return the number of nets in a SPEF file.
proc spef_nets {file} {
    set count 0
    set spef [open $file]
    while {[gets $spef line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            incr count
        }
    }
    close $spef
    return $count
}

# parasitics: sign-off's where they were extracted from this layout, else our own
# Sign-off extracts the layout that was last published, which after an earlier ECO
# holds nets that this one lacks; its files are used only when the net counts agree.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set signoff_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
set signoff_files {}
foreach {corner name} $signoff_corners {
    set file $signoff_dir/$name.spef
    if {$signoff_dir eq "" || ![file exists $file]} continue
    set nets [spef_nets $file]
    puts "eco: $file holds $nets nets, the layout $routed_nets routed nets"
    if {$nets == $routed_nets} {
        dict set signoff_files $corner $file
    }
}
if {[dict size $signoff_files] == [llength $corner_scenes]} {
    foreach scene $timing_scenes {
        read_spef -corner $scene [dict get $signoff_files [lindex [split $scene _] end]]
    }
    puts "eco: timing on sign-off's parasitics from $signoff_dir"
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
    puts "eco: timing on the layout's own extraction"
}

timing_summary eco before

# snapshot of cells and connections, to find what the repairs touch
proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# repair on the routed layout
remove_fillers
set cells_before [layout_state]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# legalize the new and resized cells around the others, which stay where they are
set locked {}
dict for {name state} [layout_state] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# take the wires off every net whose pins changed or moved
# The router drops those of the nets that the repairs changed; this also covers the
# nets of cells that legalization moved.
set cells_after [layout_state]
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, wires taken off $touched more nets"

# route the touched nets, close the rows again and check
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc_route.rpt -verbose 1

# the nets at any marker that the router left, routed again
reroute_marked_nets eco $out/drc_route.rpt 2
finish_route
filler_placement $filler_cells
global_connect
check_placement
require_clean_routing eco $out/drc.rpt
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"
puts "eco: [check_wiring] wiring faults"

# the final layout, written before extraction
write_db $out/${::design}.odb
write_def $out/${::design}.def
write_verilog -remove_cells $physical_cells $out/${::design}.v
write_sdc -mode func $out/${::design}.sdc

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/${::design}.spef
read_spef $out/${::design}.spef
timing_summary eco after
sram_gate_report eco $out/sram_gates.rpt func_ss
foreach scene $timing_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $out/hold_$scene.rpt
}
puts "eco: [expr {[clock seconds] - $started}] s"
