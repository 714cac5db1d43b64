# Hold causes at the clock tree stage

# Runs in the layout tool on the clock tree stage, or on LAYOUT_DB. Takes the hold
# buffers out again and times, at both corners, every endpoint that they served.
source flow/kit.tcl
set_thread_count 4
source_settings floorplan
source_settings pdn

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/cts/${::design}.odb"}]
set out [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$::flow_build/reports"}]
set margin 10.0
if {![file exists $database]} {
    puts "hold-causes: missing input $database"
    exit 1
}
file mkdir $out
set started [clock seconds]
read_db $database
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/rc.tcl
set block [ord::get_db_block]

# find the hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
puts "hold-causes: $database holds [llength $hold_buffers] hold buffers"
if {![llength $hold_buffers]} {
    puts "hold-causes: FAIL: no hold buffers to take out"
    exit 1
}

# collect the endpoints that they serve
set endpoints [dict create]
foreach name $hold_buffers {
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
        dict set endpoints [get_full_name $pin] 1
    }
}
set endpoints [dict keys $endpoints]
puts "hold-causes: [llength $endpoints] endpoints served"

# take the buffers out, then estimate again
# An empty list would take out every buffer in the design.
remove_buffers $hold_buffers
set left 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr left
    }
}
if {$left} {
    puts "hold-causes: FAIL: $left hold buffers stayed"
    exit 1
}
estimate_parasitics -placement

# Return the clock net of an instance's clock pin, or an empty string.
proc clock_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# time the endpoints at each corner
set pins [get_pins -quiet $endpoints]
set ports [get_ports -quiet $endpoints]
set targets [concat $pins $ports]
set results [dict create]
foreach scene {ss ff} {
    set paths [find_timing_paths -to $targets -path_delay min -scenes $scene \
        -group_path_count [expr {[llength $endpoints] * 2}] -endpoint_path_count 1]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        dict set results $end $scene [get_property $path slack]
        if {$scene eq "ff"} {
            dict set results $end start [get_full_name $start]
            dict set results $end start_is_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
        }
    }
}

# classify each endpoint and write it out
set table [open $out/hold_causes.tsv w]
puts $table [join {endpoint kind mode startpoint same_leaf ss_ps ff_ps} \t]
set summary [dict create]
set unresolved 0
foreach end $endpoints {
    if {![dict exists $results $end ff] || ![dict exists $results $end ss]} {
        incr unresolved
        continue
    }
    set start [dict get $results $end start]
    set parts [split $end /]
    set end_cell [join [lrange $parts 0 end-1] /]
    set end_pin [lindex $parts end]
    set end_inst [$block findInst $end_cell]
    if {$end_pin eq "SI"} {
        set kind scan_link
    } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
        set kind sram_input
    } elseif {[dict get $results $end start_is_port] || $end_inst eq "NULL"} {
        set kind port
    } else {
        set kind functional
    }
    set same_leaf port
    if {![dict get $results $end start_is_port] && $end_inst ne "NULL"} {
        set launch_net [clock_net [join [lrange [split $start /] 0 end-1] /]]
        set capture_net [clock_net $end_cell]
        set same_leaf [expr {$launch_net ne "" && $launch_net eq $capture_net ? "same" : "different"}]
    }
    set mode [expr {$kind eq "scan_link" ? "shift" : "func"}]
    set ss [dict get $results $end ss]
    set ff [dict get $results $end ff]
    puts $table [join [list $end $kind $mode $start $same_leaf [format %.2f $ss] [format %.2f $ff]] \t]
    foreach group [list $kind all "$kind $same_leaf"] {
        dict incr summary "$group count"
        foreach scene {ss ff} {
            set slack [set $scene]
            if {$slack < 0} {
                dict incr summary "$group $scene below_zero"
            }
            if {$slack < $margin} {
                dict incr summary "$group $scene below_margin"
            }
        }
    }
}
close $table
if {$unresolved} {
    puts "hold-causes: FAIL: $unresolved endpoints have no hold path"
    exit 1
}

# summarize
set report [open $out/hold_causes.txt w]
set lines {}
lappend lines [format "%-26s %-6s %7s %9s %9s %9s %9s" kind mode count "ss<0" "ss<10" "ff<0" "ff<10"]
foreach group {scan_link {scan_link same} {scan_link different} {scan_link port} sram_input {sram_input same} {sram_input different}
               functional {functional same} {functional different} port all} {
    if {![dict exists $summary "$group count"]} continue
    set row [list [string map {" " ", "} $group] [expr {[string match scan_link* $group] ? "shift" : "func"}] \
        [dict get $summary "$group count"]]
    if {$group eq "all"} {
        lset row 1 -
    }
    foreach scene {ss ff} {
        foreach limit {below_zero below_margin} {
            lappend row [expr {[dict exists $summary "$group $scene $limit"] ? [dict get $summary "$group $scene $limit"] : 0}]
        }
    }
    lappend lines [format "%-26s %-6s %7d %9d %9d %9d %9d" {*}$row]
}
# every scan link of the design, served or not, by leaf
set links {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend links [get_pins [$inst getName]/SI]
    }
}
set link_summary [dict create]
foreach scene {ss ff} {
    foreach path [find_timing_paths -to $links -path_delay min -scenes $scene \
                      -group_path_count [expr {[llength $links] * 2}] -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[llength [get_ports -quiet $start]]} {
            set leaf port
        } else {
            set launch_net [clock_net [join [lrange [split $start /] 0 end-1] /]]
            set leaf [expr {$launch_net ne "" && $launch_net eq [clock_net [join [lrange [split $end /] 0 end-1] /]] ?
                            "same" : "different"}]
        }
        set slack [get_property $path slack]
        dict incr link_summary "$leaf $scene count"
        if {$slack < 0} {
            dict incr link_summary "$leaf $scene below_zero"
        }
        if {$slack < $margin} {
            dict incr link_summary "$leaf $scene below_margin"
        }
        if {![dict exists $link_summary "$leaf $scene worst"] || $slack < [dict get $link_summary "$leaf $scene worst"]} {
            dict set link_summary "$leaf $scene worst" $slack
        }
    }
}
if {![dict exists $link_summary "same ff count"] || ![dict exists $link_summary "different ff count"]} {
    puts "hold-causes: FAIL: no timed scan links"
    exit 1
}
lappend lines ""
lappend lines "all [llength $links] scan links of the design, by the clock leaf of launch and capture"
lappend lines [format "%-26s %7s %9s %9s %9s %9s %9s %9s" leaf count "ss<0" "ss<10" "ss worst" "ff<0" "ff<10" "ff worst"]
foreach leaf {same different port} {
    if {![dict exists $link_summary "$leaf ff count"]} continue
    set row [list $leaf [dict get $link_summary "$leaf ff count"]]
    foreach scene {ss ff} {
        foreach limit {below_zero below_margin} {
            lappend row [expr {[dict exists $link_summary "$leaf $scene $limit"] ? [dict get $link_summary "$leaf $scene $limit"] : 0}]
        }
        lappend row [dict get $link_summary "$leaf $scene worst"]
    }
    lappend lines [format "%-26s %7d %9d %9d %9.2f %9d %9d %9.2f" {*}$row]
}

puts $report "Hold slack without the hold buffers, placement estimates, $database"
puts $report "[llength $hold_buffers] hold buffers served [llength $endpoints] endpoints"
puts $report ""
foreach line $lines {
    puts $report $line
    puts "hold-causes: $line"
}
close $report
puts "hold-causes: [expr {[clock seconds] - $started}] s"
