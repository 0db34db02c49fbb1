source [file join [file dirname [info script]] settings.tcl]

set def_file $env(IMAGE_DEF)
set png_file [file normalize [file rootname $def_file].png]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# cells and macros over the grid, without supply wires and names
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $png_file
