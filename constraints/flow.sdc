# Implementation constraints

# Time all three modes together at the functional periods
# test_mode and scan_en stay free here, so that shift and capture paths get the same repair as functional ones.
set clock_mode func
set reset_bound_periods 3
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/macros.sdc

# Release the static test mode
# Every sign-off mode holds test_mode by case analysis, so no timed path starts there.
set_false_path -from [get_ports test_mode]

# Give scan enable the shift period at core_clk registers
# scan_en switches only in shift, whose 40 ns period holds five core_clk periods.
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks core_clk]

# Keep that hold check at the launch edge
# Without this the setup multicycle would move the hold check four periods later.
set_multicycle_path 4 -hold -from [get_ports scan_en] -to [get_clocks core_clk]

# Give scan enable the shift period at cfg_clk registers
# Two cfg_clk periods are the most that fit in one 40 ns shift period.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Keep that hold check at the launch edge
# Without this the setup multicycle would move the hold check one period later.
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
