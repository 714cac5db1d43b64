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

# Check the routed layout with the router's own rules and return the number of markers.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    report_markers $file
}

# Check the routed layout with the router's own rules, and stop the stage on any marker:
# a known marker would hide a new one among it.
proc require_clean_routing {stage file} {
    set markers [router_violations $file]
    puts "$stage: $markers router violations"
    if {$markers > 0} {
        error "$stage: the router's check reports $markers markers ($file)"
    }
}
