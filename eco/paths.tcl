# Paths of ECO 1 on sign-off's parasitics

# Runs in the layout tool, one corner a session (CORNER = ss or ff), on release 1.1's
# layout with its func constraints and sign-off's parasitics of that corner (SPEF). Prints
# the setup and hold slack of each path from delay_second to a port, and the recovery and
# removal slack of the ready flops' clear pins.
source eco/settings.tcl
set corner $::env(CORNER)
set database $::env(LAYOUT_DB)
set sdc $::env(SDC)
set spef $::env(SPEF)
foreach file [list $database $sdc $spef] {
    if {![file exists $file]} {
        puts "eco1-paths: missing input $file"
        puts "eco1-paths: FAIL"
        exit 1
    }
}

# read the corner's views alone
set corner_scenes [list $corner]
set corner_modes {}
source flow/kit.tcl
source flow/corners.tcl
read_db $database
define_scene $corner -liberty [dict get $scene_libs $corner]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "eco1-paths: $database, $sdc, $spef, corner $corner"

# The three readies reach their ports from delay_second through the flops' clear arcs,
# which the timer leaves out unless asked.
set sta_preset_clear_arcs_enabled 1

# Return the slack of the worst path that a report_checks command finds, or fail.
proc path_slack {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format end]
    if {![regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        puts "eco1-paths: no path for report_checks $arguments"
        puts "eco1-paths: FAIL"
        exit 1
    }
    return $slack
}

set worst ""
foreach side {max min} {
    foreach {register port} $eco1_port_paths {
        set slack [path_slack [list -scenes $corner -path_delay $side -from [get_pins $register] -to [get_ports $port]]]
        puts [format "eco1-paths: %s %-8s %-38s to %-15s %8.1f ps" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [lindex [split $register /] 0] $port $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    foreach pin $eco1_clear_pins {
        set slack [path_slack [list -scenes $corner -path_delay $side -to [get_pins $pin]]]
        puts [format "eco1-paths: %s %-8s %-56s %8.1f ps" $corner \
            [expr {$side eq "max" ? "recovery" : "removal"}] $pin $slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
}
if {$worst < 0} {
    puts "eco1-paths: FAIL worst slack $worst ps"
    exit 1
}
puts "eco1-paths: PASS worst slack $worst ps at $corner"
