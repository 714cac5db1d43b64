# Pin settings

# The west edge and the notch's inner edge are vertical, so their pins are on M4,
# whose wires run east-west away from the edge; the south edge takes M5, which runs north.
set vertical_edge_layer M4
set horizontal_edge_layer M5

# pin shapes reach this far into the die
set pin_depth 0.192

# clearance from corners, macros and halos along an edge, in microns
set pin_clearance 1.0

# share of the stretch west of the bin buffer that the configuration port takes
set config_share 0.75

# Around each pin end on the notch's inner edge, the notch's blockages on the pin layer
# leave a window this deep and this far above and below the pin: the M4 spacing to a
# wide shape, which also covers the end-of-line spacing and keep-out
set notch_pin_clearance 0.072
