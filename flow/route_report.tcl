# GLOBAL ROUTE TIMING
# The stock metrics are skipped, so both corners are reported here on the
# global-route parasitics.
source [file join [file dirname [info script]] corner_report.tcl]
corner_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
