# extended-lifetime revision
# Read after the level's own constraints, whose clocks and budgets stay as they are.
set_clock_uncertainty -hold 10 [all_clocks]
# the 70 ps limit is the data nets'; clock pins keep the base limit and the clock rule
set_max_transition 70 -data_path [all_clocks]
