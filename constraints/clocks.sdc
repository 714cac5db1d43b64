# kura-fcrx clocks

# core and configuration clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

# uncertainty, the same in every mode
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# Clock pins must see sharp edges: the tree is built to 60 ps at the slow corner,
# the slew that sign-off allows at the typical one.
set_max_transition -clock_path 60 [all_clocks]
