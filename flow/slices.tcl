# Slice placement

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/outline.tcl
source flow/settings/macros.tcl
source flow/settings/slices.tcl
source flow/dataflow.tcl

read_db build/flow/4_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }

# collect the sliced registers, bit by bit
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    set sliced 0
    foreach pattern $slice_units {
        if {[string match $pattern $unit]} { set sliced 1 }
    }
    if {!$sliced} continue
    regsub {\$.*$} [string map {\\ {}} $name] {} base
    if {![regexp "^(.*\\.${slice_register_pattern}(?:\\\[\\d+\\\])*)\\\[(\\d+)\\\]\$" $base -> register bit]} continue
    if {![[$inst getMaster] isSequential] && ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    dict set registers $register $bit $inst
}

# order the slices along the data flow from the framer
set framer_srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_framer* [$inst getName]]} {set inst} continue
}]
set levels [register_levels $framer_srams]
proc register_level {register} {
    global registers levels
    tcl::mathfunc::min {*}[lmap inst [dict values [dict get $registers $register]] {
        expr {[dict exists $levels [$inst getName]] ? [dict get $levels [$inst getName]] : 1000000}
    }]
}
set order {}
foreach register [dict keys $registers] {
    lappend order [list [register_level $register] $register]
}
set order [lsort -integer -index 0 [lsort -index 1 $order]]
foreach item $order { puts "slices: level [lindex $item 0] [lindex $item 1]" }
set order [lmap item $order {lindex $item 1}]
puts "slices: [llength $order] registers, [dict size $levels] registers reached from the framer"

# sort the FFT delay lines in stage order
set delay_lines [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_fft* [$inst getName]]} {set inst} continue
}]
set delay_lines [lsort -command {apply {{a b} {
    upvar levels levels
    expr {[dict get $levels [$a getName]] - [dict get $levels [$b getName]]}
}}} $delay_lines]

# note the sites that taps and endcaps take, by row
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

# read the site size
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]

# return a free column of slice_bits rows for a flop of this width near x, looking west and
# east by turns, or -1
proc free_column {x y width} {
    global site_step core_margin
    set origin [dbu $core_margin]
    set x [expr {$origin + int(round(($x - $origin) / double($site_step))) * $site_step}]
    for {set step 0} {$step < 80} {incr step} {
        set candidate [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_step}]
        if {[column_is_free $candidate $y $width]} { return $candidate }
    }
    return -1
}

proc column_is_free {x y width} {
    global taken rows row_step slice_bits
    for {set bit 0} {$bit < $slice_bits} {incr bit} {
        set row_y [expr {$y + $bit * $row_step}]
        if {![dict exists $rows $row_y]} { return 0 }
        set inside 0
        foreach span [dict get $rows $row_y] {
            if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
            }
        }
    }
    return 1
}

# return the row boundary nearest to y (microns) such that slice_bits rows are centred on it
proc centred_rows {y} {
    global row_step slice_bits core_margin
    set first [expr {$y - $slice_bits * [um $row_step] / 2.0}]
    set index [expr {round(($first - $core_margin) / [um $row_step])}]
    dbu [expr {$core_margin + $index * [um $row_step]}]
}

