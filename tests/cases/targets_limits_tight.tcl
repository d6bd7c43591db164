# limits below what any placed database of this design reaches: every SLVT cell and every hold buffer
# is over, so the targets check must fail on slvt_cells_pct and hold_buffer_area_pct
set skew_limit_ps 80
set insertion_limit_ps 350
set hold_buffer_limit_pct 0
set slvt_limit_pct 0
set floorplan_utilization_pct 52
set utilization_tolerance_pct 2
