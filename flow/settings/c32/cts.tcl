# Clock tree settings of kura_fcrx_c32

# In run k1 the shared delay stage left the leads at 71.8 to 82.7 ps on the wire estimate, and
# routing took the framer's fourth SRAM to 68.6 ps at SS, under the tolerance. The leads are kept
# 5 ps inside it, so that the shared stage goes and each gate gets its own.
set sram_clock_guard 5
