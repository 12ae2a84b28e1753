# deliberate test bug: doubles every cell delay inside one partition copy, for the flat timing check
# (make check-flat-timing FLAT_EXTRA_SDC=tests/faults/flat_slow_partition.sdc must fail at the slow corner).

set_timing_derate -late 2.0 -cell_delay [get_cells u_bank_group_1/*]
