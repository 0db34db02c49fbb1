# jtag_trst_n puts the controller in run-test-idle instead of test-logic-reset
# expect Assert failed in jtag_tap: u_release_check.reset_state_held
s/state     <= TEST_LOGIC_RESET;/state     <= RUN_TEST_IDLE;/
