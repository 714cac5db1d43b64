# kura-fcrx functional mode

set core_period 900
set axil_period 1800
set reset_bound 600
set reset_bypass_to_ports 0
source constraints/clocks.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
