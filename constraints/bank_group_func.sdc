# Bank group functional mode

# main clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan off
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Hold scan shift off in functional mode. The flow sets FLOW_SCAN_FREE and leaves both inputs free, so that
    # the shift paths get hold repair as well.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
if {![info exists ::abstract_view]} {
    # Leave the drivers out when writing the abstract, because the timing model would add them to every arc.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request inputs and reset, driven by top registers
set request_inputs [get_ports {west_req_* east_req_* rst_n}]
set_input_delay {*}$outside -max 611 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# return outputs, captured by top registers
set return_outputs [get_ports {west_ret_* east_ret_*}]
set_output_delay {*}$outside -max 611 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# scan ports at 40% of the period, as in shift mode
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 444 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
