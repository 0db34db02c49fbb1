rev2 +test=rev2 +window=narrow
reset_write +test=reset_write
status_crossing_2 +test=status_crossing +define+OLR_MBIST_ENGINES=2
status_crossing_3 +test=status_crossing +define+OLR_MBIST_ENGINES=3
status_crossing_4 +test=status_crossing +define+OLR_MBIST_ENGINES=4
status_crossing_5 +test=status_crossing +define+OLR_MBIST_ENGINES=5
