# kura-fcrx layout constraints

set core_period 900
set axil_period 1800
set reset_bound 1500
set reset_bypass_to_ports 1
source constraints/clocks.sdc

# scan_en and test_mode stay free here, unlike in the mode files, so that
# placement and repair see the scan and bypass paths at the functional clock.
source constraints/interfaces.sdc

# test_mode is held still in every mode, so its paths through the reset bypass to
# the ready outputs are not timed as if it switched at the functional clock.
set_false_path -from [get_ports test_mode]

# scan_en changes only between shift cycles, whose clocks run at the shift mode's
# 100 MHz, and each mode holds it constant (0 in func, 1 in shift), so no mode times
# it at the functional clock. Its paths to the scan flops' and clock gates' test
# enables are bounded here by the shift period less its input budget, rather than by
# the functional period, so that placement and repair build its tree for slew and load
# alone. The scan data paths through the scan muxes stay timed at the functional clock.
set shift_period 10000
set_max_delay [expr {$shift_period - 300}] -from [get_ports scan_en]
