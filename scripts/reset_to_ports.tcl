# Reset-to-port delays of a release

# Runs in the layout tool, one corner a session (CORNER = ss or ff), on LAYOUT_DB with the
# mode's constraints (SDC) and sign-off's parasitics (SPEF) of that corner. Prints the
# longest and shortest delay from each reset port to each handshake output in func mode,
# or that there is no such path.
set corner $::env(CORNER)
set database $::env(LAYOUT_DB)
set sdc $::env(SDC)
set spef $::env(SPEF)
foreach file [list $database $sdc $spef] {
    if {![file exists $file]} {
        puts "reset-to-ports: missing input $file"
        puts "reset-to-ports: FAIL"
        exit 1
    }
}

# read the corner's views alone
set corner_scenes [list $corner]
set corner_modes {}
source flow/kit.tcl
source flow/corners.tcl
if {$corner eq "ff"} {
    set libs [dict get $scene_libs ff]
} else {
    set libs [dict get $scene_libs ss]
}
read_db $database
define_scene $corner -liberty $libs
set ::clock_tree_built 1
read_sdc $sdc

# follow the flops' asynchronous clear and preset arcs, which the timer leaves out by default,
# and time the shortest paths too, which the constraints declare false for hold
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports {core_rst_n axil_rst_n}]
read_spef $spef
puts "reset-to-ports: $database, $sdc, $spef, corner $corner"

# the delay of each reset-to-output path at both extremes
set outputs {s_axis_tready m_axis_tvalid err_ready s_axil_bvalid s_axil_rvalid s_axil_awready s_axil_wready s_axil_arready}
set found 0
foreach reset {core_rst_n axil_rst_n} {
    foreach output $outputs {
        set delays {}
        foreach side {max min} {
            with_output_to_variable text [list report_checks -scenes $corner -path_delay $side -unconstrained \
                -from [get_ports $reset] -to [get_ports $output] -format full -digits 1]
            if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
                if {[string match "*No paths found*" $text]} {
                    set arrival "none"
                } else {
                    puts "reset-to-ports: unparsed report for $reset to $output ($side)"
                    puts "reset-to-ports: FAIL"
                    exit 1
                }
            }
            lappend delays $arrival
        }
        if {[lindex $delays 0] ne "none"} {
            incr found
        }
        puts [format "reset-to-ports: %-4s %-10s to %-15s max %8s ps  min %8s ps" $corner $reset $output {*}$delays]
    }
}
puts "reset-to-ports: $found reset-to-output paths at $corner"
