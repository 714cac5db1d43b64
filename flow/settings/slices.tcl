# Slice placement settings

# units whose 32-bit pipeline registers are placed as slices
set slice_units {u_fft* u_ext* u_rot* u_ifft*}
set slice_register_pattern {pipe_\w+}
set slice_bits 32

# a slice goes beside an FFT delay line within this many registers of it
set slice_reach 3

# columns in the channels beside the FFT delay lines, in microns
set channel_pitch 2.0

# least pitch along the long bands of the foot and the bottom arm
set band_min_pitch 1.62

# clearance from macro halos and core edges
set slice_clearance 1.0
