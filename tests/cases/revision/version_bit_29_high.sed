# bit 29 moved to a tie-high cell, as a metal revision would do it
# expect Verdict: NOT-EQUIVALENT
s/^  sg13g2_tielo u_bit_29 (/  sg13g2_tiehi u_bit_29 (/
/u_bit_29/,/);/s/\.L_LO (/.L_HI (/
