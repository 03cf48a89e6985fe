# Scan capture mode

set clock_mode capture
set reset_bound_periods 3
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/macros.sdc

# Hold test mode on
# Capture runs with the reset synchronizers bypassed, as in shift.
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable off
# Capture takes functional data at the functional periods.
set_case_analysis 0 [get_ports scan_en]
