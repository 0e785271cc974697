# The stock report reads the SPEF once for every corner, which leaves fast-corner
# hold a few ps off, so each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] link_margin_clear.tcl]

source [file join [file dirname [info script]] corner_report.tcl]
corner_report $::env(REPORTS_DIR)/6_corner_timing.rpt
