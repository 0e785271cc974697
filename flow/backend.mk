# CLOCK TREE
# Scan chains are stitched on the placed netlist ahead of the tree. The tree's
# own timing repair is replaced by one that first reads the constraints again.
export PRE_CTS_TCL = $(IDD_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(IDD_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Hold is repaired at the fast corner with a margin for flat timing at the top.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Synthesis, floorplan and placement stay at the slow corner alone, so both
# corners are loaded only from the tree on.
BACKEND_STEPS = do-4_1_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-6_1_fill do-6_report
$(BACKEND_STEPS): export CORNERS = slow fast

# Repair leaves 10% of every slew limit for the extracted wires. With none, the
# scan_en fanout left global route within its limit and reached 0.3234 ns
# against 0.32 ns once extracted (run release-1).
$(BACKEND_STEPS): export SLEW_MARGIN = 10

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(IDD_ROOT)/flow/route_report.tcl

# HOLD ECO
# The final report first mends the last hold misses on the routed database.
# ORFS clears its own variables outside their stages, so the hook gets a copy.
export IDD_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# FINISHING
# The kit has no layout for its fakeram SRAMs, so the GDS keeps an empty cell
# under that name.
export GDS_ALLOW_EMPTY = DFFHQN[VH][24].*|fakeram_256x64
export PRE_FINAL_REPORT_TCL = $(IDD_ROOT)/flow/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(IDD_ROOT)/flow/final_timing.tcl
