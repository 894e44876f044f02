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
ROUTE_DB := $(LAYOUT_DIR)/route/$(DESIGN).odb
FINAL_DB := $(LAYOUT_DIR)/final/$(DESIGN).odb
FINAL_DEF := $(LAYOUT_DIR)/final/$(DESIGN).def
FINAL_GDS := $(LAYOUT_DIR)/final/$(DESIGN).gds
FINAL_PICTURE := $(LAYOUT_DIR)/final/$(DESIGN).png
FINAL_TIMING := $(LAYOUT_DIR)/final/func/timing.txt $(LAYOUT_DIR)/final/shift/timing.txt

.PHONY: floorplan scan pdn place cts route final gds final-picture layout-picture check-floorplan

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB) $(FINAL_TIMING) $(FINAL_GDS) $(FINAL_PICTURE)
gds: $(FINAL_GDS)
final-picture: $(FINAL_PICTURE)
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

# Global and detailed route, antennas and fill. Detailed routing pins its own eight threads.
$(ROUTE_DB) &: $(CTS_DB) $(FUNC_SDC) flow/route.tcl flow/corners.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	SDC=$(FUNC_SDC) $(call run_stage,flow/route.tcl,$(dir $@)route.log)

# Final database, DEF, netlist without fill and extracted parasitics
$(FINAL_DB) $(FINAL_DEF) &: $(ROUTE_DB) flow/final.tcl flow/corners.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(dir $@)
	$(call run_stage,flow/final.tcl,$(dir $@)final.log)

# Timing of the extracted layout at both corners, one session for each mode
$(LAYOUT_DIR)/final/func/timing.txt: $(FINAL_DB) $(FUNC_SDC) flow/timing.tcl
	mkdir -p $(dir $@)
	MODE=func SDC=$(FUNC_SDC) $(call run_stage,flow/timing.tcl,$(dir $@)timing.log)

$(LAYOUT_DIR)/final/shift/timing.txt: $(FINAL_DB) $(SHIFT_SDC) flow/timing.tcl
	mkdir -p $(dir $@)
	MODE=shift SDC=$(SHIFT_SDC) $(call run_stage,flow/timing.tcl,$(dir $@)timing.log)

# GDS
# The layer map's LEF paths count from the DEF's folder, so a copy of it is made beside the DEF. The cells stay
# instances of the kit's cell GDS, and the SRAMs, which have no layout in the kit, stay empty cells.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_GDS): $(FINAL_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $@)klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(dir $@)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(dir $@)klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)stream.log 2>&1 || { rm -f $@; tail -20 $(dir $@)stream.log; exit 1; }

# The router reads no picture, so openroad draws one from the DEF
$(PLACE_PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $@)picture.log 2>&1 || { tail -20 $(dir $@)picture.log; exit 1; }

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $@)picture.log 2>&1 || { tail -20 $(dir $@)picture.log; exit 1; }

# Floorplan and scan targets on the placed design
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_2048x39.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --chains $(LAYOUT_DIR)/place/scan_chains.txt --flow flow

# Project checks beside sign-off
-include flow/checks.mk
