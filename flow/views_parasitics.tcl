# Parasitics of the hand-off views

# The layout tool's own extraction reads about 11% more wire capacitance than sign-off's
# from the same rules, which cost the long port paths up to 12 ps of setup at SS. The
# views' wires are therefore extracted here in OpenROAD, from the final DEF, as sign-off
# extracts them.
source flow/product.tcl
set kit $::env(PLATFORM_DIR)
set out $::flow_build/views
file mkdir $out

# read the kit's physical views and the final layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $kit/lef/$memory.lef
}
read_def $::flow_build/final/${::design}.def

# give the cuts the kit's resistances
# The technology LEF has none, and without them the vias count as shorts, which halves
# the resistance of a typical net. The kit's RC script sets V1 to V8, in the units of a
# Liberty view, so one is read first.
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $kit/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    puts "views: $layer [format %.1f [[[ord::get_db_tech] findLayer $layer] getResistance]] ohm per cut"
}

# extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/${::design}_ss.spef

# copy the wires to the fast corner
# The kit has one set of extraction rules, so both corners share the wires.
file copy -force $out/${::design}_ss.spef $out/${::design}_ff.spef
puts "views: parasitics written, [file size $out/${::design}_ss.spef] bytes a corner"
