# Release 1.4: the square derivative of release 1.2, with the pipe ports on the west edge

SQUARE_DIR := build/$(DESIGN)_square

ifeq ($(filter $(BUILD),$(ECO1_DIR) $(ECO2_DIR) build/$(DESIGN)_eco3 $(GRADE_DIR) $(SQUARE_DIR)),)

SQUARE_CONFIG := signoff/$(DESIGN)_square.toml

# Settings
# The derivative is a fresh run of the flow from synthesis on release 1.1's patched copy with its own constraints
# (800 ps), so synthesis gives release 1.1's netlist. The core is 782 rows square, given as a setting, since the
# cells at 53% would round up to 783 rows and a die over the area goal.
SQUARE_CORE_OUTLINE := 211.140x211.140
# Floorplan, grid, placement with chains in horizontal slices, and the group report with the verdict hop are the
# derivative's own scripts; the later stages are release 1.0's. The square holds 4 x 4 bumps, 8 a rail against
# release 1.2's 9, so its grid starts from the grade's M8 and M9 and adds M8 copper for the corners.
SQUARE_SCRIPTS := FLOORPLAN_SCRIPT=square/floorplan.tcl PDN_SCRIPT=square/pdn.tcl PLACE_SCRIPT=square/place.tcl \
  PLACE_SOURCES="square/scan_stitch.tcl square/path_groups.tcl flow/vt_swap.tcl flow/path_groups.tcl"
SQUARE_PLACE ?= SLVT_GROUPS=node_read,node_address,pipe_accept VT_SLACK=60
SQUARE_SETTINGS := FLOORPLAN_SETTINGS=CORE_OUTLINE=$(SQUARE_CORE_OUTLINE) PLACE_SETTINGS="$(SQUARE_PLACE)" \
  $(SQUARE_SCRIPTS)
# The project's checks take the square's targets, and sign-off its own bump array
SQUARE_CHECKS := FLOORPLAN_TARGETS="--square square/floorplan.tcl" GRID_TARGETS=--square AREA_TARGETS="--outline-ratio 1" \
  BUMP_SOURCES=signoff/$(DESIGN)_square.bumps.toml

.PHONY: square-synth square-floorplan square-place square-check-floorplan square-final square-handoff square-handoff-timing \
  square-checks square-equiv square-early square-groups square-regions square-congestion-map square-drop-maps square-bump-sources signoff-square

SQUARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SQUARE_DIR) CONFIG=$(SQUARE_CONFIG) FUNC_SDC=$(ECO1_FUNC_SDC) \
  SHIFT_SDC=$(ECO1_SHIFT_SDC) RTL_FILES="$(ECO1_RTL_FILES)" RESET_TB=$(ECO1_SRC)/tb/reset_x_tb.sv \
  $(SQUARE_SETTINGS) $(SQUARE_CHECKS)

square-synth: $(ECO1_DESIGN)
	+@$(SQUARE_MAKE) synth

square-floorplan: square-synth
	+@$(SQUARE_MAKE) floorplan

square-place: square-synth
	+@$(SQUARE_MAKE) place layout-picture

square-check-floorplan: square-place
	+@$(SQUARE_MAKE) check-floorplan

square-final: square-synth
	+@$(SQUARE_MAKE) final $(SQUARE_DIR)/final/$(DESIGN).spef

square-handoff: square-final
	+@$(SQUARE_MAKE) handoff

square-handoff-timing: square-handoff
	+@$(SQUARE_MAKE) handoff-timing

square-checks: square-final
	+@$(SQUARE_MAKE) own-checks CHECK_STAGE=final EXTRA_CHECKS=floorplan_pins

# Equivalence of the placed netlist with the patched RTL, scan held off
square-equiv: square-place
	+@$(SQUARE_MAKE) equiv

# Constraints and taps on the placed design
square-early: square-place
	+@$(SQUARE_MAKE) early

# Timing of the budget's groups and the verdict hop on a stage's database (GROUP_STAGE: place, cts, route, eco or
# final)
square-groups: square-synth
	+@$(SQUARE_MAKE) groups GROUP_STAGE=$(GROUP_STAGE) GROUP_SCRIPTS=square/path_groups.tcl

# Global route usage of the placed design, drawn into its congestion.png
square-congestion-map: square-place
	+@$(SQUARE_MAKE) congestion-map

# Cell density of the port band, channels, pockets and middle band on a stage's database, written to its regions.txt
square-regions: square-synth
	REGION_STAGE=$(GROUP_STAGE) LAYOUT_DIR=$(SQUARE_DIR) $(PNR) square/regions.tcl > $(SQUARE_DIR)/$(GROUP_STAGE)/regions.log 2>&1 \
	  || { tail -20 $(SQUARE_DIR)/$(GROUP_STAGE)/regions.log; exit 1; }
	@cat $(SQUARE_DIR)/$(GROUP_STAGE)/regions.txt

# signoff/cetus_urpf_square.bumps.toml, generated from the power grid stage's bump list
square-bump-sources: square-synth
	+@$(SQUARE_MAKE) bump-sources

# Drop maps of the derivative's sign-off run, generated into doc/grid_square_vdd.png and doc/grid_square_vss.png
square-drop-maps:
	+@$(SQUARE_MAKE) doc-drop-maps DROP_LIMITS=signoff/$(DESIGN)_square.limits.toml DROP_MAP_NAME=grid_square

# Sign-off of the derivative, then the project's checks on its final stage and its hand-off views
SQUARE_SIGNOFF_LOG := $(SQUARE_DIR)/signoff.log

signoff-square: square-final
	+@$(SQUARE_MAKE) check-bump-sources
	rm -f $(SQUARE_SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS) floorplan_pins,$(SQUARE_DIR)/checks/$(check).txt)
	-signoff run $(SQUARE_CONFIG) --out $(SQUARE_DIR)/signoff -j $(THREADS) 2>&1 | tee $(SQUARE_SIGNOFF_LOG)
	-+$(SQUARE_MAKE) own-checks CHECK_STAGE=final EXTRA_CHECKS=floorplan_pins
	+$(SQUARE_MAKE) handoff
	@$(call signoff_verdict,$(SQUARE_SIGNOFF_LOG),$(SQUARE_DIR)/checks,floorplan_pins)

endif
