# Port-to-port paths through no register

# Runs in the layout tool from the project root. NETLIST and SDC name a netlist and its
# functional constraints, VIEWS a folder of hand-off views. Either may be left empty.
source flow/kit.tcl

# The walk times nothing, so it needs few threads.
set_thread_count 2

set top ${::design}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
set liberty_arcs [file join [file dirname [file normalize [info script]]] liberty_arcs.py]

# Print a line and end the check as failed, for an input that can't be checked.
proc stop {message} {
    puts "port-paths: $message"
    puts "port-paths: FAIL, the check could not run"
    exit 1
}

if {$netlist eq "" && $views eq ""} {
    stop "neither NETLIST nor VIEWS is given"
}

# record every query in the constraints that finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}

# Read a netlist and its constraints, and make sure that they hold functional mode.
proc load_design {netlist sdc} {
    foreach file [list $netlist $sdc] {
        if {![file readable $file]} {
            stop "cannot read $file"
        }
    }
    if {[catch {read_verilog $netlist; link_design $::top} error]} {
        stop "$netlist: $error"
    }
    foreach cell [get_cells *] {
        if {[sta::Instance_liberty_cell $cell] eq "NULL"} {
            stop "$netlist: [get_full_name $cell] has no Liberty cell"
        }
    }
    set ::unmatched {}
    if {[catch {read_sdc $sdc} error]} {
        stop "$sdc: $error"
    }
    foreach query $::unmatched {
        stop "$sdc: $query matches nothing"
    }
    if {![llength [all_outputs]]} {
        stop "$netlist has no output ports"
    }
    foreach port {test_mode scan_en} {
        set edges [get_timing_edges -from [get_ports $port]]
        if {![llength $edges] || [sta::pin_sim_logic_value [get_property [lindex $edges 0] from_pin]] ne "0"} {
            stop "$sdc does not hold $port at 0"
        }
    }
}

# Return the role of a timing edge, such as wire, combinational or Reg Clk to Q.
proc edge_role {edge} {
    sta::TimingArc_role [lindex [sta::Edge_timing_arcs $edge] 0]
}

# Return {input output cells clears} for each input port that reaches an output port
# through wires, gates and asynchronous set or clear arcs alone, walking back from
# each output. Edges that a constant cuts, from case analysis or a tie cell, are not
# followed. Exceptions and port delays play no part.
proc port_paths {} {
    set found {}
    foreach output [all_outputs] {
        set output_name [get_full_name $output]
        set next [dict create]
        set queue [list $output]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set pin [lindex $queue $index]
            set pin_name [get_full_name $pin]
            foreach edge [get_timing_edges -to $pin] {
                set role [edge_role $edge]
                switch -- $role {
                    "wire" - "combinational" - "tristate enable" - "tristate disable" - "Reg Set/Clr" - "Latch D to Q" {}
                    "Reg Clk to Q" - "Latch En to Q" {
                        continue
                    }
                    default {
                        # timing checks end at input pins, and anything else is unknown
                        if {[get_property [get_property $edge to_pin] direction] eq "input"} continue
                        stop "unknown arc [sta::Edge_to_string $edge]"
                    }
                }
                if {[sta::Edge_is_disabled_constant $edge]} continue
                set from [get_property $edge from_pin]
                set from_name [get_full_name $from]
                if {[dict exists $next $from_name] || $from_name eq $output_name} continue
                dict set next $from_name [list $pin_name $role]
                if {[sta::Pin_is_top_level_port $from]} {
                    lappend found [trace_path $from_name $output_name $next]
                } else {
                    lappend queue $from
                }
            }
        }
    }
    lsort -dictionary -index 1 [lsort -dictionary -index 0 $found]
}

# Follow a path found by port_paths from its input to its output.
proc trace_path {input output next} {
    set cells 0
    set clears {}
    set pin $input
    while {$pin ne $output} {
        lassign [dict get $next $pin] following role
        if {$role ne "wire"} {
            incr cells
        }
        if {$role eq "Reg Set/Clr"} {
            lappend clears [string range $pin 0 [string last / $pin]-1]
        }
        set pin $following
    }
    list $input $output $cells $clears
}

# Return one line of text for a path.
proc describe {path} {
    lassign $path input output cells clears
    set text "$input -> $output through $cells cells"
    if {[llength $clears]} {
        append text ", over the set or clear arc of [join $clears { and }]"
    }
    return $text
}

set failures {}
set checked {}

# paths in the netlist
if {$netlist ne ""} {
    puts "port-paths: netlist $netlist with $sdc"
    load_design $netlist $sdc
    set paths [port_paths]
    foreach path $paths {
        puts "port-paths: netlist: [describe $path]"
    }
    puts "port-paths: netlist: [llength $paths] paths from an input to an output through no register"
    lappend checked $netlist
    if {[llength $paths]} {
        lappend failures "[llength $paths] paths in $netlist"
    }
}

# arcs of the views' Liberty models that no clock edge launches
if {$views ne ""} {
    set libraries [list $views/${top}_ss.lib $views/${top}_ff.lib]
    puts "port-paths: views $views"
    set status [catch {exec $python $liberty_arcs {*}$libraries 2>@1} report options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    regsub {\n?child process exited abnormally$} $report "" report
    if {$code ni {0 1}} {
        foreach line [split $report "\n"] {
            if {![string match "port-paths: *" $line]} {
                puts "port-paths: $line"
            } elseif {![string match "port-paths: FAIL*" $line]} {
                puts $line
            }
        }
        stop "the views' Liberty could not be read"
    }
    set arcs [dict create]
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {^port-paths: (PASS|FAIL)} $line]} continue
        puts $line
        if {[regexp {^port-paths: (\S+): arc (\S+) -> (\S+) } $line -> library input output]} {
            dict lappend arcs "$input $output" $library
            incr count
        } elseif {![regexp {^port-paths: \S+: cell } $line]} {
            stop "unparsed line from liberty_arcs.py: $line"
        }
    }
    if {$count} {
        lappend failures "$count Liberty arcs not from a clock edge"
    }

    # the views' netlist against its own Liberty
    load_design $views/$top.v $views/${top}_func.sdc
    set paths [port_paths]
    set names [lmap library $libraries {file tail $library}]
    set missing 0
    foreach path $paths {
        set key [join [lrange $path 0 1]]
        if {[dict exists $arcs $key]} {
            set note "an arc in [join [lsort -unique [dict get $arcs $key]] { and }]"
        } else {
            set note "no arc in [join $names { or }]"
            incr missing
        }
        puts "port-paths: views netlist: [describe $path] ($note)"
    }
    set text "[llength $paths] paths from an input to an output through no register"
    if {[llength $paths]} {
        append text ", $missing of them without a Liberty arc"
    }
    puts "port-paths: views netlist: $text"
    lappend checked $views
    if {[llength $paths]} {
        lappend failures "[llength $paths] paths in $views/$top.v ($missing without a Liberty arc)"
    }
}

if {[llength $failures]} {
    puts "port-paths: FAIL [join $failures {, }]"
    exit 1
}
puts "port-paths: PASS no input reaches an output through no register in [join $checked { or }]"
