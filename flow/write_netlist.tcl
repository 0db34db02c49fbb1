source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_db $env(NETLIST_DB)
write_verilog $env(NETLIST_OUT)
