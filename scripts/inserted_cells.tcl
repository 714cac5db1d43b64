# Instance dump of a stage

# Runs in the layout tool. DATABASE names the stage and DUMP the file written. With
# TRACE set, every buffer and inverter is also followed up to its root driver and down
# to its leaf loads, and the hold buffers to the startpoints of their paths.
source flow/kit.tcl
set_thread_count 4

foreach name {DATABASE DUMP} {
    if {![info exists ::env($name)]} {
        puts "inserted-cells: $name is not set"
        exit 1
    }
}
set database $::env(DATABASE)
set dump $::env(DUMP)
if {![file exists $database]} {
    puts "inserted-cells: missing input $database"
    exit 1
}
puts "inserted-cells: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# write name, master, area and placement status
set out [open $dump.tmp w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [format %.4f $area] \
        [$inst getPlacementStatus] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
    incr count
}
puts "inserted-cells: $count instances"

if {![info exists ::env(TRACE)] || $::env(TRACE) eq ""} {
    close $out
    file rename -force $dump.tmp $dump
    exit 0
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Return the kind of a leaf load.
proc leaf_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[$iterm isClocked] || $pin eq "CLK"} {
        return clock
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
        switch -- $pin {
            SI { return si }
            SE { return se }
            D { return d }
        }
    }
    return logic
}

# Return the leaf kinds below a repeater, with their counts.
set below [dict create]
proc leaves {inst} {
    global below
    set name [$inst getName]
    if {[dict exists $below $name]} {
        return [dict get $below $name]
    }
    set kinds [dict create]
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            dict incr kinds port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                dict for {kind number} [leaves $load] {
                    dict incr kinds $kind $number
                }
            } else {
                dict incr kinds [leaf_kind $iterm]
            }
        }
    }
    dict set below $name $kinds
    return $kinds
}

# Return the root driver above a repeater and the repeaters between.
proc root {inst} {
    set depth 0
    while {$depth < 1000} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list none $depth]
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [list port:[[lindex $bterms 0] getName] $depth]
            }
            return [list none $depth]
        }
        set upper [$driver getInst]
        if {![is_repeater $upper]} {
            return [list [$upper getName]/[[$driver getMTerm] getName]:[[$upper getMaster] getName] $depth]
        }
        set inst $upper
        incr depth
    }
    error "inserted-cells: repeater loop at [$inst getName]"
}

# Return the startpoint kinds of the paths through a pin.
proc startpoints {pin} {
    set kinds [dict create]
    foreach start [get_fanin -to [get_pins $pin] -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            set cell [get_cells -of_objects $start]
            set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
            dict incr kinds [expr {[$master isBlock] ? "sram" : "register"}]
        } elseif {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
            dict incr kinds port
        } else {
            dict incr kinds other
        }
    }
    return $kinds
}

# trace every repeater
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set traced 0
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    lassign [root $inst] driver depth
    set output [$inst findITerm Y]
    set fanout 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set starts {}
    if {[string match hold* [$inst getName]]} {
        set starts [startpoints [$inst getName]/A]
    }
    puts $out [join [list trace [$inst getName] $driver $depth $fanout [leaves $inst] $starts] \t]
    incr traced
}
puts "inserted-cells: $traced repeaters traced"
close $out
file rename -force $dump.tmp $dump
