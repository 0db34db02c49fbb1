source [file join [file dirname [info script]] .. flow settings.tcl]

set lef $env(ABSTRACT_LEF)
set output $env(ABSTRACT_OUTPUT)
set cell olr_chip
file mkdir [file dirname $output]

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "$lef has no macro $cell"
}

# outline and pin shapes in microns, one line each
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lines [list [format "size %.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]]
foreach mterm [$master getMTerms] {
  set use [string tolower [$mterm getSigType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend lines [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] $use [$layer getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}
set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
puts "$lef: [llength [$master getMTerms]] pins of $cell written to $output"