# put one register's bits in a column, I bits [15:0] then Q bits [31:16] upward
set sites_file [open build/flow/slice_sites.tsv w]
puts $sites_file "# Scripted slice sites, written by flow/slices.tcl"
puts $sites_file "instance\tregister\tbit\tx_um\ty_um\torient"
proc place_slice {register x y} {
    global registers row_step taken rows sites_file
    set bits [dict get $registers $register]
    foreach bit [lsort -integer [dict keys $bits]] {
        set inst [dict get $bits $bit]
        set row_y [expr {$y + $bit * $row_step}]
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
        puts $sites_file [format "%s\t%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] $register $bit [um $x] [um $row_y] $orient]
    }
}
proc slice_width {register} {
    set width 0
    dict for {bit inst} [dict get $::registers $register] {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    return $width
}

# zones: a slice that reads an FFT delay line, or else writes one, goes to the channel
# at that delay line's pins; one within slice_reach registers of a delay line along the
# data flow goes to the nearest channel; the rest go to the bands, all in data-flow order
set readers {}
set writers {}
foreach line $delay_lines {
    lappend readers [adjacent_registers $line forward]
    lappend writers [adjacent_registers $line backward]
}
proc touches {register neighbours} {
    global registers
    foreach inst [dict values [dict get $registers $register]] {
        if {[dict exists $neighbours [$inst getName]]} { return 1 }
    }
    return 0
}
set line_levels [lmap line $delay_lines {dict get $levels [$line getName]}]
set zones [dict create]
set remaining {}
set zone 0
foreach register $order {
    set level [register_level $register]
    set nearest -1
    for {set k $zone} {$k < [llength $delay_lines] && $nearest < 0} {incr k} {
        if {[touches $register [lindex $readers $k]]} { set nearest $k }
    }
    for {set k $zone} {$k < [llength $delay_lines] && $nearest < 0} {incr k} {
        if {[touches $register [lindex $writers $k]]} { set nearest $k }
    }
    if {$nearest < 0} {
        set best $slice_reach
        for {set k $zone} {$k < [llength $line_levels]} {incr k} {
            set distance [expr {abs($level - [lindex $line_levels $k])}]
            if {$distance <= $best} {
                set best $distance
                set nearest $k
            }
        }
    }
    if {$nearest < 0 || [llength $remaining]} {
        lappend remaining $register
    } else {
        set zone $nearest
        dict lappend zones $zone $register
    }
}
dict for {zone list} $zones {
    puts "slices: channel $zone: [join $list {, }]"
}

# fill each channel from west to east at the middle of its delay line
set zone 0
foreach line $delay_lines {
    set box [$line getBBox]
    if {$zone == 0} {
        set west [dbu [expr {$notch_x - $core_margin + $slice_clearance}]]
    } else {
        set west [expr {[[[lindex $delay_lines [expr {$zone - 1}]] getBBox] xMax] + [dbu [expr {$macro_halo + $slice_clearance}]]}]
    }
    set east [expr {[$box xMin] - [dbu [expr {$macro_halo + $slice_clearance}]]}]
    set y [centred_rows [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set x $west
    set placed 0
    set overflow {}
    foreach register [expr {[dict exists $zones $zone] ? [dict get $zones $zone] : {}}] {
        set width [slice_width $register]
        set column [free_column $x $y $width]
        if {$column < 0 || $column + $width > $east} {
            lappend overflow $register
            continue
        }
        place_slice $register $column $y
        set x [expr {$column + [dbu $channel_pitch]}]
        incr placed
    }
    set remaining [concat $overflow $remaining]
    puts [format "slices: %d in the channel west of %s, %d more than it holds" $placed [$line getName] [llength $overflow]]
    incr zone
}

# bands: under the delay lines from the east edge of the foot westward to the bin
# buffer, then above the bin buffer westward to the egress edge
set fft_bottom [tcl::mathfunc::min {*}[lmap line $delay_lines {[$line getBBox] yMin}]]
set bin_top 0
set bin_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bin* [$inst getName]]} {
        set bin_top [expr {max($bin_top, [[$inst getBBox] yMax])}]
        set bin_east [expr {max($bin_east, [[$inst getBBox] xMax])}]
    }
}
set halo [dbu [expr {$macro_halo + $slice_clearance}]]
set foot_y [centred_rows [um [expr {([dbu $core_margin] + $fft_bottom - $halo) / 2}]]]
set foot_east [expr {[dbu [expr {$die_width - $core_margin - $slice_clearance}]] - [slice_width [lindex $remaining 0]]}]
set foot_west [expr {$bin_east + $halo}]
set arm_y [centred_rows [um [expr {($bin_top + $halo + [dbu [expr {$notch_y - $core_margin}]]) / 2}]]]
set arm_east [expr {$foot_west - [dbu $channel_pitch]}]
set arm_west [dbu [expr {$core_margin + $slice_clearance}]]
set length [expr {($foot_east - $foot_west) + ($arm_east - $arm_west)}]
set count [llength $remaining]
set pitch [expr {$count > 1 ? max([dbu $band_min_pitch], $length / ($count - 1)) : 0}]
puts [format "slices: %d along the bands at a pitch of %.2f um" $count [um $pitch]]

set along 0
foreach register $remaining {
    set width [slice_width $register]
    if {$along <= $foot_east - $foot_west} {
        set x [expr {$foot_east - $along}]
        set y $foot_y
    } else {
        set x [expr {$arm_east - ($along - ($foot_east - $foot_west))}]
        set y $arm_y
    }
    set column [free_column $x $y $width]
    if {$column < 0} {
        error "slices: no free column for $register near [um $x], [um $y]"
    }
    place_slice $register $column $y
    set along [expr {$along + $pitch}]
}
close $sites_file

puts "slices: sites written to build/flow/slice_sites.tsv"

write_db build/flow/5_slices.odb
write_def build/flow/5_slices.def
