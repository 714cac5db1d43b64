# Clock tree

source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings cts
source_settings scan
source flow/stage_reports.tcl
source flow/scan_reorder.tcl

read_db $placed_database
source flow/corners.tcl
read_sdc constraints/flow.sdc
source flow/rc.tcl

set out $::flow_build/cts
file mkdir $out
set block [ord::get_db_block]
set started [clock seconds]

# Return the mean of a list.
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Return the rising clock arrival at a pin in a scene, midway between early and late.
proc clock_arrival {pin {scene ss}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

# Return the timer's name of an instance pin.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the clock pins of the registers that launch into the given pins.
proc launching_registers {pins} {
    set found {}
    foreach start [get_fanin -to $pins -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend found $start
        }
    }
    return $found
}

# a buffer at every port
# Sign-off wants a buffer between each port and the logic behind it. The repairs that
# follow keep these buffers once the design says so.
set_opt_config -keep_port_buffers 1
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set buffered 1
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {!$buffered} {
            insert_buffer -buffer_cell $port_buffer -net $name -buffer_name port_buffer -net_name port_net
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffered 0
            insert_buffer -buffer_cell $port_buffer -load_pins [list $name] -buffer_name port_buffer -net_name port_net
        }
    }
    if {!$buffered} {
        incr port_buffers
    }
}
detailed_placement
puts "cts: $port_buffers ports buffered"

# take the SRAM clock gates off the tree
# Each macro clock pin hangs on its own clock gate, which stands at the pin. The tree builder
# would put the gates on a macro tree of their own and clock them late; they are hung on the
# register tree once it stands.
set sram_pins {}
set sram_gates {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [pin_name $iterm] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_pins $iterm
        lappend sram_gates $gate
        lappend sram_clock_pins [list $gate_clock [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock gates taken off the tree"

# build the trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew
estimate_parasitics -placement

# Return the largest slew at any of the pins in a scene.
proc worst_slew {pins {scene ss}} {
    set worst 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
        foreach {- low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
            set worst [expr {max($worst, $high)}]
        }
    }
    return $worst
}

# Return the spread of the register arrivals of a clock at the slow corner and the largest
# distance of a port register from their mean.
proc register_spread {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        dict set arrivals [get_full_name $cell] [clock_arrival $pin]
    }
    set values [dict values $arrivals]
    set mean [mean $values]
    set ports {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {core_clk axil_clk scan_en test_mode}} {
            lappend ports $port
        }
    }
    set port_registers [lmap pin [get_fanout -from $ports -endpoints_only] {get_full_name [get_cells -of_objects $pin]}]
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
    set port_spread 0.0
    foreach register [lsort -unique $port_registers] {
        if {[dict exists $arrivals $register]} {
            set port_spread [expr {max($port_spread, abs([dict get $arrivals $register] - $mean))}]
        }
    }
    list [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_spread
}

# the buffers of the register tree, by depth, through its clock gates
proc tree_buffers {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend queue [list $gated $depth]
                }
            } elseif {[string match BUF* $master]} {
                lappend found [list $inst $depth]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc buffer_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [pin_name $iterm]]
        }
    }
    return $loads
}

proc tree_cells {buffers} {
    set counts [dict create]
    foreach entry $buffers {
        dict incr counts [[[lindex $entry 0] getMaster] getName]
    }
    set text {}
    foreach master [lsort [dict keys $counts]] {
        lappend text "[dict get $counts $master] $master"
    }
    join $text ", "
}

# the register tree as built: cells of its trunk and leaves, skew and port-register spread
set tree [tree_buffers [$block findNet core_clk]]
set trunk {}
set leaves {}
set trunk_slew 0.0
set leaf_slew 0.0
foreach entry $tree {
    set inst [lindex $entry 0]
    set slew [worst_slew [buffer_loads $inst]]
    set feeds_tree 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set feeds_tree 1
        }
    }
    if {$feeds_tree} {
        lappend trunk $entry
        set trunk_slew [expr {max($trunk_slew, $slew)}]
    } else {
        lappend leaves $entry
        set leaf_slew [expr {max($leaf_slew, $slew)}]
    }
}
lassign [register_spread core_clk] skew port_spread
puts [format "cts: register tree trunk of %d buffers (%s), worst slew at its loads %.1f ps at SS" \
    [llength $trunk] [tree_cells $trunk] $trunk_slew]
puts [format "cts: register tree leaves of %d buffers (%s), worst slew at their loads %.1f ps at SS" \
    [llength $leaves] [tree_cells $leaves] $leaf_slew]
puts [format "cts: register tree skew %.1f ps, port registers within %.1f ps of the mean at SS" $skew $port_spread]

