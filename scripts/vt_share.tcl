# SLVT share of the cells

# Runs in the layout tool on the final layout, or on LAYOUT_DB. Counts every standard
# cell but fillers, taps and decaps; the specification allows at most 28% SLVT.
source flow/kit.tcl

set limit_pct 28.0
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::flow_build/final/${::design}.odb"}]
if {![file exists $database]} {
    puts "vt-share: missing input $database"
    puts "vt-share: FAIL"
    exit 1
}
puts "vt-share: $database"
read_db $database

# count the cells by the threshold voltage in their names
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    switch -regexp $master {
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt-share: no standard cells in $database"
    puts "vt-share: FAIL"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "vt-share: %-5s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
    puts [format "vt-share: SLVT %.1f%% of %d cells, over %.0f%%" $share $total $limit_pct]
    puts "vt-share: FAIL"
    exit 1
}
puts [format "vt-share: SLVT %.1f%% of %d cells, within %.0f%%" $share $total $limit_pct]
puts "vt-share: PASS"
