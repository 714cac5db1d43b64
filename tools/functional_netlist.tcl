# Netlist for equivalence, without the scan outputs
#
# DB_FILE is the layout database, NETLIST_FILE the netlist to write. The scan outputs
# are added by the layout, so they are taken off here and from the reference alike.

source flow/kit.tcl
read_db $::env(DB_FILE)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_FILE)
