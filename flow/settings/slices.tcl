# Slice placement settings

# units whose 32-bit pipeline registers are placed as word slices
set slice_units {u_fft* u_ext* u_rot* u_ifft*}
set slice_register_pattern {pipe_\w+}
set slice_bits 32

# registers inside a split product, placed as split slices beside the word slice they feed
set split_register_pattern {split_\w+}

# Split slices stand wider than the bands' least pitch: at 1.62 um the multipliers'
# logic crowds round the locked flops, and placement missed by 30 to 92 ps over five
# seeds, against 9 to 33 ps at this pitch.
set split_column_pitch 2.70

# how far a split slice may stand from its word slice: steps of five sites across and
# of one row up or down
set split_search 80

# a slice goes beside an FFT delay line within this many registers of it
set slice_reach 3

# columns in the channels beside the FFT delay lines, in microns
set channel_pitch 2.0

# least pitch along the long bands of the foot and the bottom arm
set band_min_pitch 1.62

# a bank of like registers stands in this many tiers; the tiers of banks and folded
# delay lines stand this many rows apart
set bank_tiers 3
set tier_gap 2

# clearance from macro halos and core edges
set slice_clearance 1.0
