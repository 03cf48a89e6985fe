# Functional mode

set clock_mode func
set reset_bound_periods 1
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/macros.sdc

# Hold test mode off
# In functional mode the test controls stay low, which selects the reset synchronizers and the functional data path.
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable off
# In functional mode scan_en stays low, so scan flops take functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
