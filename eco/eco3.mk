# Release 1.5: release 1.2 made full scan by a metal-only ECO on its final layout
#
# The stitch stage puts each copy of a launch register into its register's chain, just ahead of it, by moving the
# register's scan input onto the copy's output. Only wiring changes: the touched nets are routed in a scratch
# session that holds every other net as special wiring, and their wires are spliced into release 1.2's final DEF,
# which becomes this build's final DEF. Extraction, streaming, timing and hand-off then run on it as for the
# other releases, through this make file with this build folder as BUILD.

ECO3_DIR := build/$(DESIGN)_eco3

ifeq ($(filter $(BUILD),$(ECO1_DIR) $(ECO2_DIR) $(ECO3_DIR) build/$(DESIGN)_1400 build/$(DESIGN)_square),)

ECO3_CONFIG := signoff/$(DESIGN)_eco3.toml
ECO2_FINAL_DB := $(ECO2_DIR)/final/$(DESIGN).odb
ECO2_FINAL_DEF := $(ECO2_DIR)/final/$(DESIGN).def
ECO2_CHAINS := $(ECO2_DIR)/place/scan_chains.txt

.PHONY: eco3-stitch eco3-final eco3-handoff eco3-handoff-timing eco3-checks eco3-equiv eco3-paths eco3-frozen \
  check-eco3-frozen signoff-eco3

# The L4 floor is lane 0's address setup at SS in release 1.2 (run D2), which the stitch beside it must keep
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_DIR) CONFIG=$(ECO3_CONFIG) FUNC_SDC=$(ECO1_FUNC_SDC) \
  SHIFT_SDC=$(ECO1_SHIFT_SDC) RTL_FILES="$(ECO1_RTL_FILES)" RESET_TB=$(ECO1_SRC)/tb/reset_x_tb.sv \
  FLOORPLAN_DEF=$(FLOORPLAN_DEF) GRID_DB=$(ECO3_DIR)/final/$(DESIGN).odb FLOORPLAN_CHECK_DEF=$(ECO3_DIR)/final/$(DESIGN).def \
  EXTRA_CHECKS="l4_aims l4_floor floorplan_pins" \
  -o $(ECO3_DIR)/final/$(DESIGN).odb -o $(ECO3_DIR)/final/$(DESIGN).def -o $(ECO3_DIR)/final/$(DESIGN).v \
  -o $(ECO3_DIR)/place/scan_chains.txt

# Release 1.2's final stage, built through its own make file
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) &: eco2-final
	@test -f $(ECO2_FINAL_DB) && test -f $(ECO2_FINAL_DEF)

# Stitch
ECO3_WORK := $(ECO3_DIR)/stitch
ECO3_STITCH := $(addprefix $(ECO3_WORK)/,patched.def nets.txt changes.txt scan_chains.txt)
ECO3_STITCH_STAMP := $(ECO3_WORK)/stitch.sha256
$(eval $(call stamp_rule,$(ECO3_STITCH_STAMP),$(ECO2_FINAL_DB) $(ECO2_CHAINS) flow/eco_stitch.tcl $(SETUP_SCRIPTS), \
  $(STAGE_TEXT)))
$(ECO3_STITCH_STAMP): | $(ECO2_FINAL_DB)

$(ECO3_STITCH) &: $(ECO3_STITCH_STAMP)
	@$(call set_aside,$(ECO3_STITCH))
	LAYOUT_DIR=$(ECO3_DIR) START_DB=$(ECO2_FINAL_DB) CHAINS_IN=$(ECO2_CHAINS) $(call run_stage,flow/eco_stitch.tcl,$(ECO3_WORK)/stitch.log)
	@$(call keep_unchanged,$<,$(ECO3_STITCH))

# Routing of the touched nets alone
ECO3_ROUTED := $(ECO3_WORK)/routed.def
ECO3_ROUTE_STAMP := $(ECO3_WORK)/route.sha256
$(eval $(call stamp_rule,$(ECO3_ROUTE_STAMP),$(ECO3_WORK)/patched.def $(ECO3_WORK)/nets.txt flow/eco_stitch_route.tcl \
  $(SETUP_SCRIPTS),$(STAGE_TEXT)))
