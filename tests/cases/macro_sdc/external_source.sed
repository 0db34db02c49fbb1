# the port budgets taken again from the sign-off's procedures
# expect reads another file: source /opt/signoff/sdc.tcl
# expect calls the sign-off's port budget procedures
# expect not timed: the constraints are not self-contained
/^set_units /a\
source /opt/signoff/sdc.tcl\
set clk_outside [at_mean_arrival clk]
