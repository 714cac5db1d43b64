# Register distance along the data flow

# Return a dict from instance name to the number of registers and memories between
# the outputs of the source instances and that instance (1 for the first ones reached).
# Clock pins and clock gates are not crossed.
proc register_levels {sources} {
    set levels [dict create]
    set seen_nets [dict create]
    set seen_logic [dict create]
    set frontier {}
    foreach inst $sources {
        lappend frontier {*}[output_nets $inst]
    }
    set level 0
    while {[llength $frontier]} {
        incr level
        set next {}
        while {[llength $frontier]} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            if {[dict exists $seen_nets $net]} continue
            dict set seen_nets $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [$inst getMaster]
                if {[regexp {^ICG} [$master getName]]} continue
                if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC)} [$master getName]]} {
                    if {[regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
                    if {[dict exists $levels $name]} continue
                    dict set levels $name $level
                    lappend next {*}[output_nets $inst]
                } elseif {![dict exists $seen_logic $name]} {
                    dict set seen_logic $name 1
                    lappend frontier {*}[output_nets $inst]
                }
            }
        }
        set frontier $next
    }
    return $levels
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Return the registers that read an instance's outputs (forward) or write its data
# inputs (backward) through logic alone, as a dict of instance names.
proc adjacent_registers {inst direction} {
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_clock_pin $iterm]} continue
        if {($direction eq "forward" && [$iterm isOutputSignal]) || ($direction eq "backward" && [$iterm isInputSignal])} {
            lappend nets $net
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} continue
            if {$direction eq "forward" && ![$iterm isInputSignal]} continue
            if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
            if {$direction eq "forward" && [is_clock_pin $iterm]} continue
            set master [[$other getMaster] getName]
            if {[regexp {^ICG} $master] || [[$other getMaster] isBlock]} continue
            if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
                dict set found [$other getName] 1
                continue
            }
            if {$direction eq "forward"} {
                lappend nets {*}[output_nets $other]
            } else {
                foreach input [$other getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return $found
}

proc is_clock_pin {iterm} {
    regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]
}

# Return the instances of targets (a dict keyed by instance name) that the outputs of the
# given instances reach first, through logic and across as few other registers as possible,
# as a dict of names; empty if none lies within most registers.
proc first_registers_reached {insts targets {most 6}} {
    set seen [dict create]
    set frontier {}
    foreach inst $insts {
        dict set seen [$inst getName] 1
        lappend frontier {*}[output_nets $inst]
    }
    for {set hop 0} {$hop < $most && [llength $frontier]} {incr hop} {
        set found [dict create]
        set next {}
        for {set k 0} {$k < [llength $frontier]} {incr k} {
            set net [lindex $frontier $k]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [is_clock_pin $iterm]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [[$inst getMaster] getName]
                if {[regexp {^ICG} $master] || [[$inst getMaster] isBlock]} continue
                if {[dict exists $targets $name]} {
                    dict set found $name 1
                } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
                    lappend next {*}[output_nets $inst]
                } else {
                    lappend frontier {*}[output_nets $inst]
                }
            }
        }
        if {[dict size $found]} { return $found }
        set frontier $next
    }
    return {}
}
