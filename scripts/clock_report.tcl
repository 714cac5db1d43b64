# Clock tree report

# Runs in the layout tool: MODE=func|shift names the constraints. The database is the
# final layout unless LAYOUT_DB names another, the constraints those of constraints/ unless
# CONSTRAINTS names another folder, and the reports go to REPORT_DIR if given.
source flow/kit.tcl
source_settings floorplan
source_settings pdn
source_settings cts

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/final/${::design}.odb"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set out [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::flow_build/clock_report"}]
file mkdir $out

# Print a line and end the check as failed.
proc fail {message} {
    puts "clock-report: $message"
    puts "clock-report: $::mode FAIL"
    exit 1
}

foreach file [list $database $constraints/$mode.sdc] {
    if {![file exists $file]} {
        fail "missing input $file"
    }
}

# the layout at every corner, on its own extracted wires
puts "clock-report: $mode mode, $database"
set corner_scenes {ss tt ff}
read_db $database
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
source flow/rc.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$mode.spef
read_spef $out/$mode.spef

# clock-path slew limits as the constraints set them
write_sdc $out/$mode.sdc
set limits [dict create]
set constant_ports {}
set timed_inputs {}
set timed_outputs {}
set sdc [open $out/$mode.sdc]
while {[gets $sdc line] >= 0} {
    if {[regexp {set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks \{(.*)\}\]} $line -> limit names]} {
        foreach name $names {
            dict set limits $name $limit
        }
    }
    if {[regexp {^set_case_analysis .*\[get_ports \{(.*)\}\]} $line -> names]} {
        lappend constant_ports {*}$names
    }
    if {[regexp {^set_input_delay .*\[get_ports \{(.*)\}\]} $line -> names]} {
        lappend timed_inputs {*}$names
    }
    if {[regexp {^set_output_delay .*\[get_ports \{(.*)\}\]} $line -> names]} {
        lappend timed_outputs {*}$names
    }
}
close $sdc
foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
        fail "$constraints/$mode.sdc sets no clock-path slew limit for [get_name $clock]"
    }
}

# Return the rising clock arrival at a pin in a scene, midway between early and late.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Return the largest slew at a pin in a scene.
proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    set worst 0.0
    foreach {- low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
        set worst [expr {max($worst, $high)}]
    }
    return $worst
}

proc is_macro {cell} {
    [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}
}

