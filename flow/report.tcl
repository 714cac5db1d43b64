# Timing and area report by unit

# return the unit of an instance, the first level of its name
proc unit_of {name} {
    set unit [lindex [split [core_name $name] .] 0]
    expr {[string match u_* $unit] ? $unit : "top"}
}

proc report_by_unit {title path_count} {
    puts "report: $title"
    report_worst_slack -max
    report_tns

    # group the worst paths by start and end unit
    set groups [dict create]
    set lines {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0]
        }
        lassign [dict get $groups $key] worst count
        dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
        if {[llength $lines] < 25} {
            lappend lines [format "  %9.1f ps  %s -> %s" $slack $start $end]
        }
    }
    puts "report: failing endpoints among the worst $path_count, by start and end unit"
    foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] worst count
        puts [format "  %-34s %5d endpoints, worst %9.1f ps" $key $count $worst]
    }
    puts "report: worst paths"
    puts [join $lines \n]
}
