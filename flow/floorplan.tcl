source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
# The outline is fixed at RTL freeze, so that the eight slices along the spine
# keep one size whatever a repair step adds. The frozen netlist with scan flops
# and taps fills 53% of the rows outside the SRAM band at this size (213.03 x
# 133.11 um, 28,356 um2), and the floorplan check measures that figure again.
# The core is 3,905 sites by 485 rows, inset by four rows on every side.
set die {0 0 213.030 133.110}
set core {1.080 1.080 211.950 132.030}

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(MAKE_TRACKS)
