# Layout stages through placement, included by the top Makefile

LAYOUT_DIR := $(BUILD)
LAYOUT_SCRIPTS := flow/setup.tcl
OPENROAD ?= openroad

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR

FLOORPLAN_DB := $(LAYOUT_DIR)/floorplan/$(DESIGN).odb
SCAN_DB := $(LAYOUT_DIR)/scan/$(DESIGN).odb
PDN_DB := $(LAYOUT_DIR)/pdn/$(DESIGN).odb
PLACE_DB := $(LAYOUT_DIR)/place/$(DESIGN).odb
PLACED_DEF := $(LAYOUT_DIR)/place/$(DESIGN).def
PLACE_PICTURE := $(LAYOUT_DIR)/place/$(DESIGN).png
CTS_DB := $(LAYOUT_DIR)/cts/$(DESIGN).odb

.PHONY: floorplan scan pdn place cts layout-picture check-floorplan

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
layout-picture: $(PLACE_PICTURE)

# $(call run_stage,SCRIPT,LOG) runs one stage script and shows the log's tail when it fails
run_stage = $(PNR) $1 > $2 2>&1 || { tail -30 $2; exit 1; }

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	NETLIST=$(SYNTH_NETLIST) $(call run_stage,flow/floorplan.tcl,$(dir $@)floorplan.log)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	$(call run_stage,flow/scan_swap.tcl,$(dir $@)scan_swap.log)

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	$(call run_stage,flow/pdn.tcl,$(dir $@)pdn.log)

$(PLACE_DB) $(PLACED_DEF) &: $(PDN_DB) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	SDC=$(FUNC_SDC) $(call run_stage,flow/place.tcl,$(dir $@)place.log)

# Clock trees, timing and hold repair at two corners
$(CTS_DB) &: $(PLACE_DB) $(FUNC_SDC) flow/cts.tcl flow/corners.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	SDC=$(FUNC_SDC) $(call run_stage,flow/cts.tcl,$(dir $@)cts.log)

# The router reads no picture, so openroad draws one from the DEF
$(PLACE_PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $@)picture.log 2>&1 || { tail -20 $(dir $@)picture.log; exit 1; }

# Floorplan and scan targets on the placed design
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_2048x39.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --chains $(LAYOUT_DIR)/place/scan_chains.txt --flow flow
