# kura-fcrx layout constraints

set core_period 1000
set axil_period 2000
set reset_bound 1500
source constraints/clocks.sdc

# scan_en and test_mode stay free here, unlike in the mode files, so that
# placement and repair see the scan and bypass paths at the functional clock.
source constraints/interfaces.sdc

# test_mode is held still in every mode, so its paths through the reset bypass to
# the ready outputs are not timed as if it switched at the functional clock.
set_false_path -from [get_ports test_mode]
