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

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, constraints by mode and a timing model at
# each corner, in build/views. Each timing model is written in a session of its own.
VIEWS = $(FLOW_ROOT)/build/views

.PHONY: views
views: finish
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  cd $(FLOW_ROOT) && VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 8 flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/idd_slice.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/idd_slice.spef
	cp $(FLOW_ROOT)/constraints/idd_slice_func.sdc $(FLOW_ROOT)/constraints/idd_slice_shift.sdc $(VIEWS)/
