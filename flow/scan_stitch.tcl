# Scan chain stitching

source flow/kit.tcl
source_settings scan

read_db $::flow_build/6_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# return the port that clocks a pin, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# sort the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $chain_clocks} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend by_clock $root $inst
}
foreach clock $chain_clocks {
    puts "scan: [llength [dict get $by_clock $clock]] flops on $clock"
}

# return the centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# order flops in bands from the south up, alternating west-east and east-west
proc snake {insts} {
    global scan_band
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {int($y / $scan_band)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}
}

# split the core flops into stripes of equal count from west to east
set chains [list [snake [dict get $by_clock [lindex $chain_clocks 0]]]]
set core [lsort -real -index 0 [lmap inst [dict get $by_clock [lindex $chain_clocks 1]] {
    list [lindex [centre $inst] 0] [$inst getName] $inst
}]]
set stripes [expr {$scan_chains - 1}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * [llength $core] / $stripes}]
    set last [expr {($stripe + 1) * [llength $core] / $stripes - 1}]
    lappend chains [snake [lmap item [lrange $core $first $last] {lindex $item 2}]]
}

# return the net that a port sits on
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# return the scan output net of a flop, made if nothing reads it yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
        $iterm connect $net
    }
    return $net
}

# hang a scan output port on a net; the port's tie-off goes with its buffer's input
proc drive_port {name net} {
    set port_net [port_net $name]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[$driver getInst] getMaster] ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input connect $net
        remove_if_idle $old
    } else {
        [[ord::get_db_block] findBTerm $name] connect $net
        remove_if_idle $port_net
    }
}

# remove a net, and the tie cell that drives it, once nothing reads it
proc remove_if_idle {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
        } else {
            incr readers
        }
    }
    if {$readers} return
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# stitch each SI to the previous flop's QN, so every stage inverts
set json [open $::flow_build/scan_chains.json w]
puts $json "\{"
puts $json "  \"generator\": \"flow/scan_stitch.tcl\","
puts $json "  \"note\": \"Each scan flop stores the complement of its scan input and shows it on QN. A bit entered on scan_in reaches flop k (from 1) inverted k times, and scan_out inverted as many times as the chain is long.\","
puts $json "  \"chains\": \["
set index 0
foreach chain $chains {
    set clock [lindex $chain_clocks [expr {$index == 0 ? 0 : 1}]]
    set previous [port_net "$scan_in_port\[$index\]"]
    set cells {}
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        incr position
        set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
        lappend cells [format "      {\"position\": %d, \"instance\": \"%s\", \"qn_inverted\": %s}" $position \
            [string map {"\\" "\\\\" "\"" "\\\""} $name] [expr {$position % 2 ? "true" : "false"}]]
    }
    drive_port "$scan_out_port\[$index\]" $previous
    puts [format "scan: chain %2d on %s, %5d flops" $index $clock [llength $chain]]
    puts $json "    \{\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"$scan_in_port\[$index\]\", \"scan_out\": \"$scan_out_port\[$index\]\","
    puts $json "     \"length\": [llength $chain], \"scan_out_inverted\": [expr {[llength $chain] % 2 ? "true" : "false"}], \"cells\": \["
    puts $json [join $cells ",\n"]
    puts $json "    \]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
    incr index
}
puts $json "  \]"
puts $json "\}"
close $json

write_db $::flow_build/7_scan_stitch.odb
write_def $::flow_build/7_scan_stitch.def
write_verilog $::flow_build/7_scan_stitch.v
