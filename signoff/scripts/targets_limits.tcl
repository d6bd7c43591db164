# targets of the specification that signoff does not measure
set skew_limit_ps 80
set insertion_limit_ps 350
set hold_buffer_limit_pct 10
set slvt_limit_pct 28
set floorplan_utilization_pct 52
set utilization_tolerance_pct 2
