# FINAL TIMING
# Sourced in a session of its own by final_timing.tcl.
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] extracted_session.tcl]
load_routed 6_final.odb
constrain_extracted $::env(RESULTS_DIR)/6_final.spef
corner_report $::env(REPORTS_DIR)/6_corner_timing.rpt
