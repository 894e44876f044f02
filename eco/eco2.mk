# Release 1.2: a clock gate of their own for the restored best registers, as a timing ECO on release 1.1's routed
# database
#
# Release 1.1's patched copy of the sources and its synthesized netlist stay as they are. The timing stage changes
# release 1.1's final database, and the post-route repair, final and hand-off stages then run on the result in a
# build folder of its own, through this make file with that folder as BUILD.

ECO2_DIR := build/$(DESIGN)_eco2

ifeq ($(filter $(BUILD),$(ECO1_DIR) $(ECO2_DIR) build/$(DESIGN)_eco3 build/$(DESIGN)_1400 build/$(DESIGN)_square),)

ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO1_FINAL_DB := $(ECO1_DIR)/final/$(DESIGN).odb
ECO1_FINAL_DEF := $(ECO1_DIR)/final/$(DESIGN).def

.PHONY: eco2-timing eco2-final eco2-handoff eco2-handoff-timing eco2-checks eco2-equiv eco2-paths eco2-frozen \
  check-eco2-frozen signoff-eco2

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) CONFIG=$(ECO2_CONFIG) FUNC_SDC=$(ECO1_FUNC_SDC) \
  SHIFT_SDC=$(ECO1_SHIFT_SDC) RTL_FILES="$(ECO1_RTL_FILES)" RESET_TB=$(ECO1_SRC)/tb/reset_x_tb.sv \
  FLOORPLAN_DEF=$(FLOORPLAN_DEF) GRID_DB=$(ECO2_DIR)/final/$(DESIGN).odb EXTRA_CHECKS=l4_aims \
  -o $(ECO2_DIR)/route/$(DESIGN).odb -o $(ECO2_DIR)/place/scan_chains.txt

# Release 1.1's final stage, built through its own make file
$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) &: eco1-final
	@test -f $(ECO1_FINAL_DB) && test -f $(ECO1_FINAL_DEF)

# Cells of release 1.0, which tell the functional change's buffers on the address paths from release 1.0's own
ECO2_WORK := $(ECO2_DIR)/timing
ECO2_BASE_CELLS := $(ECO2_WORK)/base_cells.txt

$(ECO2_BASE_CELLS): $(FINAL_DEF)
	mkdir -p $(dir $@)
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / { print $$2 }' $< \
	  | grep -v '^FILLER' > $@

# Slack of every register that starts a path into a result memory's address pins in release 1.1, from which the
# stage picks the launch registers that get a copy of their own
ECO2_LAUNCH := $(ECO2_WORK)/launch.txt
ECO2_LAUNCH_STAMP := $(ECO2_WORK)/launch.sha256
$(eval $(call stamp_rule,$(ECO2_LAUNCH_STAMP),$(ECO1_FINAL_DB) $(ECO1_DIR)/final/$(DESIGN).spef flow/eco_launch.tcl \
  $(CORNER_SCRIPTS) $(ECO1_FUNC_SDC),$(STAGE_TEXT)))
$(ECO2_LAUNCH_STAMP): | $(ECO1_FINAL_DB)

$(ECO2_LAUNCH): $(ECO2_LAUNCH_STAMP)
	mkdir -p $(dir $@)
	DB=$(ECO1_FINAL_DB) SPEF=$(ECO1_DIR)/final/$(DESIGN).spef SDC=$(ECO1_FUNC_SDC) OUT=$@ \
	  $(call run_stage,flow/eco_launch.tcl,$(basename $@).log)

# Timing ECO
ECO2_TIMING := $(ECO2_WORK)/$(DESIGN).odb $(ECO2_WORK)/changes.txt
ECO2_TIMING_STAMP := $(ECO2_WORK)/timing.sha256
$(eval $(call stamp_rule,$(ECO2_TIMING_STAMP),$(ECO1_FINAL_DB) $(ECO2_BASE_CELLS) $(ECO2_LAUNCH) \
  flow/eco_timing.tcl $(SETUP_SCRIPTS) $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC) $(PLATFORM_DIR)/rcx_patterns.rules,$(STAGE_TEXT)))
$(ECO2_TIMING_STAMP): | $(ECO1_FINAL_DB) $(ECO2_BASE_CELLS) $(ECO2_LAUNCH)

$(ECO2_TIMING) &: $(ECO2_TIMING_STAMP)
	@$(call set_aside,$(ECO2_TIMING))
	LAYOUT_DIR=$(ECO2_DIR) START_DB=$(ECO1_FINAL_DB) BASE_CELLS=$(ECO2_BASE_CELLS) LAUNCH_SLACK=$(ECO2_LAUNCH) \
	  FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) $(call run_stage,flow/eco_timing.tcl,$(ECO2_WORK)/timing.log)
	@$(call keep_unchanged,$<,$(ECO2_TIMING))

