# Layout stages and hand-off views, included by the top Makefile

LAYOUT_DIR := $(BUILD)
OPENROAD ?= openroad

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR

FLOORPLAN_DB := $(LAYOUT_DIR)/floorplan/$(DESIGN).odb
FLOORPLAN_DEF := $(LAYOUT_DIR)/floorplan/$(DESIGN).def
SCAN_DB := $(LAYOUT_DIR)/scan/$(DESIGN).odb
PDN_DB := $(LAYOUT_DIR)/pdn/$(DESIGN).odb
PDN_OUTPUTS := $(PDN_DB) $(addprefix $(LAYOUT_DIR)/pdn/,$(DESIGN).def bumps.txt)
PLACE_DB := $(LAYOUT_DIR)/place/$(DESIGN).odb
PLACED_DEF := $(LAYOUT_DIR)/place/$(DESIGN).def
PLACE_OUTPUTS := $(PLACE_DB) $(PLACED_DEF) $(addprefix $(LAYOUT_DIR)/place/,$(DESIGN).v scan_chains.txt)
PLACE_PICTURE := $(LAYOUT_DIR)/place/$(DESIGN).png
CTS_DB := $(LAYOUT_DIR)/cts/$(DESIGN).odb
ROUTE_DB := $(LAYOUT_DIR)/route/$(DESIGN).odb
ECO_DB := $(LAYOUT_DIR)/eco/$(DESIGN).odb
FINAL_DB := $(LAYOUT_DIR)/final/$(DESIGN).odb
FINAL_DEF := $(LAYOUT_DIR)/final/$(DESIGN).def
FINAL_NETLIST := $(LAYOUT_DIR)/final/$(DESIGN).v
FINAL_SPEF := $(LAYOUT_DIR)/final/$(DESIGN).spef
FINAL_GDS := $(LAYOUT_DIR)/final/$(DESIGN).gds
FINAL_PICTURE := $(LAYOUT_DIR)/final/$(DESIGN).png
FINAL_TIMING := $(LAYOUT_DIR)/final/func/timing.txt $(LAYOUT_DIR)/final/shift/timing.txt

.PHONY: floorplan scan pdn place cts route eco final gds final-picture layout-picture check-floorplan handoff FORCE

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_TIMING) $(FINAL_GDS) $(FINAL_PICTURE)
gds: $(FINAL_GDS)
final-picture: $(FINAL_PICTURE)
layout-picture: $(PLACE_PICTURE)

# Stage inputs
SETUP_SCRIPTS := flow/setup.tcl $(PLATFORM_DIR)/setRC.tcl
CORNER_SCRIPTS := $(SETUP_SCRIPTS) flow/corners.tcl
sdc_sources = $(shell sed -n 's/^ *source  *//p' $1)
FUNC_SDC_FILES := $(FUNC_SDC) $(call sdc_sources,$(FUNC_SDC))
SHIFT_SDC_FILES := $(SHIFT_SDC) $(call sdc_sources,$(SHIFT_SDC))
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_2048x39.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)
STAGE_TEXT := design=$(DESIGN) platform=$(PLATFORM_DIR) pnr=$(PNR_VERSION) threads=$(THREADS)

# Content stamps
# A stamp is refreshed on every run, once the stages it reads are done, and rewritten only when their content
# changes. Its recipe runs under make -n too, so that a dry run lists only the stages whose inputs changed.
define stamp_rule
$1: FORCE | $(filter $(BUILD)/%,$2)
	+@$$(call write_stamp,$$@,$2,$3)
endef

# A stage's outputs are set aside before it runs. Each output equal to the last one gets the last one's date back,
# and the stamp takes the oldest output's date, so an unchanged stage leaves nothing after it to redo.
set_aside = for file in $1; do if [ -f $$file ]; then mv -f $$file $$file.last; fi; done
keep_unchanged = for file in $2; do \
  if [ -f $$file.last ] && cmp -s $$file $$file.last; then touch -r $$file.last $$file; fi; rm -f $$file.last; \
  done; touch -r "$$(ls -tr $2 | head -n 1)" $1

