# extended-lifetime revision
# Read after the level's own constraints, whose clocks and budgets stay as they are.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 70 [current_design]
