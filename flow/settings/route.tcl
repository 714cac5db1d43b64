# Routing settings

# clock nets above the register pins stay on the upper signal layers
set clock_layers M4-M7

# share of each layer's tracks that global routing keeps back for the detailed router
# Kept from release 2.2 in the compact outline: global routing of the first layouts there had no
# overflow with these, and detailed routing ended with no marker once the SRAM pin columns were
# off the M5 tracks, so the router needs no larger reserve.
set layer_adjustments {M2 0.0 M3 0.1 M4 0.0 M5 0.05 M6 0.0 M7 0.05}

# rounds of rip-up and reroute that global routing may spend on overflow
set congestion_iterations 100

# repair on global routes (ps)
set route_setup_margin 10
set route_hold_margin 5

# detailed routing
set router_iterations 64
set router_seed 1
# rounds in which the nets at the router's markers are routed again from their guides
set marker_reroute_rounds 2
