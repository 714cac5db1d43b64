# Failing endpoints of a placed database, for scripts/endpoint_classes.py
#
# Runs in the layout tool on LAYOUT_DB ($::flow_build/8_detail_place.odb unless set) with the
# functional constraints at the slow corner, clocks ideal and wires estimated from the
# placement, and writes every endpoint with negative setup slack, with its worst path's
# start, clocks, cells and locations, to ENDPOINTS ($::flow_build/reports/endpoints_placed.tsv).
source flow/kit.tcl
set_thread_count 4
source_settings floorplan
source_settings pdn

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/8_detail_place.odb"}]
set out_file [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : "$::flow_build/reports/endpoints_placed.tsv"}]
if {![file exists $database]} {
    puts "endpoint-classes: missing input $database"
    exit 1
}
read_db $database
set corner_scenes {ss}
set corner_modes {func}
source flow/corners.tcl
source flow/rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $out_file]

proc pin_instance {name} {
    if {[llength [get_ports -quiet $name]]} {
        return ""
    }
    join [lrange [split $name /] 0 end-1] /
}

proc located {inst} {
    global block dbu
    if {$inst eq ""} {
        return {port port port}
    }
    set db_inst [$block findInst $inst]
    if {$db_inst eq "NULL"} {
        error "endpoint-classes: no instance $inst"
    }
    set box [$db_inst getBBox]
    list [[$db_inst getMaster] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $out_file.tmp w]
puts $out "# $database, func mode at SS, ideal clocks, placement parasitics"
puts $out [join {startpoint endpoint slack_ps start_clock end_clock start_master start_x start_y end_master end_x end_y} \t]
set count 0
foreach path [find_timing_paths -path_delay max -scenes func_ss -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set row [list $start $end [format %.2f [get_property $path slack]]]
    foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
        lappend row [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    lappend row {*}[located [pin_instance $start]] {*}[located [pin_instance $end]]
    puts $out [join $row \t]
    incr count
}
close $out
file rename -force $out_file.tmp $out_file

# worst slack of each port class, failing or not
set classes {s_axis_ m_axis_ err_ s_axil_}
set ports_file [file rootname $out_file]_ports.tsv
set out [open $ports_file w]
puts $out [join {class direction ports worst_slack_ps} \t]
foreach prefix $classes {
    foreach direction {in out} {
        set ports [get_ports -quiet ${prefix}*]
        set ports [lmap port [get_ports -quiet ${prefix}*] {
            expr {[get_property $port direction] eq "${direction}put" ? $port : [continue]}
        }]
        if {![llength $ports]} continue
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set paths [find_timing_paths -path_delay max -scenes func_ss $side $ports -group_path_count 1]
        if {![llength $paths]} {
            puts "endpoint-classes: FAIL: no timed path $side the $prefix ports"
            exit 1
        }
        puts $out [join [list $prefix $direction [llength $ports] [format %.2f [get_property [lindex $paths 0] slack]]] \t]
    }
}
close $out
puts "endpoint-classes: port classes written to $ports_file"
report_worst_slack -max
puts "endpoint-classes: $count failing endpoints written to $out_file"
