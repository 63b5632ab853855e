# hold repair that pads no end already meeting the margin
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
