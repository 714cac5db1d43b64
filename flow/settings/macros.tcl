# Macro placement settings

# keep-out ring around every SRAM, in microns
set macro_halo 2.0

# rows between facing pin edges or beside an SRAM: 14 um of rows plus the halos
set framer_channel 18.0
set fft_channel 18.0
set bin_channel 18.0

# rows between the bin buffer pair and the foot under the notch
set bin_to_foot 18.0

# taps of the kit
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
