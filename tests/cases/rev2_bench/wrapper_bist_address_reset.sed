# the memory wrappers clear the BIST address in reset
# expect A_BIST_ADDR moved between clk edges with A_BIST_EN and A_BIST_MEN high
# run +define+OLR_CONTROLLER_CHECKS +test=reset_write
/always_ff @(posedge bist_clk) begin/,/^  end$/{
s/always_ff @(posedge bist_clk) begin/always_ff @(posedge bist_clk or negedge rst_n) begin\
    if (!rst_n) begin\
      bist_addr_q <= '0;\
    end else begin/
s/^  end$/    end\
  end/
}