# $(call run_stage,SCRIPT,LOG) runs one stage script and shows the log's tail when it fails
run_stage = $(PNR) $1 > $2 2>&1 || { tail -30 $2; exit 1; }

# $(call layout_stage,DIR,NAME,SCRIPT,OUTPUTS,INPUTS,ENVIRONMENT) runs SCRIPT in the place-and-route shell with its
# stamp and log named NAME in DIR, once the content of SCRIPT, INPUTS or ENVIRONMENT changes
define layout_stage
$(call stamp_rule,$(LAYOUT_DIR)/$1/$2.sha256,$3 $5,$(STAGE_TEXT) $6)

$4 &: $(LAYOUT_DIR)/$1/$2.sha256
	@$$(call set_aside,$4)
	$6 $$(call run_stage,$3,$(LAYOUT_DIR)/$1/$2.log)
	@$$(call keep_unchanged,$$<,$4)
endef

# A build of another grade gives its own settings of the stage scripts as NAME=VALUE words without spaces:
# FLOORPLAN_SETTINGS (CORE_OUTLINE), PDN_SETTINGS (PDN_M8_DIVISOR, PDN_M9_QUARTER_PAIRS) and PLACE_SETTINGS
# (SLVT_GROUPS, VT_SLACK). Left empty, each stage's environment and stamp are release 1.0's.
FLOORPLAN_SETTINGS ?=
PDN_SETTINGS ?=
PLACE_SETTINGS ?=

# A derivative with another floorplan names its own floorplan, grid and placement scripts and the scripts that its
# placement sources. Left unset, they are release 1.0's, in the order that its stamps list them.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PDN_SCRIPT ?= flow/pdn.tcl
PLACE_SCRIPT ?= flow/place.tcl
PLACE_SOURCES ?= flow/scan_stitch.tcl flow/vt_swap.tcl flow/path_groups.tcl

# Floorplan, scan flops, power grid and global placement
$(eval $(call layout_stage,floorplan,floorplan,$(FLOORPLAN_SCRIPT),$(FLOORPLAN_DB) $(FLOORPLAN_DEF), \
  $(SYNTH_NETLIST) $(SETUP_SCRIPTS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl,NETLIST=$(SYNTH_NETLIST)$(strip \
  )$(if $(FLOORPLAN_SETTINGS), $(FLOORPLAN_SETTINGS))))
$(eval $(call layout_stage,scan,scan_swap,flow/scan_swap.tcl,$(SCAN_DB),$(FLOORPLAN_DB) $(SETUP_SCRIPTS)))
$(eval $(call layout_stage,pdn,pdn,$(PDN_SCRIPT),$(PDN_OUTPUTS),$(SCAN_DB) $(SETUP_SCRIPTS),$(PDN_SETTINGS)))
$(eval $(call layout_stage,place,place,$(PLACE_SCRIPT),$(PLACE_OUTPUTS), \
  $(PDN_DB) $(PLACE_SOURCES) $(SETUP_SCRIPTS) $(FUNC_SDC_FILES),SDC=$(strip \
  )$(FUNC_SDC)$(if $(PLACE_SETTINGS), $(PLACE_SETTINGS))))

# Clock trees, timing and hold repair at two corners
$(eval $(call layout_stage,cts,cts,flow/cts.tcl,$(CTS_DB) $(LAYOUT_DIR)/cts/$(DESIGN).def, \
  $(PLACE_DB) $(CORNER_SCRIPTS) $(FUNC_SDC_FILES),SDC=$(FUNC_SDC)))

# Global and detailed route, antennas and fill. Detailed routing pins its own eight threads.
$(eval $(call layout_stage,route,route,flow/route.tcl,$(ROUTE_DB) $(LAYOUT_DIR)/route/$(DESIGN).def, \
  $(CTS_DB) $(CORNER_SCRIPTS) $(FUNC_SDC_FILES),SDC=$(FUNC_SDC)))

# Post-route repair on the extracted layout, both modes at both corners
# The margins are derived in the specification's timing budget. A layout that meets them passes unchanged.
ECO_SETUP_MARGIN ?= 4
ECO_HOLD_MARGIN ?= 2
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_MARGINS := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)

