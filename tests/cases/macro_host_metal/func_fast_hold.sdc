# func mode with clk's hold uncertainty at 0.3 ns, past the 0.095 ns of hold
# slack that the straps case keeps at the fast corner
# expect FAIL: hold slack -
# expect in func at fast
# expect host_metal_timing: 1 faults
source constraints/olr_core/func.sdc
set_clock_uncertainty -hold 0.3 [get_clocks clk]
