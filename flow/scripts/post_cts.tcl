# Repair after the clock tree

# Connect the memory clocks again, as the level wants them
source $::env(MEMORY_CLOCK_TCL)

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
