# tdo_q loads instruction_shift[0], which is 1 after the reset, in test-logic-reset too
# expect Assert failed in jtag_tap: u_release_check.tdo_reset_value
s/end else if (state == SHIFT_IR) begin/end else if (state == SHIFT_IR || state == TEST_LOGIC_RESET) begin/
