# Placement settings

# Target density of the global placer. In the compact outline the synthesized cells and macros
# start at 60.5% of the core L, and the first placement fills 55.4% of the free rows (the density
# map of release 3.0's first placement). 0.65 keeps the placer's bins above that, so that the
# slices' rows and the channels are not drained. Global routing of that placement had no
# overflow (19.6% of the tracks used, 0.8% of the die above what detailed routing can fill, at
# the channel beside stage 2's delay line), so neither a higher target nor cell padding is set:
# padding would only raise the density of a die that already starts at 60.5%.
set placement_density 0.65
set placement_seed 1

# setup margin of the repair after placement (ps), clocks still ideal
set place_setup_margin 0

# detailed placement may move a cell this far, in microns
set max_displacement 20
