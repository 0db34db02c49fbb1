# the tie-high cell of version bit 29 made a tie-low one, which reads version 0
# and differs from the placed layout
# expect version bit 29 reads 0 from u_jtag_tap.u_revision.u_bit_28 (sg13g2_tielo), but revision 2 needs 1
# expect u_jtag_tap.u_revision.u_bit_28 is sg13g2_tielo, but sg13g2_tiehi in
s/^\( *- u_jtag_tap\.u_revision\.u_bit_28\) sg13g2_tiehi /\1 sg13g2_tielo /
s/( u_jtag_tap\.u_revision\.u_bit_28 L_HI )/( u_jtag_tap.u_revision.u_bit_28 L_LO )/
