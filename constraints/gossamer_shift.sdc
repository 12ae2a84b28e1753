# Gossamer top scan shift mode

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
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

# Hold every register in shift and every clock gate open, as the tester does.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ring side ports and the ring chain
set ring_chain 15
set ring_inputs [get_ports "ring_in_* scan_in\[$ring_chain\]"]
set ring_outputs [get_ports "ring_out_* scan_out\[$ring_chain\]"]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# every other port at 4 ns
set main_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $ring_inputs $port] < 0 && [get_name $port] ni {rst_n ring_rst_n}} {
        lappend main_inputs $port
    }
}
set main_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $ring_outputs $port] < 0} {
        lappend main_outputs $port
    }
}
set_input_delay {*}$outside -max 4000 $main_inputs
set_input_delay {*}$outside -min 0 $main_inputs
set_output_delay {*}$outside -max 4000 $main_outputs
set_output_delay {*}$outside -min 0 $main_outputs

# clock domain crossings
# Bound every crossing between clk and ring_clk to 1111 ps and drop its hold check, as in functional mode. Commits
# cross as toggles through sync_2ff with the staging held until acknowledged, and no chain mixes the two clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# Both resets assert asynchronously at their reset_sync cells and release through two stages, so only a bound is
# kept and the hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
