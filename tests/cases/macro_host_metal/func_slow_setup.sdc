# func mode with clk's setup uncertainty at 1.5 ns, past the 0.83 ns of
# setup slack that the straps case keeps at the slow corner
# expect FAIL: setup slack -
# expect in func at slow
# expect host_metal_timing: 1 faults
source constraints/olr_core/func.sdc
set_clock_uncertainty -setup 1.5 [get_clocks clk]