$(eval $(call layout_stage,eco,eco,flow/eco.tcl,$(ECO_DB),$(ROUTE_DB) $(SETUP_SCRIPTS) $(FUNC_SDC_FILES) \
  $(SHIFT_SDC_FILES) $(PLATFORM_DIR)/rcx_patterns.rules,FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(ECO_MARGINS)))

# Final database, DEF and netlist without fill
$(eval $(call layout_stage,final,final,flow/final.tcl,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST),$(ECO_DB) $(CORNER_SCRIPTS)))

# Final parasitics
# The router's extraction leaves out the cut layers' resistance, so OpenROAD extracts the final DEF.
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
SPEF_STAMP := $(LAYOUT_DIR)/final/spef.sha256
SPEF_INPUTS := $(FINAL_DEF) flow/spef.tcl flow/extraction.tcl flow/setup.tcl $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)

$(eval $(call stamp_rule,$(SPEF_STAMP),$(SPEF_INPUTS),extractor=$(OPENROAD) $(OPENROAD_VERSION)))

$(FINAL_SPEF): $(SPEF_STAMP)
	@$(call set_aside,$@)
	$(OPENROAD) -no_init -no_splash -exit flow/spef.tcl > $(LAYOUT_DIR)/final/spef.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_DIR)/final/spef.log; exit 1; }
	@$(call keep_unchanged,$<,$@)

# Timing of the extracted layout at both corners, one session for each mode
$(eval $(call layout_stage,final/func,timing,flow/timing.tcl,$(LAYOUT_DIR)/final/func/timing.txt, \
  $(FINAL_DB) $(FINAL_SPEF) $(CORNER_SCRIPTS) $(FUNC_SDC_FILES),MODE=func SDC=$(FUNC_SDC)))
$(eval $(call layout_stage,final/shift,timing,flow/timing.tcl,$(LAYOUT_DIR)/final/shift/timing.txt, \
  $(FINAL_DB) $(FINAL_SPEF) $(CORNER_SCRIPTS) $(SHIFT_SDC_FILES),MODE=shift SDC=$(SHIFT_SDC)))

# GDS
# The layer map's LEF paths count from the DEF's folder, so a copy of it is made beside the DEF. The cells stay
# instances of the kit's cell GDS, and the SRAMs, which have no layout in the kit, stay empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM_SCRIPTS := $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py \
  $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_STAMP := $(LAYOUT_DIR)/final/stream.sha256

$(eval $(call stamp_rule,$(GDS_STAMP),$(FINAL_DEF) $(STREAM_LEFS) $(STREAM_GDS) $(STREAM_SCRIPTS)))

$(FINAL_GDS): $(GDS_STAMP)
	@$(call set_aside,$@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $@)klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(dir $@)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(dir $@)klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)stream.log 2>&1 || { rm -f $@; tail -20 $(dir $@)stream.log; exit 1; }
	@$(call keep_unchanged,$<,$@)

# Pictures
# The router reads no picture, so openroad draws one from the DEF.
PICTURE_FILES := flow/picture.tcl $(STREAM_LEFS)

define picture_rule
$(call stamp_rule,$(basename $1).sha256,$2 $(PICTURE_FILES),viewer=$(OPENROAD))

$1: $(basename $1).sha256
	@$$(call set_aside,$$@)
	PICTURE_DEF=$2 PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $$(dir $$@)picture.log 2>&1 || { tail -20 $$(dir $$@)picture.log; exit 1; }
	@$$(call keep_unchanged,$$<,$$@)
endef

$(eval $(call picture_rule,$(PLACE_PICTURE),$(PLACED_DEF)))
$(eval $(call picture_rule,$(FINAL_PICTURE),$(FINAL_DEF)))

# Timing of the budget's groups on a stage's database, written to that stage's groups.txt with the worst paths in
# groups.log; the final stage reads its parasitics
GROUP_STAGE ?= place
GROUP_SCRIPTS ?=

.PHONY: groups

