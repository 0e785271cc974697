# ORFS tracks none of these hooks, so a newer one restarts the stage that reads it.
BACKEND_CTS_HOOKS = $(addprefix $(FLOW_ROOT)/flow/, backend.mk scan_stitch.tcl cts_setup.tcl cts_repair.tcl)
BACKEND_FINISH_HOOKS = $(addprefix $(FLOW_ROOT)/flow/, final_setup.tcl final_timing.tcl)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/idd_slice/base

.PHONY: cts route finish

cts: place
	@$(call restart_if_newer,$(FLOW_RESULTS)/4_1_cts.odb,$(BACKEND_CTS_HOOKS))
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

finish: route
	@$(call restart_if_newer,$(FLOW_LOGS)/6_report.log,$(BACKEND_FINISH_HOOKS))
	$(FLOW_MAKE) finish
