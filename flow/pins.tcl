# Pin placement

# spread the ports evenly along one edge between two coordinates, each on a track of
# its layer (M4 and M5 tracks lie 0.012 um above a multiple of 0.048) and reaching
# pin_depth into the die from the edge
proc spread_pins {label ports edge layer from to} {
    global notch_x pin_depth
    set names [lsort -dictionary [lmap port $ports {get_name $port}]]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set half [expr {$pin_depth / 2.0}]
    set index 0
    foreach name $names {
        set at [expr {round(($from + $index * $step - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west  { set location [list $half $at]; set size [list $pin_depth 0.024] }
            notch { set location [list [expr {$notch_x - $half}] $at]; set size [list $pin_depth 0.024] }
            south { set location [list $at $half]; set size [list 0.024 $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "pins: %-14s %3d on the %s edge from %.2f to %.2f um on %s" $label $count $edge $from $to $layer]
}

# return the box of a group of macros, in microns
proc macro_box {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [core_name [$inst getName]]]} continue
        set b [$inst getBBox]
        set edges [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] {expr {$v / double($dbu)}}]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}

set framer_box [macro_box u_framer*]
set bin_box [macro_box u_bin*]
set fft_box [macro_box u_fft*]

# place the ingress on the notch's inner edge, below the framer SRAM that stands against it
set ingress [get_ports {s_axis_*}]
spread_pins ingress $ingress notch $vertical_edge_layer [expr {$notch_y + $pin_clearance}] \
    [expr {[lindex $framer_box 1] - $macro_halo - $pin_clearance}]

# open a window in the notch's blockages on the pin layer before each ingress pin end
# The pins end on the notch's inner edge, where the outline's own blockage and the
# floorplan's abut them, and the router's check counts a pin end that touches a blockage
# as a short. Elsewhere along the edge the blockages stay, so that wires keep their
# spacing to the notch.
proc open_pin_windows {ports layer} {
    global notch_x notch_pin_clearance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edge [expr {round($notch_x * $dbu)}]
    set depth [expr {round(($notch_x + $notch_pin_clearance) * $dbu)}]
    set margin [expr {round($notch_pin_clearance * $dbu)}]
    set windows {}
    foreach port $ports {
        foreach bpin [[$block findBTerm [get_name $port]] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] == $edge} {
                    lappend windows [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
    }
    set windows [lsort -integer -index 0 $windows]
    set reshaped 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set tech_layer [$box getTechLayer]
        if {[$tech_layer getName] ne $layer || [$box xMin] != $edge} continue
        lassign [list [$box yMin] [$box xMax] [$box yMax]] bottom right top
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $tech_layer $depth $bottom $right $top
        set from $bottom
        foreach window $windows {
            lassign $window low high
            if {$low > $from} {
                odb::dbObstruction_create $block $tech_layer $edge $from $depth $low
            }
            set from [expr {max($from, $high)}]
        }
        if {$from < $top} {
            odb::dbObstruction_create $block $tech_layer $edge $from $depth $top
        }
        incr reshaped
    }
    puts [format "pins: %d windows of %.3f um in %d blockages on %s at the notch's inner edge" \
        [llength $windows] $notch_pin_clearance $reshaped $layer]
}
open_pin_windows $ingress $vertical_edge_layer

# place the egress on the west edge of the bottom arm
set egress [get_ports {m_axis_*}]
spread_pins egress $egress west $vertical_edge_layer [expr {$core_margin + $pin_clearance}] \
    [expr {$notch_y - $core_margin - $pin_clearance}]

# place the configuration and timing error ports on the south edge, west of the bin buffer
set free_from [expr {$core_margin + $pin_clearance}]
set free_to [expr {[lindex $bin_box 0] - $macro_halo - $pin_clearance}]
set split [expr {$free_from + $config_share * ($free_to - $free_from)}]
spread_pins configuration [get_ports {s_axil_*}] south $horizontal_edge_layer $free_from $split
spread_pins error [get_ports {err_*}] south $horizontal_edge_layer [expr {$split + $pin_clearance}] $free_to

# place the clocks and resets between the bin buffer and the foot, where the trees are rooted
spread_pins clocks [get_ports {core_clk axil_clk core_rst_n axil_rst_n}] south $horizontal_edge_layer \
    [expr {[lindex $bin_box 2] + $macro_halo + $pin_clearance}] [expr {$notch_x - $pin_clearance}]

# place the test ports along the south edge of the foot
spread_pins test [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] south $horizontal_edge_layer \
    [expr {$notch_x + $pin_clearance}] [expr {$die_width - $core_margin - $pin_clearance}]
