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
  read_handoff_libraries $view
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

  set library ${cell}_$view
  if {[info exists env(HANDOFF_LIBRARY)]} {
    set library $env(HANDOFF_LIBRARY)
  }

  # one model with early and late delays in pairs of groups
  if {![info exists env(HANDOFF_KIND)]} {
    if {$env(HANDOFF_SPEF) ne ""} {
      read_spef $env(HANDOFF_SPEF)
    }
    write_timing_model -library_name $library -cell_name $cell $output

  # The early or the late view. A host's driver charges the model's pin as one
  # lumped capacitance, which is slower than the same driver into the port's
  # RC net, so the port net's own wire delay is left out of the arcs that it
  # starts on their early side: the clock ports' nets for setup and earliest
  # clock-to-output, the other inputs' nets for hold. Two models are written
  # and each pin of the view is taken from the one that lumps the right nets.
  } else {
    set kind $env(HANDOFF_KIND)
    if {$kind ni {early late}} {
      error "no view kind named $kind"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set clock_ports [lsort -unique $clock_ports]
    set other_inputs {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input" && $name ni $clock_ports} {
        lappend other_inputs $name
      }
    }
    set models $env(HANDOFF_MODELS)
    file mkdir $models
    foreach {lumped spef expected} [list clocks $env(HANDOFF_CLOCKS_LUMPED_SPEF) $clock_ports \
                                        inputs $env(HANDOFF_INPUTS_LUMPED_SPEF) [lsort $other_inputs]] {
      set stream [open $spef]
      set head [read $stream 4096]
      close $stream
      if {![regexp {// lumped port nets: ([^\n]*)} $head -> ports] || [lsort $ports] ne $expected} {
        error "$spef does not lump the nets of exactly [join $expected {, }]"
      }
      read_spef $spef
      write_timing_model -library_name $library -cell_name $cell $models/$lumped.lib
      puts "model with the $lumped lumped: $models/$lumped.lib from $spef"
    }
    set guard 0.0
    if {[info exists handoff_view_guard]} {
      set guard $handoff_view_guard
    }
    puts [exec python3 [file join [file dirname [info script]] .. scripts timing_view.py] --kind $kind \
      --clocks-lumped $models/clocks.lib --inputs-lumped $models/inputs.lib --guard $guard --output $output]
  }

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
