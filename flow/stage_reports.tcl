# Stage reports

# Print the worst setup and hold slack of each scene, the total negative slack over all
# and the limit violations, each on a line that starts with the stage's name.
proc timing_summary {stage label} {
    foreach scene $::timing_scenes {
        foreach {side kind} {max setup min hold} {
            with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end -group_path_count 1]
            set worst ""
            foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts "$stage: $label $scene $kind worst $worst ps"
        }
    }
    with_output_to_variable setup [list report_tns -max -digits 2]
    with_output_to_variable hold [list report_tns -min -digits 2]
    puts "$stage: $label total negative slack: setup [lindex $setup end] ps, hold [lindex $hold end] ps"
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    puts "$stage: $label [llength [regexp -all -inline {VIOLATED} $text]] limit violations"
}

# Return the number of markers in a report of the router's.
proc report_markers {file} {
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Return the routed signal nets that a router report names at its markers.
proc marker_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $report
    return $nets
}

# Check the routed layout with the router's own rules and return the number of markers.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    report_markers $file
}

# Route again, from their guides, the signal nets at any marker that the detailed router left
# in FILE, for up to ROUNDS rounds, such as a net into an SRAM pin column that ends too close
# to the macro's edge.
proc reroute_marked_nets {stage file rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set marked [marker_nets $file]
        if {![llength $marked]} break
        global_route -start_incremental
        foreach net $marked {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -output_drc $file -verbose 1
        puts "$stage: round $round: [llength $marked] nets at the router's markers routed again"
    }
}

# Check the routed layout with the router's own rules, and stop the stage on any marker:
# a known marker would hide a new one among it.
proc require_clean_routing {stage file} {
    set markers [router_violations $file]
    puts "$stage: $markers router violations"
    if {$markers > 0} {
        # keep the unclean layout beside the report, for its study; no later stage reads it
        write_def [file rootname $file]_unclean.def
        error "$stage: the router's check reports $markers markers ($file)"
    }
}

# Return the clock gates that drive the SRAM clock pins.
proc sram_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gates [[$driver getInst] getName]
            }
        }
    }
    lsort $gates
}

# Write the clock-gating setup check at the enable of every SRAM clock gate in the slow
# scene, and the paths from the egress run register to the long FFT's gates, and print
# each gate's slack on a line that starts with the stage's name.
proc sram_gate_report {stage file {scene ss}} {
    set gates [sram_clock_gates]
    if {[llength $gates] != 12} {
        error "$stage: [llength $gates] SRAM clock gates, not 12"
    }
    set run [get_cells -quiet "${::core_path}u_egress.run\$*"]
    if {[llength $run] != 1} {
        error "$stage: no single egress run register ([llength $run] cells match u_egress.run\$*)"
    }
    set report [open $file w]
    puts $report [format "%-70s %10s  %s" gate slack_ps startpoint]
    set worst ""
    foreach gate $gates {
        set enable [get_pins $gate/ENA]
        with_output_to_variable text [list report_checks -to $enable -scenes $scene -path_delay max -format summary -digits 1]
        if {![regexp -line {^-+\n(\S+) .*\s(-?[0-9.]+)$} [string trim $text] -> start slack]} {
            error "$stage: no clock-gating setup check at $gate/ENA: $text"
        }
        puts $report [format "%-70s %10.1f  %s" $gate $slack $start]
        puts [format "%s: clock gate %s enable slack %.1f ps in %s" $stage $gate $slack $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $report "\nEgress run to the long FFT's SRAM clock gates, scene $scene\n"
    foreach gate $gates {
        if {![string match ${::core_path}u_fft.* $gate]} continue
        with_output_to_variable text [list report_checks -from $run -to [get_pins $gate/ENA] -scenes $scene \
            -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1]
        if {![regexp {\s(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
            error "$stage: no path from [get_full_name $run] to $gate/ENA"
        }
        puts $report $text
        puts [format "%s: egress run to %s/ENA slack %.1f ps in %s" $stage $gate $slack $scene]
    }
    close $report
    puts [format "%s: SRAM clock gate enables worst slack %.1f ps in %s (%s)" $stage $worst $scene $file]
}
