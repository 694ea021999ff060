source constraints/segment_lsu.shift.sdc

# A setup uncertainty of 9.5 ns leaves no shift path its 10 ns cycle.
set_clock_uncertainty -setup 9500 [all_clocks]
