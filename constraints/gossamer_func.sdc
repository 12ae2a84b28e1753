# Gossamer top functional mode

# main clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile macros have a typical view only, so they are derated by 10%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# scan off
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Hold scan shift off in functional mode. The flow sets FLOW_SCAN_FREE and leaves both inputs free, so that
    # the shift paths get hold repair as well.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports core_* -filter "direction == output"]
set_load 10 [get_ports {fabric_* ring_out_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# compute-core interface
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$outside -max 390 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 330 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# fabric links
set fabric_inputs [get_ports fabric_* -filter "direction == input"]
set fabric_outputs [get_ports fabric_* -filter "direction == output"]
set_input_delay {*}$outside -max 500 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports at 40% of the period, as in shift mode
set ring_chain 15
set main_scan_inputs [get_ports {scan_en test_mode}]
set main_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain == $ring_chain} continue
    lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 444 $main_scan_inputs
set_input_delay {*}$outside -min 0 $main_scan_inputs
set_output_delay {*}$outside -max 444 $main_scan_outputs
set_output_delay {*}$outside -min 0 $main_scan_outputs

# ring chain
set_input_delay {*}$ring_outside -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# clock domain crossings
# Bound every crossing between clk and ring_clk to one clk period and drop its hold check. Commits cross as request
# and acknowledge toggles through sync_2ff, and the staging registers stay stable until the acknowledge returns, so
# the bound only has to keep the bits of one transfer within a cycle of each other.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan enable in the flow
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    # Cut the free scan_en from the ring_clk registers, where the flow would bound it as a crossing from clk.
    # The tester changes scan_en only between shift and capture, with both clocks stopped.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

    # Start scan_en and test_mode at the clock edge. Sign-off holds both at 0 in this mode and bounds them at 4 ns
    # of the 10 ns shift period, so the flow's 444 ps budget on the 1.111 ns clock would only make repair work on
    # the scan-enable tree.
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
}

# asynchronous resets
# Both resets assert asynchronously at their reset_sync cells and release through two stages, so only a bound to one
# clk period is kept and the hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
