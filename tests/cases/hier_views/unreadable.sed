# an attribute loses its colon
# expect expected '('
# expect union_views: FAIL
0,/timing_type : setup_rising;/s/timing_type : setup_rising;/timing_type setup_rising;/
