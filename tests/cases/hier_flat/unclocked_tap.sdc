# expect check_setup reports
# The func constraints without the TCK clock, so that the TAP's registers
# have no clock and their paths end unconstrained.
source build/hier/flat/sdc/func/func.sdc
delete_clock [get_clocks jtag_tck]
