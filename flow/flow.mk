FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/idd_slice/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 has no scan twin, and RVT is loaded only for the RTL's clock gate cell.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Runs repeat exactly only at one thread count.
FLOW_THREADS ?= 8

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ORFS tracks neither the constraints read by the flow SDC nor the settings and
# hooks, and it goes by dates. Each stage is kept or redone by the content of
# its inputs, the previous stage's stamp among them.
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(FLOW_ROOT)/flow/flow.mk \
  $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/idd_slice_flow.sdc $(FLOW_ROOT)/constraints/idd_slice_func.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha1 $(addprefix $(FLOW_ROOT)/flow/, \
  floorplan.tcl scan_swap.tcl pins.tcl macros.tcl pdn.tcl floorplan_checks.tcl)
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha1 $(FLOW_ROOT)/flow/place_checks.tcl
stage = bash $(FLOW_ROOT)/flow/stage.sh $(1) $(FLOW_WORK) $(2) $(3) $(4)

.PHONY: synth floorplan place early check-floorplan flow-clean picture

synth:
	@$(call stage,keep,synth,1_,$(FLOW_SYNTH_INPUTS))
	$(FLOW_MAKE) synth
	@$(call stage,save,synth,1_,$(FLOW_SYNTH_INPUTS))

floorplan: synth
	@$(call stage,keep,floorplan,2_,$(FLOW_FLOORPLAN_INPUTS))
	$(FLOW_MAKE) floorplan
	@$(call stage,save,floorplan,2_,$(FLOW_FLOORPLAN_INPUTS))

place: floorplan
	@$(call stage,keep,place,3_,$(FLOW_PLACE_INPUTS))
	$(FLOW_MAKE) place
	@$(call stage,save,place,3_,$(FLOW_PLACE_INPUTS))

early: place
	signoff run signoff/idd_slice.toml --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit -threads 8 flow/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# LAYOUT PICTURE
# The placed cells coloured by unit, with the SRAMs and the port registers, from
# a unit map that OpenROAD writes and KLayout draws.
picture: place
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$(FLOW_RESULTS)/3_place.odb UNIT_MAP=$(FLOW_WORK)/unit_map.txt \
	  openroad -no_init -exit flow/unit_map.tcl
	UNIT_MAP=$(FLOW_WORK)/unit_map.txt LAYOUT_PNG=$(FLOW_ROOT)/runs/placed.png klayout -zz -r $(FLOW_ROOT)/flow/unit_picture.py