groups:
	@test -f $(LAYOUT_DIR)/$(GROUP_STAGE)/$(DESIGN).odb || { echo "no database of stage $(GROUP_STAGE)"; exit 1; }
	SDC=$(FUNC_SDC) GROUP_STAGE=$(GROUP_STAGE) GROUP_SCRIPTS="$(GROUP_SCRIPTS)" SPEF=$(if $(filter final,$(GROUP_STAGE)),$(FINAL_SPEF)) \
	  $(call run_stage,flow/groups.tcl,$(LAYOUT_DIR)/$(GROUP_STAGE)/groups.log)
	@cat $(LAYOUT_DIR)/$(GROUP_STAGE)/groups.txt

# Global route usage of the placed design, drawn over the die into the placement stage's congestion.png
.PHONY: congestion-map

congestion-map: $(PLACE_DB)
	python3 scripts/congestion_map.py --pnr "$(PNR)" --db $(PLACE_DB) --out $(LAYOUT_DIR)/place

# Floorplan and scan targets on the placed design
# FLOORPLAN_TARGETS names the targets of another floorplan (the square derivative's: --square SCRIPT)
FLOORPLAN_TARGETS ?=

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --chains $(LAYOUT_DIR)/place/scan_chains.txt --flow flow $(FLOORPLAN_TARGETS)

# Hand-off views
# HANDOFF_FROM names the folder that holds the routed block's database, netlist, SPEF and GDS.
HANDOFF_FROM ?= $(LAYOUT_DIR)/final
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_ENVIRONMENT := HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff-timing

HANDOFF_CHAINS := $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt

handoff: $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_CHAINS)
	@ls -l $^

# Scan chains in shift order, as the placement stage stitched them
$(HANDOFF_CHAINS): $(LAYOUT_DIR)/place/scan_chains.txt
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_FROM)/$(DESIGN).%
	mkdir -p $(dir $@)
	cp $< $@

# Hand-off SDCs
# The source SDCs read a flow variable and a file of the sign-off installation, so each hand-off SDC is written
# from its mode's source SDC with the port budgets' reference pins as the routed tree resolves them. Sign-off
# resolves them in each corner's own session, and the register nearest the mean differs from corner to corner, so
# every mode has an SDC for each corner.
HANDOFF_PROCESSES := slow:SS typical:TT fast:FF
handoff_process = $(patsubst $1:%,%,$(filter $1:%,$(HANDOFF_PROCESSES)))
handoff_corner = $(patsubst %:$1,%,$(filter %:$1,$(HANDOFF_PROCESSES)))
handoff_source = $(filter %_$1.sdc,$(FUNC_SDC) $(SHIFT_SDC))
handoff_reference = $(HANDOFF_DIR)/work/$1_$2_reference
handoff_sdc = $(HANDOFF_DIR)/$(DESIGN)_$1_$2.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_FROM)/$(DESIGN),.v .spef)

# The pins are resolved in OpenROAD, which takes the same branch of sign-off's arrival procedure as sign-off
# does. The router's branch of that procedure picked other registers at TT and FF.
define handoff_reference_rule
$(call stamp_rule,$(call handoff_reference,$1,$2).sha256,flow/handoff_sdc.tcl flow/setup.tcl $(HANDOFF_VIEWS) \
  $(call handoff_source,$1) $(call sdc_sources,$(call handoff_source,$1)), \
  timer=$(OPENROAD) $(OPENROAD_VERSION) corner=$(call handoff_process,$2) from=$(HANDOFF_FROM))

$(call handoff_reference,$1,$2).txt: $(call handoff_reference,$1,$2).sha256
	@$$(call set_aside,$$@)
	SDC=$(call handoff_source,$1) CORNER=$(call handoff_process,$2) REFERENCE=$$@ $(HANDOFF_ENVIRONMENT) \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff_sdc.tcl \
	  > $(call handoff_reference,$1,$2).log 2>&1 || { rm -f $$@; tail -20 $(call handoff_reference,$1,$2).log; exit 1; }
	@$$(call keep_unchanged,$$<,$$@)
endef

# A stamp waits only for inputs in the build folder, and the hand-off folder may lie outside it
define handoff_sdc_rule
$(call stamp_rule,$(HANDOFF_DIR)/work/$1_$2_sdc.sha256,$(call handoff_reference,$1,$2).txt $(call handoff_source,$1) \
  $(HANDOFF_VIEWS) scripts/handoff_sdc.py,from=$(HANDOFF_FROM))
