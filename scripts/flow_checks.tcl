# Flow checks for CI
#
# Reads the stitched database with each SDC in turn (SDC_FILE), and fails on a
# constraint that names nothing, an unconstrained endpoint, an input with neither an
# input delay nor a max delay, an illegal macro or an unconnected supply.

source flow/kit.tcl
source_settings floorplan
source_settings outline

read_db $::flow_build/7_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "flow-checks: FAIL $text"
}

# record every query in the constraints that finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}

# record the ports that a set_max_delay bounds, such as the asynchronous resets
set ::bounded {}
rename set_max_delay ::original_set_max_delay
proc set_max_delay {args} {
    set index [lsearch -exact $args -from]
    if {$index >= 0} {
        foreach object [lindex $args [expr {$index + 1}]] { lappend ::bounded [get_full_name $object] }
    }
    ::original_set_max_delay {*}$args
}
set sdc $::env(SDC_FILE)
read_sdc $sdc
foreach query $::unmatched {
    fail "$sdc: $query matches nothing"
}

# check that every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
    fail "$sdc: unconstrained endpoints"
}

# check that every input has an input delay, or a bound of its own
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning:*" $port]} continue
    if {$port ni $::bounded} { fail "$sdc: input $port has no input delay" }
}

# check the macros: fixed, R0 or MY, inside the core L, on the grid, pins on M4 tracks, apart
set inner_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set inner_y [expr {round(($notch_y - $core_margin) * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set right [expr {round(($die_width - $core_margin) * $dbu)}]
set top [expr {round(($die_height - $core_margin) * $dbu)}]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { fail "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { fail "$name has orientation [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "$name is off the manufacturing grid" }
    if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > $right || [$box yMax] > $top ||
        ([$box xMax] > $inner_x && [$box yMax] > $inner_y)} {
        fail "$name lies outside the core"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
            fail "$name/[$mterm getName] is off the M4 tracks"
            break
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "flow-checks: [llength $macros] macros checked"

# check every supply pin and each grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 5} { fail "[expr {$open - 5}] more supply pins are not connected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "flow-checks: $sdc: [llength $failures] failures"
    exit 1
}
puts "flow-checks: $sdc: pass"
