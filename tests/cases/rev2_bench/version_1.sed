# the tie cells drive the version bits of revision 1
# expect IDCODE 10d50001 after jtag_trst_n
s/(version\[29\])/(version[99])/
s/(version\[28\])/(version[29])/
s/(version\[99\])/(version[28])/
