# Macro placement

source flow/kit.tcl
source_settings floorplan
source_settings outline
source_settings macros
source flow/dataflow.tcl

read_db $::flow_build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_y - $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# find the SRAMs by unit and memory
proc memories_of {unit master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$unit*" [core_name [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set framer_srams [memories_of u_framer fakeram_256x64]
set bin_srams [memories_of u_bin fakeram_256x64]
set fft_long [memories_of u_fft fakeregfile_128x64]
set fft_short [memories_of u_fft fakeregfile_64x64]
if {[llength $framer_srams] != 4 || [llength $bin_srams] != 2 || [llength $fft_long] != 1 || [llength $fft_short] != 2} {
    error "macros: expected 4 framer, 2 bin buffer and 3 FFT memories, found [llength $framer_srams], [llength $bin_srams] and [expr {[llength $fft_long] + [llength $fft_short]}]"
}

# order the FFT delay lines by their distance from the framer along the data flow
set levels [register_levels $framer_srams]
set fft_stages [lsort -command {apply {{a b} {
    upvar levels levels
    expr {[dict get $levels [$a getName]] - [dict get $levels [$b getName]]}
}}} [concat $fft_long $fft_short]]
foreach inst $fft_stages {
    puts [format "macros: %s %s is %d registers from the framer" [[$inst getMaster] getName] [$inst getName] [dict get $levels [$inst getName]]]
}

# place one SRAM with its lower-left corner at x y, its M4 pins on track: a pin centre
# lies 0.060 um above the origin and the M4 tracks lie 0.012 um above a multiple of 0.048.
# In x the pin column (0.024 um wide, on the west edge in R0 and the east edge in MY) must hold
# no M5 track (those lie 0.012 um east of a multiple of 0.048), so that the router reaches the
# pins on M4 and lays no M5 wire or via on the column: with a track through the pin column of
# stage 1's delay line, whose pins face the narrow corner channel, the first layouts of release
# 3.0 left 258 and 387 spacing, short and end-of-line markers there. A column that holds a track
# moves west, by at most 0.047 um, until it stands midway between two tracks; one that holds
# none stays, so that the back-to-back framer SRAMs still abut. Returns the x of the placed
# lower-left corner.
proc place_memory {inst x y orient {snap up}} {
    set steps [expr {$y / 0.048}]
    set steps [expr {$snap eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    set y [expr {$steps * 0.048}]
    set pin_west [expr {round(1000.0 * ($orient eq "MY" ? $x + [width_of $inst] - 0.024 : $x))}]
    set phase [expr {$pin_west % 48}]
    if {$phase <= 12 || $phase >= 36} {
        set x [expr {($pin_west - ($phase - 24) % 48) / 1000.0 - ($orient eq "MY" ? [width_of $inst] - 0.024 : 0.0)}]
        set x [expr {round($x * 1000.0) / 1000.0}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    global dbu
    puts [format "macros: %-48s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    return [expr {[$box xMin] / double($dbu)}]
}
proc width_of {inst} { global dbu; expr {[[$inst getMaster] getWidth] / double($dbu)} }
proc height_of {inst} { global dbu; expr {[[$inst getMaster] getHeight] / double($dbu)} }

# place the framer SRAMs: two mirrored pairs along the north edge of the top arm, the east one against
# the notch, each pair's pins facing a shared channel (MY pins east, R0 pins west)
set x $inner_x
foreach {west east} $framer_srams {
    set x [expr {$x - [width_of $east]}]
    set x [place_memory $east $x [expr {$core_top - [height_of $east]}] R0 down]
    set x [expr {$x - $framer_channel - [width_of $west]}]
    set x [place_memory $west $x [expr {$core_top - [height_of $west]}] MY down]
}

# place the long FFT's delay lines, which hang from the notch's lower edge in stage order from the
# corner eastward, pins facing west to their butterflies, the last against the east edge
set x $core_right
foreach inst [lreverse $fft_stages] {
    set x [expr {$x - [width_of $inst]}]
    set x [place_memory $inst $x [expr {$inner_y - [height_of $inst]}] R0 down]
    set x [expr {$x - $fft_channel}]
}

# place the bin buffer, a mirrored pair on the south edge of the bottom arm, west of the foot
lassign $bin_srams west east
set x [expr {$inner_x - $bin_to_foot - [width_of $east]}]
set x [place_memory $east $x $core_bottom R0]
set x [expr {$x - $bin_channel - [width_of $west]}]
place_memory $west $x $core_bottom MY

# set the halos, cut the rows, place endcaps and taps
foreach inst [concat $framer_srams $fft_stages $bin_srams] {
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# note the sites that taps and endcaps take, and the rows
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the orientation of the row at y if it holds x to x + width clear of taken sites, or "".
proc free_site {x y width} {
    global taken rows
    if {![dict exists $rows $y]} { return "" }
    set orient ""
    foreach span [dict get $rows $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { set orient [lindex $span 2] }
    }
    if {$orient eq "" || ![dict exists $taken $y]} { return $orient }
    foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return "" }
    }
    return $orient
}

# place each SRAM clock gate at its macro clock pin, locked
# The gate drives 25 fF of macro pin, so its output wire is kept to the halo's width; the
# placer then draws the gate's enable logic to it.
set core_origin [expr {round($core_margin * $dbu)}]
set sram_gates 0
foreach inst [concat $framer_srams $fft_stages $bin_srams] {
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "macros: [$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], no clock gate"
        }
        set pin [$iterm getBBox]
        set pin_x [expr {$pins_west ? [$pin xMin] : [$pin xMax]}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$gate getMaster] getWidth]
        set start [expr {$pins_west ? [$pin xMin] - round($macro_halo * $dbu) - $width : [$pin xMax] + round($macro_halo * $dbu)}]
        set start [expr {$core_origin + ($start - $core_origin) / $site_step * $site_step}]
        set pin_row [expr {$core_origin + ($pin_y - $core_origin) / $row_step * $row_step}]
        set best {}
        foreach offset {0 -1 1 -2 2} {
            set y [expr {$pin_row + $offset * $row_step}]
            for {set step 0} {$step < 100} {incr step} {
                set x [expr {$start + ($pins_west ? -$step : $step) * $site_step}]
                set orient [free_site $x $y $width]
                if {$orient ne ""} break
            }
            if {$orient eq ""} continue
            set near [expr {$pins_west ? $x + $width : $x}]
            set cost [expr {abs($near - $pin_x) + abs($y + $row_step / 2 - $pin_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient]
            }
        }
        if {$best eq ""} {
            error "macros: no free site for [$gate getName] at [$inst getName]"
        }
        lassign $best cost x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus LOCKED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr sram_gates
        puts [format "macros: clock gate %s at (%.3f, %.3f), %.2f um from %s" [$gate getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] [[$iterm getMTerm] getName]]
    }
}
puts "macros: $sram_gates SRAM clock gates placed at their pins"

# place the pins by interface
source_settings pins
source flow/pins.tcl

write_db $::flow_build/2_macros.odb
write_def $::flow_build/2_macros.def
