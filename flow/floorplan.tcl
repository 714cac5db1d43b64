# Floorplan

source flow/kit.tcl
source_settings floorplan
source_settings outline

read_verilog $::flow_build/synth/${::design}.v
link_design ${::design}
read_sdc constraints/flow.sdc

# cut the notch out of the north-east corner of the die
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_y - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core [list $core_margin $core_margin $core_right $core_margin $core_right $inner_y \
    $inner_x $inner_y $inner_x $core_top $core_margin $core_top]
initialize_floorplan -die_area $die -core_area $core -site $site_name

# make the kit's routing tracks
source $kit/openRoad/make_tracks.tcl

# The notch holds the neighbouring decimator, which lies outside this die: block it
# to placement and to routing on every layer as well, so that no later step strays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer $notch_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# report the outline
set rows [llength [$block getRows]]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), %d rows" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y $rows]

write_db $::flow_build/1_floorplan.odb
write_def $::flow_build/1_floorplan.def
