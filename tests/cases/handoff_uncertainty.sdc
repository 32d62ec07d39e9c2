# Bad case: read after a hand-off SDC, it raises the setup uncertainty of
# every clock from 27 to 30 ps.
set_clock_uncertainty -setup 30 [all_clocks]
