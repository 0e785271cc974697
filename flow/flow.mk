FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/idd_slice/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 has no scan twin, and RVT is loaded only for the RTL's clock gate cell.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ORFS tracks neither the constraints read by the flow SDC nor the settings and
# hooks, so a newer one restarts the first stage that reads it. A change to the
# synthesis settings needs flow-clean.
FLOW_CONSTRAINTS = $(FLOW_ROOT)/flow/idd_slice_flow.sdc $(FLOW_ROOT)/constraints/idd_slice_func.sdc
FLOW_SETTINGS = $(FLOW_ROOT)/flow/config.mk $(addprefix $(FLOW_ROOT)/flow/, \
  floorplan.tcl scan_swap.tcl pins.tcl macros.tcl pdn.tcl floorplan_checks.tcl)
FLOW_PLACE_HOOKS = $(FLOW_ROOT)/flow/place_checks.tcl
restart_if_newer = if [ -e $(1) ] && [ -n "$$(find $(2) -newer $(1))" ]; then rm -f $(1); fi

.PHONY: synth floorplan place early check-floorplan flow-clean picture

synth:
	@$(call restart_if_newer,$(FLOW_RESULTS)/1_synth.odb,$(FLOW_CONSTRAINTS))
	$(FLOW_MAKE) synth

floorplan: synth
	@$(call restart_if_newer,$(FLOW_RESULTS)/2_1_floorplan.odb,$(FLOW_SETTINGS))
	$(FLOW_MAKE) floorplan

place: floorplan
	@$(call restart_if_newer,$(FLOW_RESULTS)/3_5_place_dp.odb,$(FLOW_PLACE_HOOKS))
	$(FLOW_MAKE) place

early: place
	signoff run signoff/idd_slice.toml --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit -threads 8 flow/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# LAYOUT PICTURE
# KLayout renders the placed database from a DEF, because the GUI's own
# image writer fails without a display.
picture: place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' | openroad -no_init -exit
	LAYOUT_DEF=$(FLOW_WORK)/3_place.def LAYOUT_PNG=$(FLOW_ROOT)/runs/placed.png klayout -zz -r $(FLOW_ROOT)/flow/layout_picture.py
