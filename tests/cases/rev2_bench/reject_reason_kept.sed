# CLEAR clears REJECT bit 7 but leaves the reason
# expect REJECT 01, expected 00
/if (clear_command) begin/,/end/{/reject_reason <= 4'd0;/d}
