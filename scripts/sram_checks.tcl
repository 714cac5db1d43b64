# SRAM input checks of the final layout
#
# Runs in the layout tool, one corner a session (CORNER = ss or ff), on the final layout
# or LAYOUT_DB, with the corner's parasitics from SPEF (default: the hand-off views'
# extraction of that corner). For each mode (func, shift) it finds the worst setup and
# the worst hold path into an SRAM input (address, data and enable pins; the clock pins
# are left out) and reads on that path:
#   - the slack,
#   - the library setup or hold time, as timed under the constraints,
#   - the same check time with the SRAM check derate set to 1, which is the view's own.
# It writes one line a mode and side to REPORT (a TSV) and fails on a missing input, on
# no path into an SRAM input, on an unparsed report, on a negative slack, or on a
# library check time that is not 1.10 times the view's, since the SRAM views are
# characterized at the typical corner only and the constraints derate their checks.
source flow/product.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {ss ff}} {
    puts "sram-checks: FAIL CORNER must be ss or ff, not '$corner'"
    exit 1
}
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/final/${::design}.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$::flow_build/views/${::design}_$corner.spef"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::flow_build/reports/sram_checks_$corner.tsv"}]
set check_derate 1.10
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "sram-checks: FAIL missing input $file"
        exit 1
    }
}

# the kit: the slow session as every layout step reads it, the fast one with the fast
# logic views alone, so that no figure takes the other corner's delays
if {$corner eq "ss"} {
    source flow/kit.tcl
    set corner_scenes {ss}
} else {
    set kit $::env(PLATFORM_DIR)
    set memories {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach memory $memories {
        read_lef $kit/lef/$memory.lef
    }
    set fast_libs {}
    foreach group {INVBUF_LVT_FF_nldm_220122.lib.gz SIMPLE_LVT_FF_nldm_211120.lib.gz AO_LVT_FF_nldm_211120.lib.gz
                   OA_LVT_FF_nldm_211120.lib.gz SEQ_LVT_FF_nldm_220123.lib
                   INVBUF_SLVT_FF_nldm_220122.lib.gz SIMPLE_SLVT_FF_nldm_211120.lib.gz AO_SLVT_FF_nldm_211120.lib.gz
                   OA_SLVT_FF_nldm_211120.lib.gz} {
        lappend fast_libs $kit/lib/NLDM/asap7sc7p5t_$group
    }
    foreach memory $memories {
        lappend fast_libs $kit/lib/NLDM/$memory.lib
    }
    foreach lib $fast_libs {
        read_liberty $lib
    }
    set_thread_count 4
}
source_settings floorplan
source_settings pdn
read_db $database
set ::clock_tree_built 1
if {$corner eq "ss"} {
    set corner_modes {func shift}
    source flow/corners.tcl
    set scenes $timing_scenes
} else {
    # the scenes stand before the constraints, as in flow/corners.tcl
    set scenes {}
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_ff -mode $mode -liberty $fast_libs
        lappend scenes ${mode}_ff
    }
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$mode.sdc
    }
}
source flow/rc.tcl
read_spef $spef
puts "sram-checks: corner $corner, scenes $scenes, parasitics $spef, layout $database"

# SRAM inputs other than the clock pins
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in {clk rclk wclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_pins [sta::find_pin "[$inst getName]/[$mterm getName]"]
    }
}
if {[llength $sram_pins] == 0} {
    puts "sram-checks: FAIL no SRAM input pin found in $database"
    exit 1
}
puts "sram-checks: [llength $sram_pins] SRAM input pins"

# Return the library check time (ps) on the report of one path, or fail.
proc check_time {text side} {
    set label [expr {$side eq "max" ? "library setup time" : "library hold time"}]
    foreach line [split $text \n] {
        if {[string match "*$label*" $line]} {
            set value [lindex $line 0]
            if {[string is double -strict $value]} {
                return [expr {abs($value)}]
            }
        }
    }
    puts "sram-checks: FAIL no '$label' line in the path report"
    exit 1
}

set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set failures 0
set rows {}
foreach scene $scenes {
    foreach side {max min} {
        set paths [find_timing_paths -to $sram_pins -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "sram-checks: FAIL no $side path into an SRAM input in $scene"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        with_output_to_variable text [list report_checks -to $endpoint -path_delay $side -scenes $scene -format full -digits 2]
        lappend rows [list $scene $side $endpoint $slack [check_time $text $side]]
    }
}

# the view's own check times on the same paths: the SRAM check derate set to 1 in each mode
foreach mode {func shift} {
    set_mode $mode
    set_timing_derate -early -cell_check 1.0 $sram_cells
    set_timing_derate -late -cell_check 1.0 $sram_cells
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join {scene check endpoint slack_ps check_ps view_check_ps} \t]
foreach row $rows {
    lassign $row scene side endpoint slack timed
    with_output_to_variable text [list report_checks -to $endpoint -path_delay $side -scenes $scene -format full -digits 2]
    set view [check_time $text $side]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $out [join [list $scene $check $endpoint [format %.2f $slack] [format %.2f $timed] [format %.2f $view]] \t]
    puts [format "sram-checks: %s worst %s slack at an SRAM input %+.2f ps (%s), library %s time %.2f ps, view's %.2f ps" \
        $scene $check $slack $endpoint $check $timed $view]
    if {$slack < 0} {
        puts "sram-checks: FAIL negative $check slack at $endpoint in $scene"
        incr failures
    }
    if {abs($timed - $check_derate * $view) > 0.01} {
        puts [format "sram-checks: FAIL library %s time %.2f ps at %s in %s, not %.2f times the view's %.2f ps" \
            $check $timed $endpoint $scene $check_derate $view]
        incr failures
    }
}
close $out
if {$failures} {
    puts "sram-checks: FAIL $failures ($report_file)"
    exit 1
}
puts "sram-checks: passed at $corner ($report_file)"
