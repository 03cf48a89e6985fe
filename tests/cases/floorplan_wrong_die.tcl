# Floorplan settings with an outline two sites wider than the frozen one

source flow/settings.tcl

# Widen the die by two sites
set die_width [expr {$die_width + 0.96}]
