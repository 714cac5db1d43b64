# Floorplan settings

# outline: an L whose north-east notch holds the carrier's final decimator
set target_utilization 0.54
# synthesized cells, flops as scan flops, and macros may take at most this share of the core L
set area_ceiling 0.545
set aspect_ratio 1.5
set notch_width_share 0.35
set notch_height_share 0.50

# core inset from the die edge, four rows and twenty sites
set core_margin 1.08

set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# signals on M2 to M7 (M1 holds the cell pins and rails), supplies alone on M8 and M9
set signal_layers M2-M7
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
