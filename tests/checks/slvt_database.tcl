# SLVT-heavy copy of a layout

# Reads LAYOUT_DB, moves every second LVT standard cell to its SLVT twin and writes
# the result to SLVT_DB, for the SLVT share check to refuse.
source flow/kit.tcl

read_db $::env(LAYOUT_DB)
set db [ord::get_db]

# swap every second LVT cell that has an SLVT twin
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[incr seen] % 2} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "slvt-database: $swapped of $seen LVT cells moved to SLVT"

write_db $::env(SLVT_DB)
