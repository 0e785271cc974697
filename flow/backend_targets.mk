FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.sha1 $(addprefix $(FLOW_ROOT)/flow/, \
  backend.mk scan_stitch.tcl scan_enable_tree.tcl cts_setup.tcl cts_repair.tcl port_skew.tcl \
  scan_restitch.tcl link_margin.tcl corner_report.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha1 $(FLOW_ROOT)/flow/route_report.tcl
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/route.sha1 $(addprefix $(FLOW_ROOT)/flow/, \
  final_setup.tcl eco_swap.tcl eco_search.tcl extracted_session.tcl final_timing.tcl \
  final_corner_timing.tcl)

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
# GDS, LEF abstract, netlist, SPEF at each sign-off corner, stand-alone
# constraints for each mode and timing models of each mode at SS and FF, in
# build/views. Each corner and each mode gets an OpenROAD session of its own.
# The model constraints come first. The shift models and the mode constraints
# follow the corners, since they read the corners' SPEFs.
VIEWS = $(FLOW_ROOT)/build/views
VIEWS_CHECK = $(FLOW_ROOT)/build/views-check
VIEWS_THREADS = 8
views_session = cd $(FLOW_ROOT) && VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS) \
  FLOW_HOME=$(FLOW_HOME) $(1) openroad -no_init -exit -threads $(VIEWS_THREADS) flow/$(2) \
  > $(VIEWS)/views_$(3).log 2>&1 || { tail -n 20 $(VIEWS)/views_$(3).log; exit 1; }

views: finish
	mkdir -p $(VIEWS)
	$(call views_session,VIEWS_MODE=model,views_sdc.tcl,model)
	$(call views_session,VIEWS_MODE=shift_model,views_sdc.tcl,shift_model)
	$(call views_session,VIEWS_CORNER=slow,views.tcl,slow)
	$(call views_session,VIEWS_CORNER=typical,views.tcl,typical)
	$(call views_session,VIEWS_CORNER=fast,views.tcl,fast)
	$(call views_session,VIEWS_CORNER=slow VIEWS_MODE=shift,views.tcl,shift_slow)
	$(call views_session,VIEWS_CORNER=fast VIEWS_MODE=shift,views.tcl,shift_fast)
	$(call views_session,VIEWS_MODE=func,views_sdc.tcl,func)
	$(call views_session,VIEWS_MODE=shift,views_sdc.tcl,shift)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/idd_slice.gds

# Each check and self-test is a target of its own, so that make -k runs them all.
VIEWS_CHECKS = views-check-lef views-check-lef-selftest views-check-slow views-check-fast views-check-selftest \
  views-check-shift-slow views-check-shift-fast views-check-shift-selftest
.PHONY: views-check $(VIEWS_CHECKS)

views-check: $(VIEWS_CHECKS)

views-check-lef:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/check_lef.py $(VIEWS)/idd_slice.lef $(FLOW_RESULTS)/6_final.def doc/interface.rst

views-check-lef-selftest:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/check_lef.py --selftest $(VIEWS)/idd_slice.lef $(FLOW_RESULTS)/6_final.def doc/interface.rst

views-check-slow views-check-fast: views-check-%:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/compare_models.py --views $(VIEWS) --work $(VIEWS_CHECK) --corner $*

views-check-selftest:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/compare_models.py --views $(VIEWS) --work $(VIEWS_CHECK) --corner slow --selftest

views-check-shift-slow views-check-shift-fast: views-check-shift-%:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/compare_models.py --views $(VIEWS) --work $(VIEWS_CHECK) --mode shift --corner $*

views-check-shift-selftest:
	cd $(FLOW_ROOT) && $(PYTHON) tests/views/compare_models.py --views $(VIEWS) --work $(VIEWS_CHECK) --mode shift --corner slow --selftest

# ROUTED LAYOUT PICTURE
picture-routed: finish
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_PNG=$(FLOW_ROOT)/runs/routed.png klayout -zz -r $(FLOW_ROOT)/flow/layout_picture.py
