# Scan chain order by clock-tree leaf
#
# Sourced by flow/cts.tcl once the trees stand and before repair. The chains were
# stitched by location after global placement, before any leaf existed, so neighbours
# in a chain often hang on different leaves of the tree, and every such link has the
# leaves' skew against its hold time. Each chain keeps its flops and its ports; within
# it, the flops of one leaf net follow one another in their stitched order, and the
# leaves follow in the mean stitched position of their flops. A chain then changes leaf
# only as often as it has leaves. The new order is written to chains_file.

# Return the cells, through buffers and inverter pairs, that a net reaches: a list of
# {kind object inverted} with kind si (a scan input pin), port (an output port) or other.
proc scan_net_reach {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list si $iterm $inverted]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# Return the scan chains in the database, each a dict of its ports and flops in order,
# walked from the scan input ports.
proc scan_chains_in_db {in_port out_port count} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$block findBTerm "$in_port\[$index\]"]
        if {$bterm eq "NULL"} {
            error "scan: no port $in_port\[$index\]"
        }
        set flops {}
        set net [$bterm getNet]
        while 1 {
            set reach {}
            foreach item [scan_net_reach $net] {
                lassign $item kind object
                if {$kind eq "si" || ($kind eq "port" && [string match "$out_port\\\[*" [$object getName]])} {
                    lappend reach $item
                }
            }
            if {[llength $reach] != 1} {
                error "scan: chain $index reaches [llength $reach] scan inputs or ports after [llength $flops] flops"
            }
            lassign [lindex $reach 0] kind object inverted
            if {$inverted} {
                error "scan: chain $index passes an odd number of inverters after [llength $flops] flops"
            }
            if {$kind eq "port"} {
                if {[$object getName] ne "$out_port\[$index\]"} {
                    error "scan: chain $index ends at [$object getName]"
                }
                break
            }
            set inst [$object getInst]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL" || [llength $flops] > 100000} {
                error "scan: chain $index breaks after [$inst getName]"
            }
        }
        lappend chains [dict create index $index flops $flops]
    }
    return $chains
}

# Return the input pin or port, on the net that the last flop drives, where the path to
# the scan output port begins: the first point behind which only that path lies and which
# passes an even number of inverters to the port. A repair can hang the port's path on a
# functional inverter of the last flop's output, and a tap behind that inverter would leave
# the rewired chain with an odd number of inverters.
proc scan_out_tap {out_bterm} {
    set tap $out_bterm
    set inverted 0
    set net [$out_bterm getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: [$out_bterm getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            return $tap
        }
        set inverted [expr {$inverted ^ [string match INV* $master]}]
        set input [$inst findITerm A]
        set upstream [$input getNet]
        set loads 0
        foreach other [$upstream getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {!$inverted} {
            set tap $input
        }
        if {$loads + [llength [$upstream getBTerms]] > 1} {
            return $tap
        }
        set net $upstream
    }
}

# Remove buffers and inverters whose outputs nothing reads any more, upwards.
proc remove_idle_repeaters {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]]} continue
        set readers 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$readers || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$upstream ne "NULL"} {
            lappend nets $upstream
        }
    }
    return $removed
}

# Order each chain by leaf net, rewire it and write the order.
proc reorder_scan_chains {in_port out_port count clocks chains_file} {
    set block [ord::get_db_block]
    set chains [scan_chains_in_db $in_port $out_port $count]
    set links_before 0
    set links_after 0
    set emptied {}
    set orders {}
    set json [open $chains_file w]
    puts $json "\{"
    puts $json "  \"generator\": \"flow/scan_reorder.tcl\","
    puts $json "  \"note\": \"Each scan flop stores the complement of its scan input and shows it on QN. A bit entered on scan_in reaches flop k (from 1) inverted k times, and scan_out inverted as many times as the chain is long. The flops of one clock-tree leaf follow one another.\","
    puts $json "  \"chains\": \["
    foreach chain $chains {
        set index [dict get $chain index]
        set flops [dict get $chain flops]
        # leaves in the mean stitched position of their flops
        set members [dict create]
        set position 0
        set previous ""
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend members $leaf [list $position $inst]
            if {$previous ne "" && $leaf ne $previous} {
                incr links_before
            }
            set previous $leaf
            incr position
        }
        set keyed {}
        dict for {leaf items} $members {
            set sum 0.0
            foreach item $items {
                set sum [expr {$sum + [lindex $item 0]}]
            }
            lappend keyed [list [expr {$sum / [llength $items]}] $leaf]
        }
        set order {}
        foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
            foreach item [dict get $members [lindex $entry 1]] {
                lappend order [lindex $item 1]
            }
        }
        incr links_after [expr {[dict size $members] - 1}]
        lappend orders [lmap inst $order {$inst getName}]

        # rewire: the first flop takes the chain's input net, each next one the QN net before it
        set input_net [[[lindex $flops 0] findITerm SI] getNet]
        set out_bterm [$block findBTerm "$out_port\[$index\]"]
        set tap [scan_out_tap $out_bterm]
        set net $input_net
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $net} {
                $si disconnect
                $si connect $net
                lappend emptied $old
            }
            set net [[$inst findITerm QN] getNet]
        }
        if {[$tap getNet] ne $net} {
            set old [$tap getNet]
            $tap disconnect
            $tap connect $net
            lappend emptied $old
        }

        set clock [lindex $clocks [expr {$index == 0 ? 0 : 1}]]
        puts $json "    \{\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"$in_port\[$index\]\", \"scan_out\": \"$out_port\[$index\]\","
        puts $json "     \"length\": [llength $order], \"scan_out_inverted\": [expr {[llength $order] % 2 ? "true" : "false"}], \"cells\": \["
        set cells {}
        set position 0
        foreach inst $order {
            incr position
            set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
            lappend cells [format "      {\"position\": %d, \"instance\": \"%s\", \"qn_inverted\": %s}" $position \
                [string map {"\\" "\\\\" "\"" "\\\""} $name] [expr {$position % 2 ? "true" : "false"}]]
        }
        puts $json [join $cells ",\n"]
        puts $json "    \]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
        puts [format "scan: chain %2d, %5d flops on %4d leaves" $index [llength $order] [dict size $members]]
    }
    puts $json "  \]"
    puts $json "\}"
    close $json
    set removed [remove_idle_repeaters $emptied]

    # the chains as walked again must be the written order
    set check [scan_chains_in_db $in_port $out_port $count]
    foreach chain $check {
        set index [dict get $chain index]
        set walked [lmap inst [dict get $chain flops] {$inst getName}]
        if {$walked ne [lindex $orders $index]} {
            error "scan: chain $index as walked after reordering differs from the written order"
        }
    }
    puts "scan: links between leaves $links_before before, $links_after after; $removed idle repeaters removed"
}