# grow the trunk buffers whose loads see too slow an edge
# The builder's trunk has no spare drive for extraction on a few nets. A trunk buffer whose
# loads see more than clock_trunk_slew at the slow corner takes the next larger tree cell,
# unless that takes the skew or the port-register spread past its bound. Both compare at the
# 0.1 ps that they are reported to.
set grown {}
foreach entry $trunk {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    set larger [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] + 1}]]
    if {$larger eq "" || [lsearch $clock_buffers $master] < 0} continue
    if {[worst_slew [buffer_loads $inst]] > $clock_trunk_slew} {
        replace_cell [$inst getName] $larger
        lappend grown [list $inst $master]
    }
}
if {[llength $grown]} {
    lassign [register_spread core_clk] grown_skew grown_spread
    if {$grown_skew > max($skew, $clock_skew_bound) + 0.05
        || $grown_spread > max($port_spread, $clock_port_spread_bound) + 0.05} {
        foreach entry $grown {
            replace_cell [[lindex $entry 0] getName] [lindex $entry 1]
        }
        puts [format "cts: %d trunk buffers left as built: a larger cell gives skew %.1f ps, port registers within %.1f ps" \
            [llength $grown] $grown_skew $grown_spread]
    } else {
        set trunk_slew [tcl::mathfunc::max {*}[lmap entry $trunk {worst_slew [buffer_loads [lindex $entry 0]]}]]
        puts [format "cts: %d trunk buffers one size larger (%s), worst slew at trunk loads %.1f ps; skew %.1f ps, port registers within %.1f ps" \
            [llength $grown] [join [lmap entry $grown {[lindex $entry 0] getName}] ", "] $trunk_slew $grown_skew $grown_spread]
    }
}

# shrink the trunk buffers that are larger than their loads need
# The builder sizes the trunk for its own slew target, and many of its buffers drive their
# loads well under clock_trunk_slew. Each trunk buffer that was not grown above takes the next
# smaller tree cell if its loads then still see at most clock_trunk_slew at the slow corner,
# which keeps the trunk no larger than the slew limit less its margin for extraction needs.
# The step is undone as a whole if it takes the skew or the port-register spread past its bound.
set grown_cells [lmap entry $grown {lindex $entry 0}]
set shrunk {}
lassign [register_spread core_clk] sized_skew sized_spread
foreach entry $trunk {
    set inst [lindex $entry 0]
    if {[lsearch -exact $grown_cells $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    set index [lsearch $clock_buffers $master]
    if {$index <= 0} continue
    replace_cell [$inst getName] [lindex $clock_buffers [expr {$index - 1}]]
    if {[worst_slew [buffer_loads $inst]] > $clock_trunk_slew} {
        replace_cell [$inst getName] $master
    } else {
        lappend shrunk [list $inst $master]
    }
}
if {[llength $shrunk]} {
    lassign [register_spread core_clk] shrunk_skew shrunk_spread
    if {$shrunk_skew > max($sized_skew, $clock_skew_bound) + 0.05
        || $shrunk_spread > max($sized_spread, $clock_port_spread_bound) + 0.05} {
        foreach entry $shrunk {
            replace_cell [[lindex $entry 0] getName] [lindex $entry 1]
        }
        puts [format "cts: %d trunk buffers left at their size: the smaller cells give skew %.1f ps, port registers within %.1f ps" \
            [llength $shrunk] $shrunk_skew $shrunk_spread]
    } else {
        set trunk_slew [tcl::mathfunc::max {*}[lmap entry $trunk {worst_slew [buffer_loads [lindex $entry 0]]}]]
        puts [format "cts: %d trunk buffers one size smaller, trunk now %s; worst slew at trunk loads %.1f ps; skew %.1f ps, port registers within %.1f ps" \
            [llength $shrunk] [tree_cells $trunk] $trunk_slew $shrunk_skew $shrunk_spread]
    }
}

# Return the mean slow-corner arrival at the registers that launch into an SRAM clock pin's port.
proc sram_launch {iterm} {
    set inst [$iterm getInst]
    set clock_pin [[$iterm getMTerm] getName]
    set port_prefix [expr {$clock_pin in {rclk wclk} ? [string index $clock_pin 0] : ""}]
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && ![$other isClocked] && [$other getNet] ne "NULL"
            && [string match "${port_prefix}*" [[$other getMTerm] getName]]} {
            lappend inputs [get_pins [pin_name $other]]
        }
    }
    mean [lmap pin [launching_registers $inputs] {clock_arrival $pin}]
}

# Return the mean lead of the SRAM clock pins over their launching registers.
proc sram_lead {pins} {
    mean [lmap iterm $pins {expr {[sram_launch $iterm] - [clock_arrival [get_pins [pin_name $iterm]]]}}]
}

