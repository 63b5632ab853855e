# bad input of the hold uncertainty check, the revision constraints with the base revision's 5 ps
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 70 -data_path [all_clocks]
