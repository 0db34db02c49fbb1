# a CLEAR in the cycle of the set wins over it
# expect CLEAR in the cycle of the set left swap taken clear
s/swap_taken <= swaps\[0\] != swap_seen || (swap_taken && !clear_command);/swap_taken <= !clear_command \&\& (swaps[0] != swap_seen || swap_taken);/
