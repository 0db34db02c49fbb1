# the schedule's gate opens in the drain phase, after its load at the switch
# expect Verdict: NOT-EQUIVALENT
s/\.enable      ((phase == PHASE_SWITCH) | /.enable      ((phase == PHASE_DRAIN) | /
