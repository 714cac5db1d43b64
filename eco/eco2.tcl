# ECO 2 on the routed database of release 2.1

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/scan.tcl
source flow/stage_reports.tcl
source flow/scan_reorder.tcl
source eco/eco2_settings.tcl

set src $::env(ECO2_SRC)
set out $::env(ECO2_OUT)
set reports $::env(ECO2_REPORTS)
file mkdir $out $reports
set started [clock seconds]

read_db build/flow/final/kura_fcrx.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# scenes of both modes at both corners, with the patched copy's constraints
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
set_routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc fail {message} {
    puts "eco2: FAIL $message"
    exit 1
}

# the net on a driver pin given as INSTANCE/PIN, or a failure
proc driver_net {pin_name} {
    set slash [string last / $pin_name]
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    set pin [string range $pin_name [expr {$slash + 1}] end]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no connected pin $pin_name"
    }
    return [$iterm getNet]
}

# the pin behind a net through buffers and inverters, and the inversions on the way
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {[string match INV* $master] || [string match CKINV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the state of every cell: master, place and orientation
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# a signature of each routed net's wiring, to find the nets that the router changed
proc wire_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set state [$net getName] ""
            continue
        }
        set words {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend words [$wire getOpcode $index] [$wire getData $index]
        }
        dict set state [$net getName] $words
    }
    return $state
}

# check the nets that the new logic reads
foreach {driver source inversions meaning} $eco2_sources {
    lassign [net_source [driver_net $driver]] found found_inversions
    if {$found ne $source || $found_inversions % 2 != $inversions} {
        fail "$driver is not $meaning: it comes from $found through $found_inversions inverters"
    }
    puts "eco2: $driver carries $meaning"
}
foreach {name pin from to reason} $eco2_moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne [driver_net $from]} {
        fail "$name/$pin is not on the net of $from"
    }
}

# timing of 2.1 on its own extraction
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/before.spef
read_spef $reports/before.spef
timing_summary eco2 before

