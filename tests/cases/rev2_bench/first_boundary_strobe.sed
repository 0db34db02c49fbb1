# dsp_strobe and dsp_sync sampled at boundary 0 are acted on
# expect dsp_strobe held into boundary 0: SYMBOLS 1 ERRORS 00, expected 0 and 0
# expect dsp_sync held into boundary 0: SYMBOLS 0 ERRORS 10, expected 0 and 0
s/slot_first <= slot_last && slots_running;/slot_first <= slot_last;/