# The post-route repair stage reads the routed database, and the chains are release 1.1's
$(ECO2_DIR)/route/$(DESIGN).odb: $(ECO2_WORK)/$(DESIGN).odb
	mkdir -p $(dir $@)
	cp -p $< $@

$(ECO2_DIR)/place/scan_chains.txt: $(ECO1_DIR)/place/scan_chains.txt
	mkdir -p $(dir $@)
	cp -p $< $@

eco2-timing: $(ECO2_TIMING)

eco2-final: $(ECO2_DIR)/route/$(DESIGN).odb $(ECO2_DIR)/place/scan_chains.txt
	+@$(ECO2_MAKE) final $(ECO2_DIR)/final/$(DESIGN).spef

eco2-handoff: eco2-final
	+@$(ECO2_MAKE) handoff

eco2-checks: eco2-final
	+@$(ECO2_MAKE) own-checks CHECK_STAGE=final

eco2-handoff-timing: eco2-handoff
	+@$(ECO2_MAKE) handoff-timing

# Slack of the L4-to-result-address paths in the three releases
ECO2_PATHS := $(ECO1_PATHS) $(ECO2_DIR)/paths/release_1_2.txt

eco2-paths: $(ECO2_PATHS)
	@for file in $^; do echo "$$file"; cat $$file; done

$(ECO2_DIR)/paths/release_1_2.txt: flow/eco_paths.tcl eco2-final
	mkdir -p $(dir $@)
	DB=$(ECO2_DIR)/final/$(DESIGN).odb SPEF=$(ECO2_DIR)/final/$(DESIGN).spef SDC=$(ECO1_FUNC_SDC) OUT=$@ \
	  $(call run_stage,flow/eco_paths.tcl,$(basename $@).log)

# Equivalence of the timing stage's netlist with the patched RTL, scan held off
ECO2_NETLIST := $(ECO2_WORK)/$(DESIGN).def

$(ECO2_NETLIST): $(ECO2_WORK)/$(DESIGN).odb
	echo 'read_db $<; write_def $@' > $(ECO2_WORK)/write_def.tcl
	$(call run_stage,$(ECO2_WORK)/write_def.tcl,$(ECO2_WORK)/write_def.log)

# The copies of launch registers and the second L4 gates are proved through the cells they copy
ECO2_COPIES := eco2_launch_|u_lane[0-9]+\.u_l4\.u_best_gate\.u_icg$$

eco2-equiv: $(ECO2_NETLIST) eco1-synth
	EQUIV_COPIES='$(ECO2_COPIES)' $(EQUIV) $(ECO2_DIR)/equiv $(ECO2_NETLIST) $(ECO1_DIR)/synth/stages $(WINDOW_DEPTH) \
	  $(ECO1_RTL_FILES)

# Frozen table
# signoff/$(DESIGN)_eco2.frozen.toml is a generated file, made by eco2-frozen from the timing stage's list of
# changed cells, and committed. The sign-off target refuses a copy that no longer matches.
ECO2_FROZEN := signoff/$(DESIGN)_eco2.frozen.toml

eco2-frozen: $(ECO2_WORK)/changes.txt
	python3 scripts/eco_frozen_timing.py $< $(ECO1_FINAL_DEF) $(ECO2_FROZEN)

check-eco2-frozen: $(ECO2_WORK)/changes.txt
	python3 scripts/eco_frozen_timing.py $< $(ECO1_FINAL_DEF) $(ECO2_DIR)/frozen.toml
	cmp -s $(ECO2_DIR)/frozen.toml $(ECO2_FROZEN) || { echo "$(ECO2_FROZEN) is not the ECO's: run make eco2-frozen"; exit 1; }

# Sign-off of the ECO, then the project's checks on its final stage, the L4 aims among them, and its hand-off views
ECO2_SIGNOFF_LOG := $(ECO2_DIR)/signoff.log

signoff-eco2: check-eco2-frozen eco2-final
	rm -f $(ECO2_SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS) l4_aims,$(ECO2_DIR)/checks/$(check).txt)
	-signoff run $(ECO2_CONFIG) --out $(ECO2_DIR)/signoff -j $(THREADS) 2>&1 | tee $(ECO2_SIGNOFF_LOG)
	-+$(ECO2_MAKE) own-checks CHECK_STAGE=final
	+$(ECO2_MAKE) handoff
	@$(call signoff_verdict,$(ECO2_SIGNOFF_LOG),$(ECO2_DIR)/checks,l4_aims)

endif
