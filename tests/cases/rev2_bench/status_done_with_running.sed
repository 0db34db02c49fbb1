# done rises in the cycle that running falls
# expect running fell before done rose
# expect status crossing: running fell at clk edge
# run +define+OLR_CONTROLLER_CHECKS +test=status_crossing
/end else if (done && !mbist_status\[1\]) begin/{n;s/mbist_status\[1\] <= 1'b1;/mbist_status[1:0] <= 2'b10;/}
