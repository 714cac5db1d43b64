# kura-fcrx scan shift mode

set core_period 10000
set axil_period 10000
set reset_bound 1500
source constraints/clocks.sdc

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The reset ports drive their domains directly while testing, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
