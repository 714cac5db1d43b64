# kura-fcrx scan shift mode

set core_period 10000
set axil_period 10000
set reset_bound 1500
set reset_bypass_to_ports 1
source constraints/clocks.sdc

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The reset ports drive their domains directly while testing, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc

# In test mode the tester drives the resets like any other input, in step with the
# shift clocks, so they get input delays here and the bypassed paths are timed.
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$axil_outside -max 300 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0 [get_ports axil_rst_n]
