# Final layout extracted by the layout tool

source flow/kit.tcl
source_settings floorplan
source_settings pdn

set database $::env(FINAL_DB)
set spef $::env(SPEF)

# read the final layout with the wire and via resistances of the flow's stages
read_db $database
source flow/rc.tcl
puts "readback: extraction of $database"

# extract as the routing stage does and write the wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "readback: extraction FAIL, no SPEF at $spef"
    exit 1
}
puts "readback: extraction wrote $spef, [file size $spef] bytes"
puts "readback: extraction pass"
