# the schedule's gate opens in the drain phase, after its load at the switch
# expect Verdict: NOT-EQUIVALENT
s/\.enable      ((phase == PHASE_SWITCH) | ~rst_n)/.enable      ((phase == PHASE_DRAIN) | ~rst_n)/
