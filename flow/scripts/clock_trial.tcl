# Clock branches of the top with local buffers for far clk registers, for the trial variant (make gossamer-clock-trial)
source $::env(PROJECT_ROOT)/flow/scripts/gossamer_clock.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_leaf_buffers.tcl
