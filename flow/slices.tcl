# Slice placement

source flow/kit.tcl
source_settings floorplan
source_settings outline
source_settings macros
source_settings slices
source flow/dataflow.tcl

read_db $::flow_build/4_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }

# collect the word and split registers of the sliced units, bit by bit
set registers [dict create]
set splits [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split [core_name $name] .] 0]
    set sliced 0
    foreach pattern $slice_units {
        if {[string match $pattern $unit]} { set sliced 1 }
    }
    if {!$sliced} continue
    if {![[$inst getMaster] isSequential] && ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    regsub {\$.*$} [string map {\\ {}} $name] {} base
    if {[regexp "^(.*\\.${slice_register_pattern}(?:\\\[\\d+\\\])*)\\\[(\\d+)\\\]\$" $base -> register bit]} {
        dict set registers $register $bit $inst
    } elseif {[regexp "^(.*\\.${split_register_pattern}(?:\\\[\\d+\\\])*)\\\[(\\d+)\\\]\$" $base -> register bit]} {
        dict set splits $register $bit $inst
    }
}

# order the word registers along the data flow from the framer
set framer_srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_framer* [core_name [$inst getName]]]} {set inst} continue
}]
set levels [register_levels $framer_srams]
proc register_level {register} {
    global registers levels
    tcl::mathfunc::min {*}[lmap inst [dict values [dict get $registers $register]] {
        expr {[dict exists $levels [$inst getName]] ? [dict get $levels [$inst getName]] : 1000000}
    }]
}
foreach register [lsort [dict keys $registers]] {
    puts "slices: level [register_level $register] $register"
}
puts "slices: [dict size $registers] word registers, [dict size $splits] split registers,\
      [dict size $levels] registers reached from the framer"

# group registers that differ only in their indices: a chain of them with rising levels
# is a delay line, which is folded in two tiers so that both of its ends lie at its
# butterfly; any other group is a bank, which is stacked in bank_tiers tiers
set families [dict create]
foreach register [dict keys $registers] {
    dict lappend families [regsub -all {\[\d+\]} $register {[]}] $register
}
set items {}
dict for {family members} $families {
    set members [lsort -integer -index 0 [lmap register $members {list [register_level $register] $register}]]
    set level [lindex $members 0 0]
    set member_levels [lmap member $members {lindex $member 0}]
    set members [lmap member $members {lindex $member 1}]
    if {[llength $members] == 1} {
        lappend items [list $level 0 $family slice $members]
    } elseif {[llength [lsort -unique $member_levels]] == [llength $members]} {
        lappend items [list $level 1 $family fold $members]
    } else {
        lappend items [list $level 1 $family bank [lsort -dictionary $members]]
    }
}
set items [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $items]]]
foreach item $items {
    lassign $item level - family kind members
    if {$kind ne "slice"} { puts "slices: $kind of [llength $members] at level $level: $family" }
}

# sort the FFT delay lines in stage order
set delay_lines [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_fft* [core_name [$inst getName]]]} {set inst} continue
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
    global site_step slice_bits
    set x [on_site $x]
    for {set step 0} {$step < 80} {incr step} {
        set candidate [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_step}]
        if {[area_is_free $candidate $y $width $slice_bits]} { return $candidate }
    }
    return -1
}

# return the site boundary nearest to x
proc on_site {x} {
    global site_step core_margin
    set origin [dbu $core_margin]
    expr {$origin + int(round(($x - $origin) / double($site_step))) * $site_step}
}