# give the SRAM clock gates a small tree of their own
# It is fed from the clock port ahead of the register tree's root buffer, from a root buffer
# placed beside that one, because each macro pin sees the clock a gate delay after its gate.
# Delay stages then bring the macro clock pins to the lead ahead of the registers that launch
# into them, whose clock to Q covers the SRAM hold at the fast corner without delay cells.
set gate_pins [lmap entry $sram_clock_pins {lindex $entry 0}]
set root_net [$block findNet [lindex $sram_clock_pins 0 1]]
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set register_root [$iterm getInst]
        set hang_net [[$register_root findITerm Y] getNet]
    }
}
foreach iterm $gate_pins {
    $iterm connect $hang_net
}
set dbu [$block getDbUnitsPerMicron]
lassign [$register_root getLocation] root_x root_y
set sram_root [get_full_name [insert_buffer -buffer_cell $sram_root_buffer \
    -load_pins [lmap iterm $gate_pins {pin_name $iterm}] -buffer_name sram_clock_root -net_name sram_clock \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 1.08}]]]]
set root_input [[$block findInst $sram_root] findITerm A]
$root_input disconnect
$root_input connect $root_net
detailed_placement
set sram_net [[[$block findInst $sram_root] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$sram_net getName]] -buf_list $sram_clock_buffers -no_inverters \
    -max_skew $clock_max_skew
estimate_parasitics -placement

# Return the lead of one SRAM clock pin over the registers that launch into its port.
proc pin_lead {iterm} {
    expr {[sram_launch $iterm] - [clock_arrival [get_pins [pin_name $iterm]]]}
}

# delay the whole SRAM tree while every pin leads by more than the tolerance
set sram_delays 0
set leads [lmap iterm $sram_pins {pin_lead $iterm}]
puts [format "cts: SRAM tree fed ahead of the register tree's root buffer, leads %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
while {[tcl::mathfunc::min {*}$leads] > $sram_clock_lead + $sram_clock_tolerance - $sram_clock_guard && $sram_delays < 12} {
    set stage [insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list $sram_root/A] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    estimate_parasitics -placement
    set longer [lmap iterm $sram_pins {pin_lead $iterm}]
    if {[tcl::mathfunc::min {*}$longer] < $sram_clock_lead - $sram_clock_tolerance + $sram_clock_guard} {
        set stage [$block findInst [get_full_name $stage]]
        set root_input [[$block findInst $sram_root] findITerm A]
        set feed [[$stage findITerm A] getNet]
        set delayed [[$stage findITerm Y] getNet]
        $root_input disconnect
        $root_input connect $feed
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $delayed
        estimate_parasitics -placement
        break
    }
    set leads $longer
    incr sram_delays
}

# Put a delay stage of the given cell at a gate's clock pin and return it.
proc add_gate_stage {gate cell} {
    set stage [insert_buffer -buffer_cell $cell -load_pins [list [pin_name [$gate findITerm CLK]]] \
        -buffer_name sram_gate_delay -net_name sram_gate_delay]
    estimate_parasitics -placement
    [ord::get_db_block] findInst [get_full_name $stage]
}

# Take a delay stage out again.
proc remove_gate_stage {gate stage} {
    set feed [[$stage findITerm A] getNet]
    set delayed [[$stage findITerm Y] getNet]
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $delayed
    estimate_parasitics -placement
}

# delay each gate whose macro pin leads by more than the tolerance
# A stage is one of the delay cells, the one that brings the lead nearest the target without
# taking it below the tolerance. The cells differ in delay, so one of them can land within the
# tolerance where a single cell steps past it.
# A stage on one gate moves the others' leads by a few picoseconds through their shared
# nets, so the pins are gone through again until every one lies within the tolerance.
set gate_delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
    foreach iterm $sram_pins gate $sram_gates {
        set pin_stages 0
        set lead [pin_lead $iterm]
        while {$lead > $sram_clock_lead + $sram_clock_tolerance - $sram_clock_guard && $pin_stages < 4} {
            set best ""
            foreach cell $sram_gate_delay_cells {
                set stage [add_gate_stage $gate $cell]
                set trial [pin_lead $iterm]
                remove_gate_stage $gate $stage
                if {$trial >= $sram_clock_lead - $sram_clock_tolerance + $sram_clock_guard
                    && ($best eq "" || abs($trial - $sram_clock_lead) < abs($best_lead - $sram_clock_lead))} {
                    set best $cell
                    set best_lead $trial
                }
            }
            if {$best eq ""} {
                puts [format "cts: no delay cell keeps %s within the tolerance from %.1f ps" [pin_name $iterm] $lead]
                break
            }
            add_gate_stage $gate $best
            set lead [pin_lead $iterm]
            incr pin_stages
            incr gate_delays
        }
        puts [format "cts: pass %d: %s lead %.1f ps after %d delay stages at its gate" $pass [pin_name $iterm] $lead $pin_stages]
    }
    set leads [lmap iterm $sram_pins {pin_lead $iterm}]
    if {[tcl::mathfunc::max {*}$leads] <= $sram_clock_lead + $sram_clock_tolerance - $sram_clock_guard} {
        break
    }
}
set leads [lmap iterm $sram_pins {pin_lead $iterm}]
detailed_placement
puts [format "cts: SRAM clocks lead their registers by %.1f ps on average, %.1f to %.1f ps (%d delay stages, %d at gates)" \
    [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram_delays $gate_delays]

# mean insertion of the register trees at the slow corner
proc mean_insertion {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        lappend values [clock_arrival $pin]
    }
    mean $values
}

