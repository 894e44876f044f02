# Release 1.1: mode 3 without the default route, as a functional ECO on release 1.0's routed database
#
# The patches in eco/ are applied to a copy of release 1.0's sources. The copy is synthesized, its changed cones
# are copied into release 1.0's final database, and the post-route repair, final and hand-off stages then run on
# the result in a build folder of its own, through this make file with that folder as BUILD.

ECO1_DIR := build/$(DESIGN)_eco1

# The ECOs' and the grade's own stages run this make file again with their folder as BUILD, where these rules stay out
ifeq ($(filter $(BUILD),$(ECO1_DIR) build/$(DESIGN)_eco2 build/$(DESIGN)_eco3 build/$(DESIGN)_1400 build/$(DESIGN)_square),)

ECO1_SRC := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := design.json rtl tb model constraints tests
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_FUNC_SDC := $(ECO1_SRC)/constraints/$(DESIGN)_func.sdc
ECO1_SHIFT_SDC := $(ECO1_SRC)/constraints/$(DESIGN)_shift.sdc
ECO1_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO1_DESIGN))

.PHONY: eco1-sources eco1-synth eco1-functional eco1-final eco1-handoff eco1-handoff-timing eco1-checks eco1-equiv \
  eco1-paths eco1-frozen \
  check-eco1-frozen signoff-eco1

# The ECO's own stages run in this make file with the copy's sources and the ECO's build folder. Its routed
# database and scan chains come from the functional stage below, so that make does not build them anew.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) CONFIG=$(ECO1_CONFIG) FUNC_SDC=$(ECO1_FUNC_SDC) \
  SHIFT_SDC=$(ECO1_SHIFT_SDC) RTL_FILES="$(ECO1_RTL_FILES)" RESET_TB=$(ECO1_SRC)/tb/reset_x_tb.sv \
  FLOORPLAN_DEF=$(FLOORPLAN_DEF) GRID_DB=$(ECO1_DIR)/final/$(DESIGN).odb \
  -o $(ECO1_DIR)/route/$(DESIGN).odb -o $(ECO1_DIR)/place/scan_chains.txt

# Patched copy of the sources
# The vectors in tests/cases are generated, so the copy makes them again from its own model.
ECO1_SOURCE_STAMP := $(ECO1_DIR)/sources.sha256
ECO1_SOURCE_FILES := $(shell find $(ECO1_COPIED) -type f | sort)

$(eval $(call stamp_rule,$(ECO1_SOURCE_STAMP),$(ECO1_SOURCE_FILES) $(ECO1_PATCHES) scripts/eco_design.py))

$(ECO1_DESIGN): $(ECO1_SOURCE_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_SRC)/tests/cases/gen_cases.py > $(ECO1_DIR)/gen_cases.log
	python3 scripts/eco_design.py $(ECO1_SRC) $@

eco1-sources: $(ECO1_DESIGN)

# Synthesis of the patched RTL
ECO1_SYNTH := $(ECO1_DIR)/synth/$(DESIGN).v

eco1-synth: $(ECO1_DESIGN)
	+@$(ECO1_MAKE) synth

# Functional ECO
# The plan names the changed endpoints and the cells that build their new cones. The stage carries it out on
# release 1.0's final database with every start cell locked, and routes the changed nets.
ECO1_WORK := $(ECO1_DIR)/functional
ECO1_PLAN := $(ECO1_WORK)/plan.tcl
ECO1_PLAN_STAMP := $(ECO1_WORK)/plan.sha256
ECO1_FUNCTIONAL := $(ECO1_WORK)/$(DESIGN).odb $(ECO1_WORK)/scan_chains.txt $(ECO1_WORK)/changes.txt
ECO1_LIBERTY := $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz,$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))

$(eval $(call stamp_rule,$(ECO1_PLAN_STAMP),$(SYNTH_NETLIST) $(ECO1_SYNTH) $(FINAL_NETLIST) scripts/eco_cones.py \
  scripts/netlist.py $(ECO1_LIBERTY)))
$(ECO1_PLAN_STAMP): | eco1-synth

$(ECO1_PLAN): $(ECO1_PLAN_STAMP)
	mkdir -p $(ECO1_WORK)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH) --layout $(FINAL_NETLIST) \
	  --liberty $(ECO1_LIBERTY) --work $(ECO1_WORK)/proofs --out $@ --report $(ECO1_WORK)/plan.txt \
	  || { rm -f $@; exit 1; }

ECO1_FUNCTIONAL_STAMP := $(ECO1_WORK)/functional.sha256
$(eval $(call stamp_rule,$(ECO1_FUNCTIONAL_STAMP),$(ECO1_PLAN) $(FINAL_DB) $(LAYOUT_DIR)/place/scan_chains.txt \
  flow/eco_functional.tcl $(SETUP_SCRIPTS) $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC) $(PLATFORM_DIR)/rcx_patterns.rules, \
  $(STAGE_TEXT)))
$(ECO1_FUNCTIONAL_STAMP): | $(ECO1_PLAN)

