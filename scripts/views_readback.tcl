# Views read back as a macro

source flow/product.tcl
set views $::env(VIEWS)
set work $::env(WORK)
set kit $::env(PLATFORM_DIR)
set corners {ss ff}
set faults 0

proc fault {text} {
    puts "readback: FAIL $text"
    incr ::faults
}

# read the kit's technology and cells, then the block's abstract and models
set_thread_count 4
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $views/${::design}.lef
foreach corner $corners {
    read_liberty $views/${::design}_$corner.lib
}

# ports of the netlist, bit by bit
set ports {}
set netlist [open $views/${::design}.v]
set declared 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line - direction msb lsb name]} {
        set declared 1
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {$declared && [string trim $line] ne ""} {
        break
    }
}
close $netlist
puts "readback: netlist $views/${::design}.v has [dict size $ports] port bits"
if {[dict size $ports] == 0} {
    fault "no ports in the netlist"
}

# an empty die larger than the block, with the block placed in it
set top $work/readback_top.v
set file [open $top w]
puts $file "module ${::design}_top ();\n  ${::design} u_block ();\nendmodule"
close $file
read_verilog $top
link_design ${::design}_top
set db [ord::get_db]
set master [$db findMaster ${::design}]
if {$master eq "NULL"} {
    fault "the LEF holds no macro ${::design}"
    exit 1
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]] -site asap7sc7p5t
place_inst -name u_block -location [list $margin $margin] -status FIXED
set box [[[ord::get_db_block] findInst u_block] getBBox]
set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
puts "readback: macro [$master getName] class [$master getType], size $width x $height um, area [format %.2f [expr {$width * $height}]] um2"
puts "readback: placed at {$placed} in a die of [format %.1f [expr {$width + 2 * $margin}]] x [format %.1f [expr {$height + 2 * $margin}]] um"

# pins of the abstract and their layers
set lef_pins {}
set layer_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
    }
    if {![llength $layers]} {
        fault "pin $name has no shapes"
    }
    dict set lef_pins $name $layers
    dict incr layer_pins [join [lsort $layers] +]
}
puts "readback: LEF has [dict size $lef_pins] signal pins and supplies [lsort $supplies]"
dict for {layers count} $layer_pins {
    puts "readback:   $count pins on $layers"
}

# timing arcs and ports of each corner's model
foreach corner $corners {
    set cell [get_lib_cells ${::design}_$corner/${::design}]
    set roles [dict create setup 0 hold 0 clock-to-output 0 combinational 0 other 0]
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        switch -- $role {
            setup - hold - combinational { dict incr roles $role }
            "Reg Clk to Q" { dict incr roles clock-to-output }
            default { dict incr roles other }
        }
    }
    puts "readback: Liberty $corner arcs: [join [lmap {role count} $roles {list $role $count}] {, }]"
    foreach role {setup hold clock-to-output} {
        if {[dict get $roles $role] == 0} {
            fault "Liberty $corner has no $role arcs"
        }
    }
    set lib_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lib_ports [[$members next] name]
            }
            $members finish
        } else {
            lappend lib_ports [$port name]
        }
    }
    $iterator finish
    dict set model_ports $corner $lib_ports
    puts "readback: Liberty $corner has [llength $lib_ports] signal ports"
}

# the same ports in the netlist, the abstract and both models
set views_ports [dict create LEF [dict keys $lef_pins]]
foreach corner $corners {
    dict set views_ports "Liberty $corner" [dict get $model_ports $corner]
}
dict for {view names} $views_ports {
    set missing [lmap name [dict keys $ports] {expr {$name in $names ? [continue] : $name}}]
    set extra [lmap name $names {expr {[dict exists $ports $name] ? [continue] : $name}}]
    if {[llength $missing]} {
        fault "$view lacks [llength $missing] ports of the netlist: [lrange [lsort $missing] 0 9]"
    }
    if {[llength $extra]} {
        fault "$view has [llength $extra] ports that the netlist lacks: [lrange [lsort $extra] 0 9]"
    }
    if {![llength $missing] && ![llength $extra]} {
        puts "readback: $view ports agree with the netlist's [dict size $ports]"
    }
}

# clock-to-output of each model, from the first entry of its tables
# A fast model written beside the slow views took their clock-to-output, so each of the
# fast model's tables must start below the same table of the slow one.
foreach corner $corners {
    set file [open $views/${::design}_$corner.lib]
    set delays {}
    set unit ""
    set edge 0
    while {[gets $file line] >= 0} {
        regexp {time_unit : "([^"]+)"} $line - unit
        if {[string match "*timing_type : rising_edge;*" $line]} {
            set edge 1
        } elseif {$edge && [regexp {values\("([-0-9.]+)} $line - value]} {
            lappend delays $value
            set edge 0
        }
    }
    close $file
    if {$unit ne "1ps"} {
        fault "the $corner Liberty has time unit '$unit', not 1ps"
    }
    if {![llength $delays]} {
        fault "no clock-to-output tables in the $corner Liberty"
        continue
    }
    dict set clock_to_output $corner $delays
    puts "readback: Liberty $corner clock-to-output [llength $delays] tables, [tcl::mathfunc::min {*}$delays] to [tcl::mathfunc::max {*}$delays] $unit at the smallest slew and load"
}
if {[dict exists $clock_to_output ss] && [dict exists $clock_to_output ff]} {
    set slow [dict get $clock_to_output ss]
    set fast [dict get $clock_to_output ff]
    if {[llength $slow] != [llength $fast]} {
        fault "the models have [llength $slow] and [llength $fast] clock-to-output tables"
    } else {
        set ratios [lmap ss $slow ff $fast {expr {$ff / $ss}}]
        set slower [llength [lmap ratio $ratios {expr {$ratio < 1.0 ? [continue] : $ratio}}]]
        puts "readback: ff over ss clock-to-output [format %.2f [tcl::mathfunc::min {*}$ratios]] to [format %.2f [tcl::mathfunc::max {*}$ratios]]"
        if {$slower} {
            fault "$slower ff clock-to-output tables are no faster than the ss ones"
        }
    }
}

if {$faults} {
    puts "readback: layout tool FAIL, $faults faults"
    exit 1
}
puts "readback: layout tool pass"
