# Placement settings

# target density of the global placer, above the 54% start so that the slices' rows
# and the channels are not drained
set placement_density 0.65
set placement_seed 1

# detailed placement may move a cell this far, in microns
set max_displacement 20
