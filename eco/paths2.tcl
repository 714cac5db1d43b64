# Paths of ECO 2 on extracted parasitics

source eco/eco2_settings.tcl
set corner $::env(CORNER)
set database $::env(LAYOUT_DB)
set constraints $::env(CONSTRAINTS)
set spef $::env(SPEF)
set report_file $::env(REPORT)
foreach file [list $database $constraints/func.sdc $constraints/shift.sdc $spef] {
    if {![file exists $file]} {
        puts "eco2-paths: missing input $file"
        puts "eco2-paths: FAIL"
        exit 1
    }
}

# the corner's views, one scene a mode
set corner_scenes [list $corner]
set corner_modes {}
source flow/kit.tcl
source flow/corners.tcl
read_db $database
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libs $corner]
}
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}
read_spef $spef
puts "eco2-paths: $database, $constraints, $spef, corner $corner"

proc stop {message} {
    puts "eco2-paths: $message"
    puts "eco2-paths: FAIL"
    exit 1
}

# pins by name, each of which must exist
proc pins {names} {
    set found {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            stop "no pin $name"
        }
        lappend found $pin
    }
    return $found
}

# the new flops, as the stage names them
set flops {}
foreach {name master connections reason} $eco2_cells {
    if {[string match SDF* $master]} {
        lappend flops $name
    }
}
set gates {}
for {set index 0} {$index < $eco2_table_gates} {incr index} {
    lappend gates [eco2_table_gate $index]/ENA
}

# the scan inputs that the new flops drive, found in the layout
set block [ord::get_db_block]
set scan_loads {}
foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
        stop "no flop $flop in $database"
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend scan_loads "[[$iterm getInst] getName]/SI"
        }
    }
}

# the chain that holds the new flops, found in the layout
source flow/settings/scan.tcl
source flow/scan_reorder.tcl
set chain_index ""
foreach chain [scan_chains_in_db $scan_in_port $scan_out_port $scan_chains] {
    if {[lsearch -exact [lmap inst [dict get $chain flops] {$inst getName}] [lindex $flops 0]] >= 0} {
        set chain_index [dict get $chain index]
    }
}
if {$chain_index eq ""} {
    stop "no scan chain holds [lindex $flops 0]"
}

# The checks: a name, the modes with the sides each is timed on, and report_checks'
# arguments. In shift mode the reset port drives rst_n_sync past the synchronizer under
# a maximum delay alone, so the reset terms have no hold check there. A check with the
# sides 'none' must find no path at all.
set checks {}
foreach flop $flops {
    set short [string map {\\ ""} [lindex [split $flop $] 0]]
    lappend checks "window_write and the new flops into $short/D" {func {max min} shift {max min}} \
        [list -to [pins $flop/D]]
    lappend checks "$short to window_pending" {func {max min} shift {max min}} \
        [list -from [pins $flop/CLK] -to [pins $eco2_pending_pin]]
    lappend checks "$short to the table gates" {func {max min} shift {max min}} \
        [list -from [pins $flop/CLK] -to [pins $gates]]
    lappend checks "scan into $short" {func {max min} shift {max min}} [list -to [pins $flop/SI]]
}
foreach pin $scan_loads {
    lappend checks "scan out of the new flops into [string map {\\ ""} $pin]" {func {max min} shift {max min}} \
        [list -to [pins $pin]]
}
lappend checks "$scan_in_port\[$chain_index\] into the chain of the new flops" {func {max min} shift {max min}} \
    [list -from [get_ports "$scan_in_port\\\[$chain_index\\\]"]]
lappend checks "the chain of the new flops to $scan_out_port\[$chain_index\]" {func {max min} shift {max min}} \
    [list -to [get_ports "$scan_out_port\\\[$chain_index\\\]"]]
for {set index 0} {$index < $eco2_table_gates} {incr index} {
    lappend checks "apply_window to table gate $index" {func {max min} shift {max min}} \
        [list -through [pins $eco2_apply_pin] -to [pins [lindex $gates $index]]]
}
lappend checks "the kept write into window_pending" {func {max min} shift {max min}} \
    [list -through [pins u_regs.eco2_keep/Y] -to [pins $eco2_pending_pin]]
lappend checks "a block boundary through the wait term" {func {max min} shift {max min}} \
    [list -through [pins $eco2_boundary_pin] -through [pins u_regs.eco2_wait/Y]]
lappend checks "rst_n_sync through the wait term" {func {max min} shift max} \
    [list -through [pins u_regs.eco2_wait/B] -through [pins u_regs.eco2_wait/Y]]
lappend checks "the complement of rst_n_sync through the keep term" {func {max min} shift max} \
    [list -through [pins u_regs.eco2_keep/A1] -through [pins u_regs.eco2_keep/Y]]
lappend checks "the reset in the synchronizers' stead" {func {} shift max} \
    [list -from [get_ports core_rst_n] -through [pins u_regs.eco2_keep/Y]]
lappend checks "no asynchronous input at the table gates" {func none} \
    [list -from [get_ports $eco2_asynchronous_ports] -to [pins $gates] -unconstrained]

# Return the worst slack of the paths that report_checks finds, or "" for none.
proc worst_slack {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format end]
    set worst ""
    foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" && ![string match "*No paths found*" $text]} {
        stop "unread report for report_checks $arguments: [string range $text 0 200]"
    }
    return $worst
}

set report [open $report_file w]
set failures 0
set count 0
set worst [dict create]
foreach {name modes arguments} $checks {
    foreach {mode sides} $modes {
        set scene ${mode}_$corner
        if {$sides eq "none"} {
            foreach side {max min} {
                set slack [worst_slack [list -scenes $scene -path_delay $side {*}$arguments]]
                incr count
                if {$slack ne ""} {
                    puts "eco2-paths: FAIL $scene $name: a path with slack $slack ps"
                    incr failures
                }
                puts $report [format "%-9s %-5s %-64s %s" $scene $side $name [expr {$slack eq "" ? "no path" : "$slack ps"}]]
            }
            continue
        }
        foreach side $sides {
            set slack [worst_slack [list -scenes $scene -path_delay $side {*}$arguments]]
            incr count
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $report [format "%-9s %-5s %-64s %s" $scene $check $name [expr {$slack eq "" ? "missing" : "$slack ps"}]]
            if {$slack eq ""} {
                puts "eco2-paths: FAIL $scene $check $name: no path"
                incr failures
                continue
            }
            if {$slack < 0} {
                puts "eco2-paths: FAIL $scene $check $name: slack $slack ps"
                incr failures
            }
            set group "$scene $check"
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack $name]
            }
        }
    }
}
close $report
dict for {group entry} $worst {
    lassign $entry slack name
    puts [format "eco2-paths: %-15s worst %8.2f ps  %s" $group $slack $name]
}
if {$failures} {
    puts "eco2-paths: FAIL $failures of $count checks ($report_file)"
    exit 1
}
puts "eco2-paths: PASS $count checks at $corner ($report_file)"
