# Scan shift mode

set clock_mode shift
set reset_bound_periods 1
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/macros.sdc

# Hold test mode on
# Shift runs with the reset synchronizers bypassed, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable on
# Shift selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
