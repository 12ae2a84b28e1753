# deliberate test bug: puts the partition's banks back on the global 5% derate, for the flat timing check
# (the check must report their clock-to-output derate under 1.10 and fail).

set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x128]
