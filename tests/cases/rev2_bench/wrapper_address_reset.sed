# the memory wrappers clear the functional address in reset
# expect u_table_bank1: A_ADDR, A_DIN or A_BM moved between clk edges with A_MEN high
# expect under a reset that cut a write to word
# run +define+OLR_CONTROLLER_CHECKS +test=reset_write
/always_ff @(posedge input_clk) begin/,/^  end$/{
s/always_ff @(posedge input_clk) begin/always_ff @(posedge input_clk or negedge rst_n) begin\
    if (!rst_n) begin\
      addr_q <= '0;\
    end else begin/
s/^  end$/    end\
  end/
}
