# Floorplan settings

# outline: an L whose north-east notch holds the carrier's final decimator
# The die area limit of the compact grade (die_area_um2, 30,400 um2) sets the outline: the outline
# step takes the largest box within it. Releases 1.0 to 2.2 were sized instead at a starting
# utilization of 54%, which this limit can't hold (14,666 um2 of cells and macros would need
# about 33,900 um2 of die).
set die_area_max 30400.0
# the starting utilization that this outline gives release 3.0's first synthesis (60.5%), which the
# floorplan check's utilization window starts from
set target_utilization 0.605
# synthesized cells, flops as scan flops, and macros may take at most this share of the core L:
# about 370 um2 above release 3.0's first synthesis
set area_ceiling 0.62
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
