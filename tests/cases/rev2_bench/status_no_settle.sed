# the status groups change in consecutive cycles
# expect status crossing: done rose at clk edge
# run +define+OLR_CONTROLLER_CHECKS +test=status_crossing
s/status_settle\( *\)<= 1'b1;/status_settle\1<= 1'b0;/
