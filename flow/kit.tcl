# ASAP7 views at the slow corner

source flow/product.tcl

set kit $::env(PLATFORM_DIR)
set memories {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count 4

# read the physical views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}

# read the timing views: LVT, SLVT logic, then the memories
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
}
foreach memory $memories {
    read_liberty $kit/lib/NLDM/$memory.lib
}

# Repairs keep to the cells that synthesis may use: the fractional-drive cells have
# poor pin access, and flops stay with those that have a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}
