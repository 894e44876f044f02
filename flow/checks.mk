# Project checks beside sign-off, included by the layout make file
#
# Each check writes $(CHECKS_DIR)/NAME.txt, whose last line is "PASS NAME" or "FAIL NAME: reason". The checks
# never build a layout stage themselves, so a missing input fails the check instead of starting a long run.

CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_STAGE_DIR := $(LAYOUT_DIR)/$(CHECK_STAGE)
EXTRA_CHECKS ?=
OWN_CHECKS := scan_shift reset_x area clock_skew grid $(EXTRA_CHECKS)

.PHONY: own-checks $(addprefix check-,$(subst _,-,$(OWN_CHECKS))) drop-map doc-drop-maps

# $(call run_check,NAME,COMMAND) keeps the output as the report and adds a verdict where the command left none
run_check = mkdir -p $(CHECKS_DIR)/work; { $2; } > $(CHECKS_DIR)/$1.txt 2>&1; status=$$?; \
  last=$$(tail -n 1 $(CHECKS_DIR)/$1.txt); \
  if [ $$status -eq 0 ] && [ "$$last" != "PASS $1" ]; then status=1; fi; \
  if [ $$status -ne 0 ] && [ "$${last\#FAIL $1: }" = "$$last" ]; then \
    echo "FAIL $1: exit $$status without a verdict" >> $(CHECKS_DIR)/$1.txt; fi; \
  cat $(CHECKS_DIR)/$1.txt; exit $$status

# Scan shift through every chain of the stage's netlist
SCAN_NETLIST ?= $(CHECK_STAGE_DIR)/$(DESIGN).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/place/scan_chains.txt
MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))

CHECK_scan_shift = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  --kit-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) --simulator "$(SIM_GATES)" \
  --work $(CHECKS_DIR)/work/scan_shift

# Known control outputs after both resets, from an unknown start
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_TB ?= tb/reset_x_tb.sv

CHECK_reset_x = python3 scripts/reset_x.py --simulator "$(SIM_TOP)" --work $(CHECKS_DIR)/work/reset_x \
  $(RESET_TB) tb/cells/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) $(RESET_RTL_FILES)

# SLVT share of the stage's netlist, starting utilization and outline of the floorplan
AREA_NETLIST ?= $(CHECK_STAGE_DIR)/$(DESIGN).v
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/floorplan/$(DESIGN).def

# A derivative with another outline gives its own height over width as AREA_TARGETS
AREA_TARGETS ?=

CHECK_area = python3 scripts/check_area.py --netlist $(AREA_NETLIST) --floorplan $(FLOORPLAN_DEF) \
  $(addprefix --lef ,$(CHECK_LEFS)) $(AREA_TARGETS)

# Clock insertion and skew per clock, group and corner on the routed design with its parasitics
SKEW_STAGE ?= final
SKEW_DB ?= $(LAYOUT_DIR)/$(SKEW_STAGE)/$(DESIGN).odb
SKEW_SPEF ?= $(LAYOUT_DIR)/$(SKEW_STAGE)/$(DESIGN).spef

CHECK_clock_skew = python3 scripts/clock_skew.py --pnr "$(PNR)" --db $(SKEW_DB) --sdc $(FUNC_SDC) \
  $(if $(SKEW_SPEF),--spef $(SKEW_SPEF)) --work $(CHECKS_DIR)/work/clock_skew

# Straps, track share and bump array of the power grid
GRID_DB ?= $(PDN_DB)

GRID_TARGETS ?=

CHECK_grid = python3 scripts/grid_figures.py --pnr "$(PNR)" --db $(GRID_DB) --work $(CHECKS_DIR)/work/grid $(GRID_TARGETS)

# Floorplan and pins of the placed design (outline, starting utilization, macros, pin edges and order, taps, chains),
# for the builds that place their own design: release 1.0 and the 1.4 GHz grade. The ECOs keep release 1.0's,
# as their frozen checks prove.
CHECK_floorplan_pins = python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
  --chains $(LAYOUT_DIR)/place/scan_chains.txt --flow flow $(FLOORPLAN_TARGETS) && echo "PASS floorplan_pins"

# Chains traced in the final DEF against the chain list, for release 1.5, which stitches more flops into release
# 1.2's chains on its final layout
CHECK_scan_chains = python3 scripts/check_floorplan.py --def $(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
  --chains $(LAYOUT_DIR)/place/scan_chains.txt --flow flow --chains-only && echo "PASS scan_chains"

# Release 1.2's aims on the L4 stage: address setup per lane, the L4 output leaves' slew and the block's hold
CHECK_l4_aims = python3 scripts/l4_aims.py --pnr "$(PNR)" --db $(SKEW_DB) --spef $(SKEW_SPEF) --func-sdc $(FUNC_SDC) \
  --shift-sdc $(SHIFT_SDC) --work $(CHECKS_DIR)/work/l4_aims

# Lane 0's L4 address setup at SS may not fall below release 1.2's in a later release on its layout (L4_FLOOR)
L4_FLOOR ?= u_lane0=50.3

CHECK_l4_floor = python3 scripts/l4_aims.py --pnr "$(PNR)" --db $(SKEW_DB) --spef $(SKEW_SPEF) --func-sdc $(FUNC_SDC) \
  --shift-sdc $(SHIFT_SDC) --work $(CHECKS_DIR)/work/l4_floor $(addprefix --floor ,$(L4_FLOOR))

# One target a check, and every check in one run that goes on past a failure
$(foreach check,$(OWN_CHECKS),$(eval check-$(subst _,-,$(check)): ; @$$(call run_check,$(check),$$(CHECK_$(check)))))

own-checks:
	@failed=; \
	$(foreach check,$(OWN_CHECKS),( $(call run_check,$(check),$(CHECK_$(check))) ) > /dev/null || failed="$$failed $(check)"; \
	  tail -n 1 $(CHECKS_DIR)/$(check).txt; ) \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Drop maps
# drop-map draws each rail's static drop from the sign-off run's voltage files over the die of the layout that the
# run read, with the macros and the bump feed points, and prints each rail's worst drop and its place. It fails on
# a missing or unparsed file, but judges no limit, since sign-off does.
DROP_SIGNOFF ?= $(BUILD)/signoff
DROP_DEF ?= $(FINAL_DEF)
DROP_LIMITS ?= signoff/$(DESIGN).limits.toml
DROP_MAP_NAME ?= grid

drop-map:
	python3 scripts/drop_map.py --signoff $(DROP_SIGNOFF) --def $(DROP_DEF) \
	  $(addprefix --lef ,$(filter %/fakeram7_2048x39.lef %/fakeram_256x128.lef %/fakeram_256x64.lef \
	  %/fakeram7_128x64.lef,$(CHECK_LEFS))) --sources $(BUMP_SOURCES) \
	  --limits $(DROP_LIMITS) --out $(CHECKS_DIR)

# doc/$(DROP_MAP_NAME)_vdd.png and _vss.png (doc/grid_vdd.png and doc/grid_vss.png for release 1.0) are generated
# by this rule from the drop maps, and committed
doc-drop-maps: drop-map
	convert $(CHECKS_DIR)/drop_VDD.png -strip -colors 64 PNG8:doc/$(DROP_MAP_NAME)_vdd.png
	convert $(CHECKS_DIR)/drop_VSS.png -strip -colors 64 PNG8:doc/$(DROP_MAP_NAME)_vss.png