$(ECO3_ROUTE_STAMP): | $(ECO3_STITCH)

$(ECO3_ROUTED): $(ECO3_ROUTE_STAMP)
	@$(call set_aside,$@)
	LAYOUT_DIR=$(ECO3_DIR) $(call run_stage,flow/eco_stitch_route.tcl,$(ECO3_WORK)/route.log)
	@$(call keep_unchanged,$<,$@)

# Final DEF, database and netlist
ECO3_FINAL := $(addprefix $(ECO3_DIR)/final/$(DESIGN),.def .odb .v)
ECO3_FINAL_STAMP := $(ECO3_DIR)/final/splice.sha256
$(eval $(call stamp_rule,$(ECO3_FINAL_STAMP),$(ECO2_FINAL_DEF) $(ECO3_WORK)/patched.def $(ECO3_ROUTED) \
  $(ECO3_WORK)/nets.txt scripts/eco_splice.py flow/eco_stitch_final.tcl $(SETUP_SCRIPTS),$(STAGE_TEXT)))
$(ECO3_FINAL_STAMP): | $(ECO3_ROUTED)

$(ECO3_FINAL) &: $(ECO3_FINAL_STAMP)
	@$(call set_aside,$(ECO3_FINAL))
	python3 scripts/eco_splice.py --start $(ECO2_FINAL_DEF) --patched $(ECO3_WORK)/patched.def --routed $(ECO3_ROUTED) \
	  --nets $(ECO3_WORK)/nets.txt --out $(ECO3_DIR)/final/$(DESIGN).def
	LAYOUT_DIR=$(ECO3_DIR) $(call run_stage,flow/eco_stitch_final.tcl,$(ECO3_DIR)/final/final.log)
	@$(call keep_unchanged,$<,$(ECO3_FINAL))

$(ECO3_DIR)/place/scan_chains.txt: $(ECO3_WORK)/scan_chains.txt
	mkdir -p $(dir $@)
	cp -p $< $@

eco3-stitch: $(ECO3_FINAL) $(ECO3_DIR)/place/scan_chains.txt

eco3-final: eco3-stitch
	+@$(ECO3_MAKE) final $(ECO3_DIR)/final/$(DESIGN).spef

eco3-handoff: eco3-final
	+@$(ECO3_MAKE) handoff

eco3-checks: eco3-final
	+@$(ECO3_MAKE) own-checks CHECK_STAGE=final

eco3-handoff-timing: eco3-handoff
	+@$(ECO3_MAKE) handoff-timing

# Copies, stitches and L4 paths of releases 1.2 and 1.5, each corner in a session of its own: setup at SS and hold at
# FF in functional mode, and hold at FF in scan shift
ECO3_PATH_RUNS := slow_func fast_func fast_shift
ECO3_PATHS := $(foreach release,1_2 1_5,$(foreach run,$(ECO3_PATH_RUNS),$(ECO3_DIR)/paths/release_$(release)_$(run).txt))
eco3_path_settings = FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) CORNER=$(word 1,$(subst _, ,$1)) \
  MODE=$(word 2,$(subst _, ,$1)) CHANGES=$(ECO3_WORK)/changes.txt

eco3-paths: $(ECO3_PATHS)
	@for file in $^; do echo "$$file"; cat $$file; done

$(ECO3_DIR)/paths/release_1_2_%.txt: flow/eco_stitch_paths.tcl eco2-final eco3-stitch
	mkdir -p $(dir $@)
	DB=$(ECO2_FINAL_DB) SPEF=$(ECO2_DIR)/final/$(DESIGN).spef $(call eco3_path_settings,$*) OUT=$@ \
	  $(call run_stage,$<,$(basename $@).log)

$(ECO3_DIR)/paths/release_1_5_%.txt: flow/eco_stitch_paths.tcl eco3-final
	mkdir -p $(dir $@)
	DB=$(ECO3_DIR)/final/$(DESIGN).odb SPEF=$(ECO3_DIR)/final/$(DESIGN).spef $(call eco3_path_settings,$*) OUT=$@ \
	  $(call run_stage,$<,$(basename $@).log)