set cells_before [cell_state]
set wires_before [wire_state]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# add the cells and nets and move the pins
global_route -start_incremental
set new_cells {}
set new_nets {}
proc net_for {name} {
    global new_nets
    if {[string first / $name] >= 0} {
        return [driver_net $name]
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        lappend new_nets $net
    }
    return $net
}
foreach {name master pins reason} $eco2_cells {
    if {[$block findInst $name] ne "NULL"} {
        fail "$name is in the database already"
    }
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        fail "no master $master"
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [net_for $net_name]
    }
    lappend new_cells $inst
    puts "eco2: add $master $name: $reason"
}
foreach {name pin from to reason} $eco2_moves {
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_for $to]
    puts "eco2: move $name/$pin from [$old getName] to $to: $reason"
}
set flops {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Seed each cell at the mean of the existing cells that its nets reach, and a cell that
# reaches none (a flop, whose nets are all new) at the mean of the seeds of its new
# neighbours. The seeds lie among the loads, and placement moves the cells to free sites.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    lsort -unique $found
}
set seeds [dict create]
foreach round {existing new} {
    foreach inst $new_cells {
        if {[dict exists $seeds $inst]} continue
        set points {}
        foreach other [neighbours $inst] {
            if {$other ni $new_cells} {
                lappend points [centre $other]
            } elseif {$round eq "new" && [dict exists $seeds $other]} {
                lappend points [dict get $seeds $other]
            }
        }
        if {[llength $points]} {
            set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
            set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
            dict set seeds $inst [list $x $y]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $seeds $inst]} {
        fail "no seed for [$inst getName]"
    }
    lassign [dict get $seeds $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco2: seed %s at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# take the fillers out around the seeds
set window [expr {round($eco2_filler_window * $dbu)}]
set fillers_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    foreach seed [dict values $seeds] {
        if {abs($x - [lindex $seed 0]) <= $window && abs($y - [lindex $seed 1]) <= $window} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
puts "eco2: $fillers_removed fillers taken out around the seeds"

# legalize the new cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    set box [$inst getBBox]
    puts [format "eco2: place %s %s at (%.3f, %.3f) %s" [[$inst getMaster] getName] [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Clock the flops from the nearest leaf of the register tree: a net that clocks scan
# flops and reaches core_clk through buffers and inverters alone, with no clock gate
# and no macro on it.
proc ungated_core_leaf {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set flop_points [lmap inst $flops {centre $inst}]
set flop_centre [list [expr {[::tcl::mathop::+ {*}[lmap p $flop_points {lindex $p 0}]] / 3}] \
                      [expr {[::tcl::mathop::+ {*}[lmap p $flop_points {lindex $p 1}]] / 3}]]
set leaf_distance [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $flops} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set d [distance [centre $inst] $flop_centre]
    if {![dict exists $leaf_distance $net] || $d < [dict get $leaf_distance $net]} {
        dict set leaf_distance $net $d
    }
}
set leaf ""
foreach {net d} [lsort -stride 2 -index 1 -integer [dict get $leaf_distance]] {
    if {[ungated_core_leaf $net]} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} {
    fail "no ungated core_clk leaf"
}
foreach inst $flops {
    [$inst findITerm CLK] connect $leaf
}
puts [format "eco2: clock leaf %s, nearest flop %.3f um from the new flops" [$leaf getName] \
    [expr {[dict get $leaf_distance $leaf] / double($dbu)}]]

# Stitch the flops into one link of a core_clk chain whose flops on both ends hang on the
# same leaf: the shortest such chain, so that the chains stay as even as they can, and on
# it the link that adds the least wire. The flops go in the order that adds the least.
set chains [scan_chains_in_db $scan_in_port $scan_out_port $scan_chains]
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
proc key_before {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}
set best ""
foreach chain $chains {
    set index [dict get $chain index]
    if {$index == 0} continue
    set members [dict get $chain flops]
    set length [llength $members]
    for {set k 0} {$k < $length - 1} {incr k} {
        set first [lindex $members $k]
        set next [lindex $members [expr {$k + 1}]]
        if {[[$first findITerm CLK] getNet] ne $leaf || [[$next findITerm CLK] getNet] ne $leaf} continue
        foreach order [permutations $flops] {
            set wire [distance [centre $first] [centre [lindex $order 0]]]
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                set wire [expr {$wire + [distance [centre $a] [centre $b]]}]
            }
            set wire [expr {$wire + [distance [centre [lindex $order end]] [centre $next]] - [distance [centre $first] [centre $next]]}]
            set key [list $length $wire $index $k]
            if {$best eq "" || [key_before $key [lindex $best 0]]} {
                set best [list $key $first $next $order]
            }
        }
    }
}
if {$best eq ""} {
    fail "no chain link on [$leaf getName]"
}
lassign $best key first next order
lassign $key length added chain_index
set link [[$next findITerm SI] getNet]
set scan_enable [[$first findITerm SE] getNet]
[$next findITerm SI] disconnect
set previous $link
foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $previous
puts [format "eco2: chain %d of %d flops: %s between %s and %s, %.3f um more wire" $chain_index $length \
    [join [lmap inst $order {$inst getName}] ", "] [$first getName] [$next getName] [expr {$added / double($dbu)}]]

# Check hold at the new flops' inputs on placement estimates. The stage adds no hold
# buffer blindly: it stops where an input has less than the margin at the fast corner.
estimate_parasitics -placement
foreach inst $flops {
    foreach pin {D SI} {
        set mode [expr {$pin eq "D" ? "func" : "shift"}]
        with_output_to_variable text [list report_checks -scenes ${mode}_ff -path_delay min \
            -to [get_pins "[$inst getName]/$pin"] -format end]
        if {![regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
            fail "no hold check at [$inst getName]/$pin"
        }
        puts [format "eco2: estimated hold at %s/%s in %s_ff %.1f ps" [$inst getName] $pin $mode $slack]
        if {$slack < $eco2_hold_margin} {
            fail "hold at [$inst getName]/$pin is $slack ps on estimates, below the margin of $eco2_hold_margin ps"
        }
    }
}

# nets whose pins changed, and nets of moved cells: take their wires off
global_connect
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {$net in $new_nets} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [llength $new_nets] new nets; wires taken off [llength $touched] nets: [lsort [lmap net $touched {$net getName}]]"

# route the new and touched nets; every other wire stays unless the router must move it
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc_route.rpt -droute_end_iter $router_iterations -or_seed $router_seed -verbose 1

# close the rows again and check
filler_placement $filler_cells
global_connect
check_placement
require_clean_routing eco2 $reports/drc.rpt
puts "eco2: [check_antennas -report_file $reports/antenna.rpt] antenna violations"
puts "eco2: [check_wiring] wiring faults"

# Every cell of 2.1 keeps its master, place and orientation. Fillers are the exception
# where new cells took their sites: each filler taken out must overlap a new cell, and
# each filler put in must lie in the rows' gaps beside one.
set cells_after [cell_state]
set fillers_out {}
set fillers_in {}
dict for {name state} $cells_before {
    set master [lindex $state 0]
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        if {[string match FILLER* $master]} {
            lappend fillers_out $name $state
        } else {
            fail "$name ($master) changed: $state to [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : "removed"}]"
        }
    }
}
set added_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        if {[string match FILLER* [lindex $state 0]]} {
            lappend fillers_in $name $state
        } else {
            lappend added_cells $name
        }
    }
}
# the old cells of each row that holds a changed filler, as spans
set filler_rows [dict create]
foreach {name state} [concat $fillers_out $fillers_in] {
    dict set filler_rows [lindex $state 1 1] {}
}
dict for {name state} $cells_before {
    lassign $state master location
    if {[string match FILLER* $master]} continue
    set library_cell [[ord::get_db] findMaster $master]
    set y0 [lindex $location 1]
    set y1 [expr {$y0 + [$library_cell getHeight]}]
    foreach row [dict keys $filler_rows] {
        if {$y0 <= $row && $row < $y1} {
            dict lappend filler_rows $row [list [lindex $location 0] [expr {[lindex $location 0] + [$library_cell getWidth]}]]
        }
    }
}

# whether a filler lies in a row gap between old cells that a new cell took sites in
proc in_new_gap {state} {
    lassign $state master location
    lassign $location x0 y
    set x1 [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
    set left -1
    set right 1e12
    foreach span [dict get $::filler_rows $y] {
        lassign $span a b
        if {$b <= $x0 && $b > $left} {
            set left $b
        }
        if {$a >= $x1 && $a < $right} {
            set right $a
        }
    }
    foreach inst $::new_cells {
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] >= $left && [$box xMax] <= $right} {
            return 1
        }
    }
    return 0
}
foreach {name state} [concat $fillers_out $fillers_in] {
    if {![in_new_gap $state]} {
        fail "filler $name changed in a row gap that no new cell took"
    }
}
if {[lsort $added_cells] ne [lsort [lmap inst $new_cells {$inst getName}]]} {
    fail "the cells added are [lsort $added_cells]"
}
puts "eco2: every cell of 2.1 kept; fillers [expr {[llength $fillers_out] / 2}] out and [expr {[llength $fillers_in] / 2}] in beside the new cells"

# the nets that the router changed
set wires_after [wire_state]
set rerouted {}
dict for {name words} $wires_before {
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $words} {
        lappend rerouted $name
    }
}
set neighbours [lmap name $rerouted {expr {$name in [lmap net $touched {$net getName}] ? [continue] : $name}}]
puts "eco2: [llength $rerouted] nets of 2.1 routed again, [llength $neighbours] of them untouched neighbours: [lsort $neighbours]"
if {[llength $new_cells] > $eco2_cells_added_max} {
    fail "[llength $new_cells] cells added, over the target of $eco2_cells_added_max"
}
if {[llength $rerouted] + [llength $new_nets] > $eco2_nets_rerouted_max} {
    fail "[llength $rerouted] nets routed again and [llength $new_nets] new, over the target of $eco2_nets_rerouted_max"
}