$(HANDOFF_DIR)/work/$1_$2_sdc.sha256: | $(call handoff_reference,$1,$2).txt

$(call handoff_sdc,$1,$2): $(HANDOFF_DIR)/work/$1_$2_sdc.sha256
	@$$(call set_aside,$$@)
	python3 scripts/handoff_sdc.py --corner $(call handoff_process,$2) --netlist $(HANDOFF_FROM)/$(DESIGN).v \
	  --spef $(HANDOFF_FROM)/$(DESIGN).spef $(call handoff_source,$1) $(call handoff_reference,$1,$2).txt $$@
	@$$(call keep_unchanged,$$<,$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_reference_rule,$(mode),$(corner))) $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# $(call handoff_stage,NAME,OUTPUTS,INPUTS,ENVIRONMENT) runs one session of flow/handoff.tcl as a layout stage
# does, with its stamp and log in the hand-off folder's own work folder
define handoff_stage
$(call stamp_rule,$(HANDOFF_DIR)/work/$1.sha256,flow/handoff.tcl $3,$(STAGE_TEXT) $4)
$(HANDOFF_DIR)/work/$1.sha256: | $(filter $(HANDOFF_DIR)/%,$3)

$2 &: $(HANDOFF_DIR)/work/$1.sha256
	@$$(call set_aside,$2)
	$4 $$(call run_stage,flow/handoff.tcl,$(HANDOFF_DIR)/work/$1.log)
	@$$(call keep_unchanged,$$<,$2)
endef

$(eval $(call handoff_stage,abstract,$(HANDOFF_LEF), \
  $(HANDOFF_FROM)/$(DESIGN).odb $(SETUP_SCRIPTS),VIEW=abstract $(HANDOFF_ENVIRONMENT)))

# Timing models come from the functional SDC without its driving cells, since the model would otherwise count the
# clock port's driver into every arc
MODEL_SDC := $(HANDOFF_DIR)/work/$(DESIGN)_model.sdc

$(MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	if grep -n set_driving_cell $@; then rm -f $@; exit 1; fi

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stage,$(corner), \
  $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib,$(HANDOFF_FROM)/$(DESIGN).odb $(HANDOFF_FROM)/$(DESIGN).spef \
  $(SETUP_SCRIPTS) $(MODEL_SDC) $(call sdc_sources,$(FUNC_SDC)), \
  VIEW=$(corner) SDC=$(MODEL_SDC) $(HANDOFF_ENVIRONMENT))))

# Timing of the hand-off views alone
# A timer session for each mode and corner reads the hand-off netlist, SPEF and SDC with the kit's and the macros'
# Liberty, and no database, LEF or flow script, as a chip's own timing would. OpenROAD will not link a netlist
# without LEF, so the sessions run in OpenSTA.
TIMER ?= sta
HANDOFF_TIMING_DIR := $(HANDOFF_DIR)/work/timing
HANDOFF_TIMING_CORNERS := SS TT FF
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(HANDOFF_TIMING_DIR)/$(mode)_$(corner).txt))

handoff-timing: $(HANDOFF_TIMING)
	{ printf 'mode\tcorner\tsetup_ps\thold_ps\n'; cat $^; } > $(HANDOFF_TIMING_DIR)/slack.txt
	@cat $(HANDOFF_TIMING_DIR)/slack.txt

# Each session reads the SDC of its own mode and corner
define handoff_timing_rule
$(HANDOFF_TIMING_DIR)/$1_$2.txt: flow/handoff_timing.tcl $(addprefix $(HANDOFF_DIR)/$(DESIGN),.v .spef) \
  $(call handoff_sdc,$1,$(call handoff_corner,$2))
	mkdir -p $$(dir $$@)
	rm -f $$@
	HANDOFF_DIR=$(HANDOFF_DIR) MODE=$1 CORNER=$2 SDC=$(call handoff_sdc,$1,$(call handoff_corner,$2)) RESULT=$$@ \
	  $(TIMER) -no_splash -exit $$< > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	test -s $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(eval $(call handoff_timing_rule,$(mode),$(corner)))))

# Project checks beside sign-off
-include flow/checks.mk