# Equivalence of the final netlist with the patched RTL, scan held off, with the copies merged into the registers
# they copy
eco3-equiv: eco3-stitch eco1-synth
	EQUIV_COPIES='$(ECO2_COPIES)' $(EQUIV) $(ECO3_DIR)/equiv $(ECO3_DIR)/final/$(DESIGN).def $(ECO1_DIR)/synth/stages \
	  $(WINDOW_DEPTH) $(ECO1_RTL_FILES)

# Copy merge of the equivalence job on small netlists. The stitched copy must merge with scan_en held at 0, and
# must be refused when nothing is held, when its data pin or scan enable moves to another net, or when its scan
# enable passes one inverter. Each refusal is a case and its held nets.
MERGE_CASES := tests/cases/merge
MERGE_REFUSALS := stitched.v: data_net.v:scan_en scan_enable.v:scan_en inverted_enable.v:scan_en
MERGE_REFUSED := merge_copies.py: eco2_launch_1 copies 0 cells, not one

.PHONY: merge-refusal
merge-refusal:
	@output=$$(python3 tools/merge_copies.py $(MERGE_CASES)/stitched.v /dev/null eco2_launch_ scan_en 2>&1) \
	  && echo "$$output" | grep -qF 'merged eco2_launch_1 into \u_l4.leaf_q[1]$$_DFF_P_ (scan inputs' \
	  || { echo "stitched.v not merged: $$output"; exit 1; }; \
	echo "stitched.v holding 'scan_en': $$output"
	@for run in $(MERGE_REFUSALS); do \
	  output=$$(python3 tools/merge_copies.py $(MERGE_CASES)/$${run%%:*} /dev/null eco2_launch_ $${run#*:} 2>&1) \
	    && { echo "$$run merged: $$output"; exit 1; }; \
	  [ "$$output" = "$(MERGE_REFUSED)" ] || { echo "$$run refused otherwise: $$output"; exit 1; }; \
	  echo "$${run%%:*} holding '$${run#*:}': refused ($$output)"; \
	done

# Frozen table
# signoff/$(DESIGN)_eco3.frozen.toml is a generated file, made by eco3-frozen from the stitch stage's list of moved
# pins and the layers of the spliced routes, and committed. The sign-off target refuses a copy that no longer
# matches.
ECO3_FROZEN := signoff/$(DESIGN)_eco3.frozen.toml
ECO3_FROZEN_INPUTS := $(ECO3_WORK)/changes.txt $(ECO3_WORK)/nets.txt $(ECO3_DIR)/final/$(DESIGN).def \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

eco3-frozen: eco3-stitch
	python3 scripts/eco_frozen_stitch.py $(ECO3_FROZEN_INPUTS) $(ECO2_FINAL_DEF) $(ECO3_FROZEN)

check-eco3-frozen: eco3-stitch
	python3 scripts/eco_frozen_stitch.py $(ECO3_FROZEN_INPUTS) $(ECO2_FINAL_DEF) $(ECO3_DIR)/frozen.toml
	cmp -s $(ECO3_DIR)/frozen.toml $(ECO3_FROZEN) || { echo "$(ECO3_FROZEN) is not the ECO's: run make eco3-frozen"; exit 1; }

# Sign-off of the ECO, then the project's checks on its final stage, the L4 aims and floor and the chain trace
# among them, and its hand-off views
ECO3_SIGNOFF_LOG := $(ECO3_DIR)/signoff.log
ECO3_EXTRA_CHECKS := l4_aims l4_floor floorplan_pins

signoff-eco3: check-eco3-frozen eco3-final
	rm -f $(ECO3_SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS) $(ECO3_EXTRA_CHECKS),$(ECO3_DIR)/checks/$(check).txt)
	-signoff run $(ECO3_CONFIG) --out $(ECO3_DIR)/signoff -j $(THREADS) 2>&1 | tee $(ECO3_SIGNOFF_LOG)
	-+$(ECO3_MAKE) own-checks CHECK_STAGE=final
	+$(ECO3_MAKE) handoff
	@$(call signoff_verdict,$(ECO3_SIGNOFF_LOG),$(ECO3_DIR)/checks,$(ECO3_EXTRA_CHECKS))

endif