# whether rows y and up hold the span from x to x + width, clear of taken sites
proc area_is_free {x y width count} {
    global taken rows row_step
    for {set row 0} {$row < $count} {incr row} {
        set row_y [expr {$y + $row * $row_step}]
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

# put one register's bits in a column, bit 0 in the lowest row: a word register has its
# I bits [15:0] below its Q bits [31:16]
set sites_file [open $::flow_build/slice_sites.tsv w]
puts $sites_file "# Scripted slice sites, written by flow/slices.tcl"
puts $sites_file "instance\tregister\tbit\tx_um\ty_um\torient\ttype"
set slice_sites [dict create]
proc place_column {type bits register x y} {
    global row_step taken rows sites_file slice_sites
    foreach bit [lsort -integer [dict keys $bits]] {
        set inst [dict get $bits $bit]
        set row_y [expr {$y + $bit * $row_step}]
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
        puts $sites_file [format "%s\t%s\t%d\t%.3f\t%.3f\t%s\t%s" [$inst getName] $register $bit [um $x] [um $row_y] $orient $type]
    }
    dict set slice_sites $register [list $x $y]
}
proc place_slice {register x y} {
    place_column word [dict get $::registers $register] $register $x $y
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
proc touches {members neighbours} {
    global registers
    foreach register $members {
        foreach inst [dict values [dict get $registers $register]] {
            if {[dict exists $neighbours [$inst getName]]} { return 1 }
        }
    }
    return 0
}
set line_levels [lmap line $delay_lines {dict get $levels [$line getName]}]
set zones [dict create]
set remaining {}
set zone 0
foreach item $items {
    lassign $item level - - kind members
    set nearest -1
    if {$kind eq "slice"} {
        for {set k $zone} {$k < [llength $delay_lines] && $nearest < 0} {incr k} {
            if {[touches $members [lindex $readers $k]]} { set nearest $k }
        }
        for {set k $zone} {$k < [llength $delay_lines] && $nearest < 0} {incr k} {
            if {[touches $members [lindex $writers $k]]} { set nearest $k }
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
    }
    if {$nearest < 0 || [llength $remaining]} {
        lappend remaining $item
    } else {
        set zone $nearest
        dict lappend zones $zone [lindex $members 0]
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
            lappend overflow [list [register_level $register] 0 $register slice [list $register]]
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

# The bands: the FFT's remaining slices run under the delay lines from the east edge of
# the foot westward to the bin buffer. The slices after the bin buffer run above it from
# its pins westward to the egress edge, so that the foot and the rows beside it are left
# to the FFT.
set fft_bottom [tcl::mathfunc::min {*}[lmap line $delay_lines {[$line getBBox] yMin}]]
set bin_srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bin* [core_name [$inst getName]]]} {set inst} continue
}]
set bin_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bin_srams]
set bin_top [tcl::mathfunc::max {*}[lmap inst $bin_srams {[$inst getBBox] yMax}]]
set bin_east [[[lindex $bin_srams end] getBBox] xMax]
set bin_pins [expr {([[[lindex $bin_srams 0] getBBox] xMax] + [[[lindex $bin_srams end] getBBox] xMin]) / 2}]
set bin_level [tcl::mathfunc::min {*}[lmap inst $bin_srams {dict get $levels [$inst getName]}]]
set halo [dbu [expr {$macro_halo + $slice_clearance}]]
set width [slice_width [lindex $remaining 0 4 0]]
set foot_y [centred_rows [um [expr {([dbu $core_margin] + $fft_bottom - $halo) / 2}]]]
set foot_east [expr {[dbu [expr {$die_width - $core_margin - $slice_clearance}]] - $width}]
set foot_west [expr {$bin_east + $halo}]
set arm_y [centred_rows [um [expr {($bin_top + $halo + [dbu [expr {$notch_y - $core_margin}]]) / 2}]]]
set arm_east $bin_pins
set arm_west [dbu [expr {$core_margin + $slice_clearance}]]
set tier_step [expr {($slice_bits + $tier_gap) * $row_step}]

# return the column and tier of each member of a band item: a delay line runs out in the
# first tier and back in the second, so its first and last registers stand together
proc item_layout {item} {
    global bank_tiers
    lassign $item - - - kind members
    set count [llength $members]
    set layout {}
    switch $kind {
        slice { lappend layout 0 0 }
        fold {
            set columns [expr {($count + 1) / 2}]
            for {set k 0} {$k < $count} {incr k} {
                lappend layout {*}[expr {$k < $columns ? [list $k 0] : [list [expr {$count - 1 - $k}] 1]}]
            }
        }
        bank {
            set columns [expr {($count + $bank_tiers - 1) / $bank_tiers}]
            for {set k 0} {$k < $count} {incr k} {
                lappend layout [expr {$k % $columns}] [expr {$k / $columns}]
            }
        }
    }
    return $layout
}

# Place a band from east to west: the columns of an item stand at the least pitch, and the
# items are spread evenly over the band. A second or third tier goes below the band, or
# above it where the rows below are taken.
proc place_band {name band east west y} {
    global band_min_pitch tier_step
    set least [dbu $band_min_pitch]
    if {![llength $band]} return
    set inner 0
    foreach item $band {
        set inner [expr {$inner + [tcl::mathfunc::max {*}[dict keys [item_layout $item]]] * $least}]
    }
    set gaps [expr {max(1, [llength $band] - 1)}]
    set pitch [expr {max($least, (($east - $west) - $inner) / $gaps)}]
    puts [format "slices: %d slices along the %s band at a pitch of %.2f um" [llength $band] $name [um $pitch]]
    set x $east
    foreach item $band {
        set members [lindex $item 4]
        set width [slice_width [lindex $members 0]]
        set last $x
        foreach register $members {column tier} [item_layout $item] {
            set target [expr {$x - $column * $least}]
            set column_y [expr {$y - $tier * $tier_step}]
            set site [free_column $target $column_y $width]
            if {$site < 0} {
                set column_y [expr {$y + $tier * $tier_step}]
                set site [free_column $target $column_y $width]
            }
            if {$site < 0} { error "slices: no free column for $register near [um $target], [um $column_y]" }
            place_slice $register $site $column_y
            set last [expr {min($last, $site)}]
        }
        set x [expr {$last - $pitch}]
    }
    if {$last < $west - $least} {
        puts [format "slices: the %s band runs %.2f um past its west end" $name [um [expr {$west - $last}]]]
    }
}
set foot_band {}
set arm_band {}
foreach item $remaining {
    if {[lindex $item 0] < $bin_level} { lappend foot_band $item } else { lappend arm_band $item }
}
place_band foot $foot_band $foot_east $foot_west $foot_y
place_band arm $arm_band $arm_east $arm_west $arm_y

# Split slices: the registers inside a split product, beside the word slice that they
# feed. A vector belongs to the part whose half of that word it reaches. Each vector is a
# column with bit 0 in the lowest row; the I part's vectors stand side by side below the
# Q part's, as the I bits of a word stand below its Q bits.
set word_bits [dict create]
dict for {register bits} $registers {
    dict for {bit inst} $bits { dict set word_bits [$inst getName] [list $register $bit] }
}
set products [dict create]
foreach register [lsort -dictionary [dict keys $splits]] {
    regexp "^(.*)\\.${split_register_pattern}" $register -> owner
    dict lappend products $owner $register
}
set column_pitch [dbu $split_column_pitch]
set split_blocks [dict create]
dict for {owner vectors} $products {
    set fed [dict create]
    set parts [dict create I {} Q {}]
    foreach vector [lsort -command {apply {{a b} {
        string compare -nocase [string map {_lo _0 _hi _1} $a] [string map {_lo _0 _hi _1} $b]
    }}} $vectors] {
        set reached [first_registers_reached [dict values [dict get $splits $vector]] $word_bits]
        set low 0
        set high 0
        foreach name [dict keys $reached] {
            lassign [dict get $word_bits $name] register bit
            dict incr fed $register
            if {$bit < $slice_bits / 2} { incr low } else { incr high }
        }
        dict lappend parts [expr {$low >= $high ? "I" : "Q"}] $vector
    }
    if {![dict size $fed]} {
        puts "slices: no word slice downstream of $owner, its split registers stay free"
        continue
    }
    set word [lindex [lsort -integer -decreasing -stride 2 -index 1 $fed] 0]
    puts "slices: split slice of $owner beside $word: I [join [lmap vector [dict get $parts I] {lindex [split $vector .] end}] {, }];\
          Q [join [lmap vector [dict get $parts Q] {lindex [split $vector .] end}] {, }]"
    set height 0
    set width 0
    foreach vector $vectors {
        set height [expr {max($height, [tcl::mathfunc::max {*}[dict keys [dict get $splits $vector]]] + 1)}]
        foreach inst [dict values [dict get $splits $vector]] {
            set width [expr {max($width, [[$inst getMaster] getWidth])}]
        }
    }
    set columns [expr {max([llength [dict get $parts I]], [llength [dict get $parts Q]])}]
    set tiers [expr {([llength [dict get $parts I]] > 0) + ([llength [dict get $parts Q]] > 0)}]
    dict set split_blocks $owner [dict create word $word parts $parts height $height tall [expr {$tiers * $height}] \
        span [expr {($columns - 1) * $column_pitch + $width}] clearance [expr {[dbu $band_min_pitch] - $width}]]
}

# put each split slice in the nearest free area, its rows centred on those of its word
# slice, the I part's tier below the Q part's
set candidates {}
for {set dx -$split_search} {$dx <= $split_search} {incr dx} {
    for {set dy -$split_search} {$dy <= $split_search} {incr dy} {
        lappend candidates [list [expr {abs($dx) * 5 * $site_step + abs($dy) * $row_step}] $dx $dy]
    }
}
set candidates [lsort -integer -index 0 $candidates]
dict for {owner layout} $split_blocks {
    lassign [dict get $slice_sites [dict get $layout word]] word_x word_y
    set span [dict get $layout span]
    set clearance [dict get $layout clearance]
    set tall [dict get $layout tall]
    set home_y [expr {$word_y + (($slice_bits - $tall) / 2) * $row_step}]
    set found 0
    foreach candidate $candidates {
        lassign $candidate - dx dy
        set x [on_site [expr {$word_x + $dx * 5 * $site_step - ($dx < 0 ? $span : 0)}]]
        set y [expr {$home_y + $dy * $row_step}]
        if {[area_is_free [expr {$x - $clearance}] $y [expr {$span + 2 * $clearance}] $tall]} {
            set found 1
            break
        }
    }
    if {!$found} { error "slices: no free area for the split slice of $owner near [um $word_x], [um $word_y]" }
    foreach part {I Q} {
        set column_x $x
        foreach vector [dict get $layout parts $part] {
            place_column split [dict get $splits $vector] $vector $column_x $y
            set column_x [expr {$column_x + $column_pitch}]
        }
        if {[llength [dict get $layout parts $part]]} { set y [expr {$y + [dict get $layout height] * $row_step}] }
    }
}
close $sites_file

puts "slices: sites written to $::flow_build/slice_sites.tsv"

write_db $::flow_build/5_slices.odb
write_def $::flow_build/5_slices.def