# every pin of each clock's tree, from its port through buffers and gates to the sinks
set block [ord::get_db_block]
set tree_pins [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    set seen [dict create]
    set queue [list [$block findNet [get_name [lindex [get_property $clock sources] 0]]]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend pins $pin
                continue
            }
            lappend pins $pin
            if {[is_register [$inst getMaster]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict set tree_pins $name [lsort -unique $pins]
    puts "clock-report: $name tree has [llength [dict get $tree_pins $name]] pins"
}

# slew at every pin of every tree, at every corner
set report [open $out/${mode}_slew.rpt w]
puts $report [format "%-6s %-10s %8s %8s  %s" scene clock slew_ps limit_ps pin]
set violations 0
foreach scene $corner_scenes {
    dict for {name pins} $tree_pins {
        set limit [dict get $limits $name]
        set worst 0.0
        foreach pin $pins {
            set slew [pin_slew [get_pins $pin] $scene]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                incr violations
                puts $report [format "%-6s %-10s %8.1f %8.1f  %s" $scene $name $slew $limit $pin]
            }
        }
        puts [format "clock-report: %s %s worst clock slew %.1f ps against %.1f ps" $scene $name $worst $limit]
    }
}
close $report

# Return the mean arrival in a scene at the registers that launch into the inputs of an SRAM
# clock pin's port (r* for rclk, w* for wclk, every input for clk), or "".
proc sram_launch {iterm scene} {
    set inst [$iterm getInst]
    set clock_pin [[$iterm getMTerm] getName]
    set prefix [expr {$clock_pin in {rclk wclk} ? [string index $clock_pin 0] : ""}]
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && ![$other isClocked] && [$other getNet] ne "NULL"
            && [string match "${prefix}*" [[$other getMTerm] getName]]} {
            lappend inputs [get_pins "[$inst getName]/[[$other getMTerm] getName]"]
        }
    }
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            set arrival [clock_arrival $start $scene]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# SRAM clock pins: the gate at each, the lead over its launching registers, and the slew
# at the gate output and at the pin
# In shift mode scan_en holds every gate open, and the timer passes no rising edge through
# a gate whose test enable is held at 1, so the pins are judged in func mode.
set sram_violations 0
set lead_violations 0
if {$mode eq "func"} {
    set limit [dict get $limits core_clk]
    set report [open $out/${mode}_sram.rpt w]
    puts $report [format "%-62s %-5s %8s %8s %8s %8s %8s  %s" SRAM pin lead_ss lead_ff slew_ss slew_tt slew_ff gate]
    set sram_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            incr sram_pins
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                fail "$pin is not driven by a clock gate"
            }
            set gate [$driver getInst]
            set gate_output "[$gate getName]/GCLK"
            set leads {}
            foreach scene {ss ff} {
                set launch [sram_launch $iterm $scene]
                set arrival [clock_arrival [get_pins $pin] $scene]
                if {$launch eq "" || $arrival eq ""} {
                    fail "no clock arrival at $pin or its launching registers at $scene"
                }
                lappend leads [expr {$launch - $arrival}]
            }
            if {abs([lindex $leads 0] - $sram_clock_lead) > $sram_clock_tolerance} {
                incr lead_violations
            }
            set slews {}
            foreach scene $corner_scenes {
                set slew [expr {max([pin_slew [get_pins $gate_output] $scene], [pin_slew [get_pins $pin] $scene])}]
                lappend slews $slew
                if {$slew > $limit} {
                    incr sram_violations
                }
            }
            puts $report [format "%-62s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f  %s (%s)" [$inst getName] \
                [[$iterm getMTerm] getName] {*}$leads {*}$slews [$gate getName] [[$gate getMaster] getName]]
            puts [format "clock-report: SRAM %s lead %.1f ps at SS, %.1f ps at FF; slew %.1f, %.1f, %.1f ps at SS, TT, FF" \
                $pin {*}$leads {*}$slews]
        }
    }
    close $report
    if {!$sram_pins} {
        fail "no SRAM clock pins in $database"
    }
    puts "clock-report: $sram_pins SRAM clock pins and their gates, slew limit [format %.1f $limit] ps ($out/${mode}_sram.rpt)"
} else {
    puts "clock-report: SRAM clock pins are judged in func mode"
}

# insertion and skew at the registers, and the spread of the registers on port paths
set port_registers {}
set inputs {}
foreach name [lsort -unique $timed_inputs] {
    if {$name ni $constant_ports} {
        lappend inputs $name
    }
}
set outputs [lsort -unique $timed_outputs]
foreach start [get_fanout -from [get_ports $inputs] -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $start]]
}
foreach end [get_fanin -to [get_ports $outputs] -startpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $end]]
}
set port_registers [lsort -unique $port_registers]
foreach scene $corner_scenes {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals [dict create]
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[is_macro $cell]} continue
            set arrival [clock_arrival $pin $scene]
            if {$arrival ne ""} {
                dict set arrivals [get_full_name $cell] $arrival
            }
        }
        set values [dict values $arrivals]
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set spread 0.0
        set count 0
        foreach register $port_registers {
            if {[dict exists $arrivals $register]} {
                set spread [expr {max($spread, abs([dict get $arrivals $register] - $mean))}]
                incr count
            }
        }
        puts [format "clock-report: %s %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps; %d port registers within %.1f ps of the mean" \
            $scene $name $low $high $mean [expr {$high - $low}] $count $spread]
    }
}

if {$sram_violations} {
    puts "clock-report: SRAM clock slew over the limit in $sram_violations pin and corner pairs ($out/${mode}_sram.rpt)"
}
if {$lead_violations} {
    puts [format "clock-report: SRAM clock lead outside %.0f +/- %.0f ps at SS in %d pins (%s)" \
        $sram_clock_lead $sram_clock_tolerance $lead_violations $out/${mode}_sram.rpt]
}
if {$violations} {
    fail "$violations clock pins over their slew limit ($out/${mode}_slew.rpt)"
}
if {$sram_violations} {
    fail "$sram_violations SRAM clock slews over the limit"
}
if {$lead_violations} {
    fail "$lead_violations SRAM clock leads outside the tolerance"
}
puts "clock-report: $mode PASS"
