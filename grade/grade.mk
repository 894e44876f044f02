# Release 1.3: the 1.4 GHz grade of release 1.2, a drop-in with the same function, pins and outline
#
# The grade is a fresh run of the flow from synthesis on release 1.1's patched copy of the sources, in a build
# folder of its own, through this make file with that folder as BUILD. Its functional constraints are the copy's
# with the core period at 714 ps, written by scripts/grade_sources.py. The stage scripts are release 1.0's; the
# grade's differences are the settings below, which release 1.0's build never sees.

GRADE_DIR := build/$(DESIGN)_1400

ifeq ($(filter $(BUILD),$(ECO1_DIR) $(ECO2_DIR) build/$(DESIGN)_eco3 $(GRADE_DIR) build/$(DESIGN)_square),)

GRADE_CONFIG := signoff/$(DESIGN)_1400.toml
GRADE_PERIOD_PS := 714
GRADE_FUNC_SDC := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
GRADE_DESIGN := $(GRADE_DIR)/design.json

# Settings
# Synthesis reads the patched copy's own functional constraints, release 1.1's synthesis inputs, so the grade starts
# from release 1.1's synthesized netlist and its cell area; the timing growth comes after the floorplan. The core
# is release 1.2's (148.824 x 299.700 um inside a 1.08 um margin), so that the die, rows and macro places are
# release 1.2's whatever the grade's cell area. The grid has five M8 pairs a bump pitch in place of four and a
# third M9 pair between the four-strap groups. SLVT goes on the cones of the three groups of the timing budget
# that the period shortens, on every path below +60 ps at placement with ideal clocks, since the clock tree and
# routing took 24 to 72 ps from these groups in release 1.0 (the specification's Release 1.3 build).
GRADE_CORE_OUTLINE := 148.824x299.700
GRADE_VT_SLACK := 60
GRADE_SETTINGS := SYNTH_SDC=$(ECO1_FUNC_SDC) FLOORPLAN_SETTINGS=CORE_OUTLINE=$(GRADE_CORE_OUTLINE) \
  PDN_SETTINGS="PDN_M8_DIVISOR=5 PDN_M9_QUARTER_PAIRS=1" \
  PLACE_SETTINGS="SLVT_GROUPS=node_read,node_address,pipe_accept VT_SLACK=$(GRADE_VT_SLACK)"

.PHONY: grade-sources grade-synth grade-place grade-final grade-handoff grade-handoff-timing grade-checks \
  grade-check-floorplan grade-equiv grade-early grade-bench grade-groups signoff-grade

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) CONFIG=$(GRADE_CONFIG) FUNC_SDC=$(GRADE_FUNC_SDC) \
  SHIFT_SDC=$(ECO1_SHIFT_SDC) RTL_FILES="$(ECO1_RTL_FILES)" RESET_TB=$(ECO1_SRC)/tb/reset_x_tb.sv $(GRADE_SETTINGS)

# Functional constraints and design description at the grade's period
GRADE_SOURCE_STAMP := $(GRADE_DIR)/sources.sha256
$(eval $(call stamp_rule,$(GRADE_SOURCE_STAMP),$(ECO1_DESIGN) $(ECO1_FUNC_SDC) scripts/grade_sources.py, \
  period=$(GRADE_PERIOD_PS)))
$(GRADE_SOURCE_STAMP): | $(ECO1_DESIGN)

$(GRADE_FUNC_SDC) $(GRADE_DESIGN) &: $(GRADE_SOURCE_STAMP)
	python3 scripts/grade_sources.py --design $(ECO1_DESIGN) --sdc $(ECO1_FUNC_SDC) --period-ps $(GRADE_PERIOD_PS) \
	  --sdc-out $(GRADE_FUNC_SDC) --design-out $(GRADE_DESIGN)

grade-sources: $(GRADE_FUNC_SDC) $(GRADE_DESIGN)

grade-synth: grade-sources
	+@$(GRADE_MAKE) synth

grade-place: grade-synth
	+@$(GRADE_MAKE) place

grade-check-floorplan: grade-place
	+@$(GRADE_MAKE) check-floorplan

grade-final: grade-synth
	+@$(GRADE_MAKE) final $(GRADE_DIR)/final/$(DESIGN).spef

grade-handoff: grade-final
	+@$(GRADE_MAKE) handoff

grade-handoff-timing: grade-handoff
	+@$(GRADE_MAKE) handoff-timing

grade-checks: grade-final
	+@$(GRADE_MAKE) own-checks CHECK_STAGE=final EXTRA_CHECKS=floorplan_pins

# Equivalence of the placed netlist with the patched RTL, scan held off
grade-equiv: grade-place
	+@$(GRADE_MAKE) equiv

# Constraints and taps on the placed design, and the bench at the grade's period
grade-early: grade-place
	+@$(GRADE_MAKE) early

grade-bench: grade-sources
	+@$(GRADE_MAKE) bench

# Timing of the budget's groups on a stage's database (GROUP_STAGE: place, cts, route, eco or final)
GROUP_STAGE ?= place

grade-groups: grade-synth
	+@$(GRADE_MAKE) groups GROUP_STAGE=$(GROUP_STAGE)

# Drop maps of the grade's sign-off run, generated into doc/grid_1400_vdd.png and doc/grid_1400_vss.png
.PHONY: grade-drop-maps

grade-drop-maps:
	+@$(GRADE_MAKE) doc-drop-maps DROP_LIMITS=signoff/$(DESIGN)_1400.limits.toml DROP_MAP_NAME=grid_1400

# Sign-off of the grade, then the project's checks on its final stage and its hand-off views. The frozen table
# starts at release 1.2's final layout, which make builds first.
GRADE_SIGNOFF_LOG := $(GRADE_DIR)/signoff.log

signoff-grade: eco2-final grade-final
	+@$(GRADE_MAKE) check-bump-sources
	rm -f $(GRADE_SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS) floorplan_pins,$(GRADE_DIR)/checks/$(check).txt)
	-signoff run $(GRADE_CONFIG) --out $(GRADE_DIR)/signoff -j $(THREADS) 2>&1 | tee $(GRADE_SIGNOFF_LOG)
	-+$(GRADE_MAKE) own-checks CHECK_STAGE=final EXTRA_CHECKS=floorplan_pins
	+$(GRADE_MAKE) handoff
	@$(call signoff_verdict,$(GRADE_SIGNOFF_LOG),$(GRADE_DIR)/checks,floorplan_pins)

endif