$(ECO1_FUNCTIONAL) &: $(ECO1_FUNCTIONAL_STAMP)
	@$(call set_aside,$(ECO1_FUNCTIONAL))
	LAYOUT_DIR=$(ECO1_DIR) START_DB=$(FINAL_DB) PLAN=$(ECO1_PLAN) CHAINS_IN=$(LAYOUT_DIR)/place/scan_chains.txt \
	  FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) $(call run_stage,flow/eco_functional.tcl,$(ECO1_WORK)/functional.log)
	@$(call keep_unchanged,$<,$(ECO1_FUNCTIONAL))

# The post-route repair stage reads the routed database and the final checks read the chains where the flow
# leaves them
$(ECO1_DIR)/route/$(DESIGN).odb: $(ECO1_WORK)/$(DESIGN).odb
	mkdir -p $(dir $@)
	cp -p $< $@

$(ECO1_DIR)/place/scan_chains.txt: $(ECO1_WORK)/scan_chains.txt
	mkdir -p $(dir $@)
	cp -p $< $@

eco1-functional: $(ECO1_FUNCTIONAL)

eco1-final: $(ECO1_DIR)/route/$(DESIGN).odb $(ECO1_DIR)/place/scan_chains.txt
	+@$(ECO1_MAKE) final $(ECO1_DIR)/final/$(DESIGN).spef

eco1-handoff: eco1-final
	+@$(ECO1_MAKE) handoff

eco1-checks: eco1-final
	+@$(ECO1_MAKE) own-checks CHECK_STAGE=final

eco1-handoff-timing: eco1-handoff
	+@$(ECO1_MAKE) handoff-timing

# Slack of the L4-to-result-address paths and of the restored best registers, before and after the ECO
ECO1_PATHS := $(ECO1_DIR)/paths/release_1_0.txt $(ECO1_DIR)/paths/release_1_1.txt

eco1-paths: $(ECO1_PATHS)
	@for file in $^; do echo "$$file"; cat $$file; done

$(ECO1_DIR)/paths/release_1_0.txt: flow/eco_paths.tcl $(FINAL_DB) $(FINAL_SPEF) $(FUNC_SDC)
	mkdir -p $(dir $@)
	DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) OUT=$@ $(call run_stage,$<,$(basename $@).log)

$(ECO1_DIR)/paths/release_1_1.txt: flow/eco_paths.tcl eco1-final
	mkdir -p $(dir $@)
	DB=$(ECO1_DIR)/final/$(DESIGN).odb SPEF=$(ECO1_DIR)/final/$(DESIGN).spef SDC=$(ECO1_FUNC_SDC) OUT=$@ \
	  $(call run_stage,$<,$(basename $@).log)

# Equivalence of the functional stage's netlist with the patched RTL, scan held off
ECO1_NETLIST := $(ECO1_WORK)/$(DESIGN).def

$(ECO1_NETLIST): $(ECO1_WORK)/$(DESIGN).odb
	echo 'read_db $<; write_def $@' > $(ECO1_WORK)/write_def.tcl
	$(call run_stage,$(ECO1_WORK)/write_def.tcl,$(ECO1_WORK)/write_def.log)

eco1-equiv: $(ECO1_NETLIST) eco1-synth
	$(EQUIV) $(ECO1_DIR)/equiv $(ECO1_NETLIST) $(ECO1_DIR)/synth/stages $(WINDOW_DEPTH) $(ECO1_RTL_FILES)

# Frozen table
# signoff/$(DESIGN)_eco1.frozen.toml is a generated file, made by eco1-frozen from the functional stage's list of
# removed cells and added registers, and committed. The sign-off target refuses a copy that no longer matches.
ECO1_FROZEN := signoff/$(DESIGN)_eco1.frozen.toml

eco1-frozen: $(ECO1_WORK)/changes.txt
	python3 scripts/eco_frozen.py $< $(FINAL_DEF) $(ECO1_FROZEN)

check-eco1-frozen: $(ECO1_WORK)/changes.txt
	python3 scripts/eco_frozen.py $< $(FINAL_DEF) $(ECO1_DIR)/frozen.toml
	cmp -s $(ECO1_DIR)/frozen.toml $(ECO1_FROZEN) || { echo "$(ECO1_FROZEN) is not the ECO's: run make eco1-frozen"; exit 1; }

# Sign-off of the ECO, then the project's checks on its final stage and its hand-off views
ECO1_SIGNOFF_LOG := $(ECO1_DIR)/signoff.log

signoff-eco1: check-eco1-frozen eco1-final
	rm -f $(ECO1_SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS),$(ECO1_DIR)/checks/$(check).txt)
	-signoff run $(ECO1_CONFIG) --out $(ECO1_DIR)/signoff -j $(THREADS) 2>&1 | tee $(ECO1_SIGNOFF_LOG)
	-+$(ECO1_MAKE) own-checks CHECK_STAGE=final
	+$(ECO1_MAKE) handoff
	@$(call signoff_verdict,$(ECO1_SIGNOFF_LOG),$(ECO1_DIR)/checks)

endif
