# Worst paths of the final layout

# Runs in the layout tool on the final layout, or on LAYOUT_DB, with sign-off's
# parasitics from SIGNOFF_PARASITICS where their net count matches the layout, else
# with its own extraction. Writes every path found, located and counted, to PATHS for
# scripts/worst_paths.py to classify.
source flow/kit.tcl
set_thread_count 4
source_settings floorplan
source_settings pdn
source_settings eco

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/final/${::design}.odb"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "build/signoff/${::signoff_name}/parasitics"}]
set paths_file [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : "$::flow_build/reports/worst_paths.tsv"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 3000}]
if {![file exists $database]} {
    puts "worst-paths: missing input $database"
    exit 1
}
set started [clock seconds]
read_db $database
set ::clock_tree_built 1
set corner_modes {func shift}
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]
file mkdir [file dirname $paths_file]

# count the nets of a parasitics file
proc spef_nets {file} {
    set count 0
    set spef [open $file]
    while {[gets $spef line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            incr count
        }
    }
    close $spef
    return $count
}

# parasitics: sign-off's where they match the layout, else our own extraction
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set signoff_files {}
foreach {corner name} $signoff_corners {
    set file $signoff_dir/$name.spef
    if {![file exists $file]} {
        puts "worst-paths: no $file"
        continue
    }
    set nets [spef_nets $file]
    puts "worst-paths: $file holds $nets nets, the layout $routed_nets routed nets"
    if {$nets == $routed_nets} {
        dict set signoff_files $corner $file
    }
}
if {[dict size $signoff_files] == [llength $corner_scenes]} {
    foreach scene $timing_scenes {
        read_spef -corner $scene [dict get $signoff_files [lindex [split $scene _] end]]
    }
    set parasitics "sign-off parasitics from $signoff_dir"
} else {
    if {$routed_nets == 0} {
        puts "worst-paths: FAIL: no matching parasitics and no routed wires to extract"
        exit 1
    }
    set extracted [file rootname $paths_file]_extracted.spef
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    set parasitics "the layout's own extraction (sign-off's parasitics do not match its nets)"
}
puts "worst-paths: timing on $parasitics"

# Return the instance of a pin name, or an empty string for a port.
proc pin_instance {name} {
    if {[llength [get_ports -quiet $name]]} {
        return ""
    }
    join [lrange [split $name /] 0 end-1] /
}

# Return the centre of an instance in microns.
proc centre {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "worst-paths: no instance $name"
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the logic cells and the buffers and inverters on a path's data path.
proc path_depth {path start_inst} {
    set logic 0
    set buffers 0
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set inst [pin_instance $name]
        if {$inst eq "" || $inst eq $start_inst || $inst in $seen} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend seen $inst
        set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            incr buffers
        } elseif {![regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master]} {
            incr logic
        }
    }
    list $logic $buffers
}

# write the paths of a section
set out [open $paths_file.tmp w]
puts $out "# $database, $parasitics"
puts $out [join {section mode scene startpoint endpoint slack_ps logic buffers start_clock end_clock
                 start_master end_master start_x start_y end_x end_y} \t]
# The context registers' paths are searched on their own, since they need not be among
# the worst of the design.
set contexts [get_cells -quiet [lmap pattern {u_regs.active* u_regs.g_context*shadow_q* u_regs.read_context*} {string cat $::core_path $pattern}]]
if {![llength $contexts]} {
    close $out
    puts "worst-paths: FAIL: no context registers in $database"
    exit 1
}
foreach {section side scenes from} [list setup_func max func_ss {} setup_shift max shift_ss {} \
                                         hold min {func_ff shift_ff} {} context max func_ss $contexts] {
    set found 0
    foreach scene $scenes {
        set options [list -path_delay $side -scenes $scene -group_path_count $path_count -endpoint_path_count 1]
        if {[llength $from]} {
            lappend options -from $from
        }
        set paths [find_timing_paths {*}$options]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set start_inst [pin_instance $start]
            set end_inst [pin_instance $end]
            set row [list $section [lindex [split $scene _] 0] $scene $start $end [format %.2f [get_property $path slack]]]
            lappend row {*}[path_depth $path $start_inst]
            foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
                lappend row [expr {$clock eq "" ? "none" : [get_name $clock]}]
            }
            foreach inst [list $start_inst $end_inst] {
                lappend row [expr {$inst eq "" ? "port" : [[[$block findInst $inst] getMaster] getName]}]
            }
            foreach inst [list $start_inst $end_inst] {
                if {$inst eq ""} {
                    lappend row port port
                } else {
                    lappend row {*}[centre $inst]
                }
            }
            puts $out [join $row \t]
            incr found
        }
    }
    puts "worst-paths: $section: $found paths"
    if {$found == 0} {
        close $out
        puts "worst-paths: FAIL: no $section paths"
        exit 1
    }
}
close $out
file rename -force $paths_file.tmp $paths_file
puts "worst-paths: [expr {[clock seconds] - $started}] s"
