source [file join [file dirname [info script]] .. flow settings.tcl]

set mode_sdc $env(SDC_MODE_FILE)
set output $env(SDC_OUTPUT)

# routed macro with the sign-off's libraries and parasitics of one corner
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $env(SDC_LIBERTY) {
  read_liberty $lib
}
read_def $env(SDC_DEF)
read_spef $env(SDC_SPEF)

# port delays take their reference registers once the tree is built
set ::clock_tree_built 1
read_sdc $mode_sdc

file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 6 $output
puts "written $output from $mode_sdc"
