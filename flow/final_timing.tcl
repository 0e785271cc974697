# The stock report times the layout with the flow's SDC, so the corner report
# comes from a session of its own that reads the constraints afresh.
set report [file join [file dirname [info script]] final_corner_timing.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -exit -threads $::env(NUM_CORES) $report >@ stdout 2>@ stderr
