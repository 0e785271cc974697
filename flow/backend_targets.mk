FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.sha1 $(addprefix $(FLOW_ROOT)/flow/, \
  backend.mk scan_stitch.tcl scan_enable_tree.tcl cts_setup.tcl cts_repair.tcl port_skew.tcl corner_report.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha1 $(FLOW_ROOT)/flow/route_report.tcl
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/route.sha1 $(addprefix $(FLOW_ROOT)/flow/, \
  final_setup.tcl eco_swap.tcl eco_search.tcl final_timing.tcl)

.PHONY: cts route finish views picture-routed

cts: place
	@$(call stage,keep,cts,4_,$(FLOW_CTS_INPUTS))
	$(FLOW_MAKE) cts
	@$(call stage,save,cts,4_,$(FLOW_CTS_INPUTS))

route: cts
	@$(call stage,keep,route,5_,$(FLOW_ROUTE_INPUTS))
	$(FLOW_MAKE) route
	@$(call stage,save,route,5_,$(FLOW_ROUTE_INPUTS))

finish: route
	@$(call stage,keep,finish,6_,$(FLOW_FINISH_INPUTS))
	$(FLOW_MAKE) finish
	@$(call stage,save,finish,6_,$(FLOW_FINISH_INPUTS))

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, constraints by mode and a timing model at
# each corner, in build/views. Each timing model is written in a session of its own.
VIEWS = $(FLOW_ROOT)/build/views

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

# ROUTED LAYOUT PICTURE
picture-routed: finish
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_PNG=$(FLOW_ROOT)/runs/routed.png klayout -zz -r $(FLOW_ROOT)/flow/layout_picture.py