# the layout of release 2.2, written before extraction
write_db $out/kura_fcrx.odb
write_def $out/kura_fcrx.def
write_verilog -remove_cells $physical_cells $out/kura_fcrx.v
write_sdc -mode func $out/kura_fcrx.sdc

# the scan chains as they now stand
set chains_file $::env(ECO2_CHAINS)
set json [open $chains_file w]
puts $json "\{"
puts $json "  \"generator\": \"eco/eco2.tcl\","
puts $json "  \"note\": \"Each scan flop stores the complement of its scan input and shows it on QN. A bit entered on scan_in reaches flop k (from 1) inverted k times, and scan_out inverted as many times as the chain is long. ECO 2 adds three flops to one link.\","
puts $json "  \"chains\": \["
set chains [scan_chains_in_db $scan_in_port $scan_out_port $scan_chains]
foreach chain $chains {
    set index [dict get $chain index]
    set members [dict get $chain flops]
    set clock [lindex $chain_clocks [expr {$index == 0 ? 0 : 1}]]
    puts $json "    \{\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"$scan_in_port\[$index\]\", \"scan_out\": \"$scan_out_port\[$index\]\","
    puts $json "     \"length\": [llength $members], \"scan_out_inverted\": [expr {[llength $members] % 2 ? "true" : "false"}], \"cells\": \["
    set cells {}
    set position 0
    foreach inst $members {
        incr position
        set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
        lappend cells [format "      {\"position\": %d, \"instance\": \"%s\", \"qn_inverted\": %s}" $position \
            [string map {"\\" "\\\\" "\"" "\\\""} $name] [expr {$position % 2 ? "true" : "false"}]]
    }
    puts $json [join $cells ",\n"]
    puts $json "    \]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
}
puts $json "  \]"
puts $json "\}"
close $json
puts "eco2: chains written to $chains_file"

# the report of what changed
set report [open $reports/changes.rpt w]
puts $report "Cells added"
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $report [format "  %-36s %-22s (%8.3f, %8.3f) %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
puts $report "\nPins moved"
foreach {name pin from to reason} $eco2_moves {
    puts $report "  $name/$pin: from the net of $from to $to"
}
puts $report "\nScan link broken: [$first getName]/QN to [$next getName]/SI on [$link getName], chain $chain_index"
puts $report "Clock leaf: [$leaf getName]; scan enable: [$scan_enable getName]"
puts $report "\nNew nets ([llength $new_nets])"
foreach net [lsort [lmap net $new_nets {$net getName}]] {
    puts $report "  $net"
}
puts $report "\nNets of 2.1 whose pins changed ([llength $touched])"
foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $report "  $net"
}
puts $report "\nNets of 2.1 routed again ([llength $rerouted])"
foreach net [lsort $rerouted] {
    puts $report "  $net[expr {$net in $neighbours ? "  (neighbour)" : ""}]"
}
puts $report "\nFillers out [expr {[llength $fillers_out] / 2}], in [expr {[llength $fillers_in] / 2}]"
close $report

# timing on extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/kura_fcrx.spef
read_spef $out/kura_fcrx.spef
timing_summary eco2 after
foreach scene $timing_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $reports/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $reports/hold_$scene.rpt
}
puts "eco2: [expr {[clock seconds] - $started}] s"
