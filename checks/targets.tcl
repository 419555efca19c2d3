# CLOCK TARGETS (ps)
set insertion_limit 595
set divided_limit 714
set skew_limit 80
set hierarchy_skew_limit 100
set crossing_skew_limit 80
set pipe_register_offset_limit 15
