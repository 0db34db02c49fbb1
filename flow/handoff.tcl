source [file join [file dirname [info script]] settings.tcl]
# four threads, so that the views can be made beside a sign-off run
set thread_count 4
source [file join [file dirname [info script]] common.tcl]

set view $env(HANDOFF_VIEW)
set output $env(HANDOFF_OUTPUT)
set design $flow_build/final.odb

# abstract
if {$view eq "lef"} {
  file mkdir [file dirname $output]
  read_db $design
  write_abstract_lef -bloat_occupied_layers $output

# parasitics with the flow's rules and with each of the kit's rule sets
} elseif {$view eq "parasitics"} {
  file mkdir $output
  read_libraries slow
  read_db $design

  # the port nets end on the bond pads as special nets and are left out, as in the sign-off
  set signal_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets [sta::find_net [$net getName]]
    }
  }
  set rule_files [dict create flow $rcx_rules]
  dict for {rc rules} $rcx_kit_rules {
    dict set rule_files kit_$rc $rules
  }
  dict for {name rules} $rule_files {
    extract_parasitics -ext_model_file $rules
    write_spef -nets $signal_nets $output/$name.spef
    puts "parasitics $name: $rules"
  }

# timing model of one corner, with only that corner's views loaded
} elseif {[dict exists $handoff_rc $view]} {
  file mkdir [file dirname $output]
  read_libraries $view
  read_liberty [file join [file dirname [info script]] views bondpad_70x70.lib]
  read_db $design
  set cell [[ord::get_db_block] getName]

  # The board's driving cell is left out, because the model would add its
  # delay to every arc and the integrator's own driver would then count twice.
  set ::clock_tree_built 1
  rename set_driving_cell board_set_driving_cell
  proc set_driving_cell {args} {}
  try {
    read_constraints $env(HANDOFF_SDC)
  } finally {
    rename set_driving_cell {}
    rename board_set_driving_cell set_driving_cell
  }

  # an ideal clock would leave the insertion out of every arc
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      error "clock [get_name $clock] of $env(HANDOFF_SDC) is not propagated"
    }
  }

  if {$env(HANDOFF_SPEF) ne ""} {
    read_spef $env(HANDOFF_SPEF)
  }

  set library ${cell}_$view
  if {[info exists env(HANDOFF_LIBRARY)]} {
    set library $env(HANDOFF_LIBRARY)
  }
  write_timing_model -library_name $library -cell_name $cell $output

  # The model writer gives every supply the core voltage of the corner. Take
  # the pads' own supply from the corner's I/O library. A design without pads
  # has none.
  set stream [open $output]
  set model [read $stream]
  close $stream
  if {[string match {*voltage_map("IOVDD"*} $model]} {
    set io_lib [lsearch -inline [set ${view}_libs] *sg13g2_io_*]
    set stream [open $io_lib]
    set io_text [read $stream]
    close $stream
    if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $io_text -> io_voltage]} {
      error "$io_lib gives no iovdd voltage"
    }
    set pattern {voltage_map\("IOVDD", [0-9.]+\)}
    if {[regsub $pattern $model [format {voltage_map("IOVDD", %.2f)} $io_voltage] model] != 1} {
      error "$output has no single IOVDD voltage to set"
    }
    set stream [open $output w]
    puts -nonewline $stream $model
    close $stream
    puts [format "IOVDD %.2f V from %s" $io_voltage $io_lib]
  }

} else {
  error "no hand-off view named $view"
}