# delay the axil_clk root to the mean core_clk insertion
# The two clocks come from one source and their crossings are timed as ordinary paths,
# so their registers must see the same mean arrival.
set core_insertion [mean_insertion core_clk]
set axil_insertion [mean_insertion axil_clk]
set axil_port [lindex [[$block findNet axil_clk] getBTerms] 0]
set port_box [$axil_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + 2.0}]
set stages 0
set step 0.0
while {$core_insertion - $axil_insertion > max($axil_balance_tolerance, $step / 2.0) && $stages < 20} {
    insert_buffer -buffer_cell $axil_delay_buffer -net axil_clk -location [list $port_x $port_y] \
        -buffer_name axil_clock_delay -net_name axil_clock_delay
    incr stages
    estimate_parasitics -placement
    set before $axil_insertion
    set axil_insertion [mean_insertion axil_clk]
    set step [expr {$axil_insertion - $before}]
}
detailed_placement
puts [format "cts: mean insertion at SS: core_clk %.1f ps, axil_clk %.1f ps (%d delay stages)" \
    $core_insertion $axil_insertion $stages]

# report the lead that each SRAM clock pin got
set report [open $out/sram_clock.rpt w]
puts $report [format "%-52s %-5s %9s %9s %8s" SRAM pin launch arrival lead]
foreach iterm $sram_pins {
    set launch [sram_launch $iterm]
    set arrival [clock_arrival [get_pins [pin_name $iterm]]]
    set lead [expr {$launch - $arrival}]
    puts $report [format "%-52s %-5s %9.1f %9.1f %8.1f" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $launch $arrival $lead]
    if {abs($lead - $sram_clock_lead) > $sram_clock_tolerance} {
        puts "cts: warning: [pin_name $iterm] leads its registers by [format %.1f $lead] ps"
    }
}
close $report

# scan chains in leaf order, before any hold repair
reorder_scan_chains $scan_in_port $scan_out_port $scan_chains $chain_clocks $out/scan_chains.json

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

report_clock_latency > $out/latency.rpt
report_clock_skew > $out/skew.rpt
report_cts -out_file $out/tree.rpt

# Write the hold slack at every SRAM input at the fast corner, and return the misses.
proc sram_hold {file} {
    set report [open $file w]
    set failing 0
    puts $report [format "%-52s %6s %10s %8s" SRAM inputs worst_ps failing]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set slacks {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [pin_name $iterm]]
            with_output_to_variable text [list report_checks -to $pin -path_delay min -scenes ff -format end -digits 2]
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                lappend slacks $slack
            }
        }
        set misses [llength [lsearch -all -regexp $slacks {^-}]]
        incr failing $misses
        puts $report [format "%-52s %6d %10.2f %8d" [$inst getName] [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks] $misses]
    }
    close $report
    return $failing
}

# Return the buffers that stand between a register and an SRAM input.
proc sram_input_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
                dict set found [$cell getName] 1
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    dict keys $found
}

# repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set failing [sram_hold $out/sram_hold_before.rpt]
puts "cts: $failing SRAM inputs miss hold at FF before hold repair"
set buffers_before [sram_input_buffers]
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

set added 0
foreach name [sram_input_buffers] {
    if {$name ni $buffers_before} {
        incr added
    }
}
set failing [sram_hold $out/sram_hold_after.rpt]
puts "cts: hold repair added $added buffers at SRAM inputs, $failing inputs still miss at FF"

# the repeater tree of the scan enable: depth, repeaters and the largest fanout of its nets
set queue [list [list [$block findNet scan_en] 0]]
set scan_buffers 0
set scan_depth 0
set scan_fanout 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set cell [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            incr scan_buffers
            lappend queue [list [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    set scan_depth [expr {max($scan_depth, $depth)}]
    set scan_fanout [expr {max($scan_fanout, $loads)}]
}
puts "cts: scan_en tree of $scan_buffers repeaters in $scan_depth levels, at most $scan_fanout loads a net"

# timing after the tree
foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $out/hold_$scene.rpt
}
timing_summary cts "after repair"
sram_gate_report cts $out/sram_gates.rpt
report_design_area
puts "cts: [expr {[clock seconds] - $started}] s"

write_db $out/${::design}.odb
write_def $out/${::design}.def
