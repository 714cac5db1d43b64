# Floorplan settings of kura_fcrx_c32

# The derivative keeps release 3.0's outline, so its 32 contexts start fuller: its first synthesis
# gives 62,925 cells of 10,690 um2 (flops as scan flops) and 4,963 um2 of macros, 64.7% of the
# core L against 3.0's 60.5%.
set target_utilization 0.647
# about 320 um2 above that synthesis
set area_ceiling 0.66
# taps, clock tree and repair buffers added 3.5 points to release 3.0's start
set utilization_growth 0.08

# The register region takes in the top arm west of the framer row, which release 3.0 left
# nearly empty, for the state that the 16 added contexts and loops bring.
set register_region_west_arm 1
set register_region_share 0.90
