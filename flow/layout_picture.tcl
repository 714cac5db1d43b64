# Picture of the final layout

source flow/product.tcl
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $kit/lef/$memory.lef
}
read_def $::flow_build/final/${::design}.def

# cells, macros and signal wires, without fillers and the supply mesh
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
