source [file join [file dirname [info script]] settings.tcl]
# four threads, so that the views can be made beside a sign-off run
set thread_count 4
source [file join [file dirname [info script]] common.tcl]

set view $env(HANDOFF_VIEW)
set output $env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]

# abstract
if {$view eq "lef"} {
  read_db $flow_build/final.odb
  write_abstract_lef -bloat_occupied_layers $output
} else {
  if {$view ni {slow typical fast}} {
    error "no corner named $view"
  }

  # libraries of this corner alone
  set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  foreach master $sram_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  read_libraries $view
  read_liberty [file join [file dirname [info script]] views bondpad_70x70.lib]
  read_db $flow_build/final.odb

  # The board's driving cell is left out, because the model would add its
  # delay to every arc and the integrator's own driver would then count twice.
  set ::clock_tree_built 1
  rename set_driving_cell board_set_driving_cell
  proc set_driving_cell {args} {}
  try {
    read_constraints $env(FUNC_SDC)
  } finally {
    rename set_driving_cell {}
    rename board_set_driving_cell set_driving_cell
  }

  # Every corner reads the one SPEF, because the flow extracts once with the
  # kit's nominal rules.
  read_spef $flow_build/final.spef

  # timing model
  write_timing_model -library_name olr_chip_$view -cell_name olr_chip $output
}
