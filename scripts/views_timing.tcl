# Views timed from netlist, parasitics and constraints

source flow/product.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set tool $::env(TOOL)
set kit $::env(PLATFORM_DIR)
set faults 0

proc fault {text} {
    puts "readback: FAIL $text"
    incr ::faults
}

# read the kit's views of the corner, the logic first for its units
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
} else {
    sta::set_thread_count 4
}
set corner_name [string toupper $corner]
# SEQ_LIBERTY, where given, holds run-time copies of the sequential views (see views_readback.sh)
set seq_dir [expr {[info exists ::env(SEQ_LIBERTY)] ? $::env(SEQ_LIBERTY) : "$kit/lib/NLDM"}]
foreach group [list INVBUF_LVT_@_nldm_220122.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz AO_LVT_@_nldm_211120.lib.gz \
                   OA_LVT_@_nldm_211120.lib.gz SEQ_LVT_@_nldm_220123.lib \
                   INVBUF_SLVT_@_nldm_220122.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz AO_SLVT_@_nldm_211120.lib.gz \
                   OA_SLVT_@_nldm_211120.lib.gz] {
    set dir [expr {[string match SEQ_* $group] ? $seq_dir : "$kit/lib/NLDM"}]
    read_liberty $dir/asap7sc7p5t_[string map [list @ $corner_name] $group]
}
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$memory.lib
}

# OpenROAD's timer links the netlist against the kit's physical views
if {[info commands read_lef] ne ""} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach memory {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $kit/lef/$memory.lef
    }
}

# read the block's views
read_verilog $views/${::design}.v
link_design ${::design}
# SPEF, where given, names other parasitics than the views' own; DRIVER drives every input
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views/${::design}_$corner.spef"}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $views/${::design}_$mode.sdc
if {[info exists ::env(DRIVER)]} {
    set_driving_cell -lib_cell $::env(DRIVER) -pin Y [all_inputs]
}
puts "readback: $tool $mode $corner parasitics from $spef[expr {[info exists ::env(DRIVER)] ? ", inputs driven by $::env(DRIVER)" : ""}]"
puts "readback: $tool $mode $corner read [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# annotated nets
# Extraction gives no wire to a net without loads, such as an adder's unused carry
# output or an input that no register reads, so only the unannotated drivers of nets
# with loads are faults. A port is listed by its own name and is looked up as a net.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    fault "report_parasitic_annotation gave no counts: [string range [string trim $annotation] 0 200]"
    set unannotated 0
    set partial 0
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } elseif {[catch {get_nets -quiet -of_objects [get_pins $name]} net]} {
        set net ""
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
set nets [llength [get_nets *]]
puts "readback: $tool $mode $corner parasitics on [expr {$nets - $unannotated - $partial}] of $nets nets,\
      $unannotated drivers without (of which [llength $loaded] drive loads), $partial in part"
if {[llength $loaded] || $partial} {
    fault "[llength $loaded] loaded drivers without parasitics and $partial in part at $corner: [lrange $loaded 0 4]"
}

# worst slack of each check
foreach {side check} {max setup min hold} {
    with_output_to_variable text [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack(?: max| min)? (-?[0-9.]+)} $text - slack]} {
        fault "no worst $check slack in: [string trim $text]"
        continue
    }
    puts [format "readback: %s %s %s %s worst %.2f ps" $tool $mode $corner $check $slack]
}

if {$faults} {
    puts "readback: $tool $mode $corner FAIL, $faults faults"
    exit 1
}
puts "readback: $tool $mode $corner pass"
