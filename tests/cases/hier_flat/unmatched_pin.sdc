# expect constraint matches nothing: get_pins u_core.u_fifo_bank0.u_macro/A_BIST_EN
# The flat chip's name of an SRAM's BIST select, left as it is: in the linked
# netlist the same pin lies under the instance u_core.
source constraints/func.sdc
set_case_analysis 0 [get_pins u_core.u_fifo_bank0.u_macro/A_BIST_EN]
