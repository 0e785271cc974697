# ROUTED LAYOUT WITH FRESH CONSTRAINTS
# The flow's own SDC keeps the register that the port budgets counted from
# after the tree, whose clk arrives 5.6 ps after the mean at FF once the layout
# is extracted (run hold-3), so every clk input path read that much more hold
# slack than in sign-off. A session that times the extracted layout therefore
# loads the database without that SDC and reads the constraints afresh once
# the parasitics are in, without the flow's link margins.
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [info script]]

proc load_routed {odb} {
  source_env_var_if_exists PLATFORM_TCL
  uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
  read_db $::env(RESULTS_DIR)/$odb
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
}

proc constrain_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  uplevel #0 [list source [file join $::flow_dir idd_slice_flow.sdc]]
  set_propagated_clock [all_clocks]
  foreach entry [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $entry ,] clock label
    utl::info FLW 975 "$clock port budgets count from $label"
  }
}
