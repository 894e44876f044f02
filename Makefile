# Cetus-URPF build

DESIGN := cetus_urpf
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The RTL's own default unless given on the command line
WINDOW_DEPTH ?= default

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts, whose asap7 platform holds the kit's views)
endif

.DELETE_ON_ERROR:
.PHONY: all synth equiv early bench signoff signoff-base signoff-config bump-sources check-bump-sources print-placed-def clean

all: synth

# Content stamps
# $(call write_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the sha256 of FILES or the TEXT changes, so a
# stage that depends on STAMP is redone for new content and never for a new date alone. A stamp written for the
# first time takes the date of the newest of FILES, so results built before it existed are kept where their dates
# show them current. $(call content_stamp,...) does the same while the make files are read.
write_stamp = mkdir -p $(dir $1) && { sha256sum $2 2>&1; echo '$3'; } > $1.new && \
  if cmp -s $1.new $1; then rm -f $1.new; \
  elif [ -f $1 ]; then mv -f $1.new $1; \
  else mv -f $1.new $1 && { touch -r "$$(ls -t $2 2>/dev/null | head -n 1)" $1 2>/dev/null || true; }; fi
content_stamp = $(shell $(call write_stamp,$1,$2,$3))

include tools/tools.mk

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
# Synthesis reads the functional constraints unless SYNTH_SDC names others
SYNTH_SDC ?= $(FUNC_SDC)
$(call content_stamp,$(SYNTH_STAMP),design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) WINDOW_DEPTH=$(WINDOW_DEPTH))

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/cells.txt

# A netlist equal to the last one keeps its date, and the stamp takes that date, so layout is not redone for it
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	if [ -f $@ ]; then mv -f $@ $@.last; fi
	$(SYNTH) $(SYNTH_DIR) $(THREADS) $(WINDOW_DEPTH) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	if [ -f $@.last ] && cmp -s $@ $@.last; then mv -f $@.last $@; touch -r $@ $(SYNTH_STAMP); fi
	rm -f $@.last

# Layout stages and hand-off views, which set PLACED_DEF
-include flow/layout.mk
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def

# Release 1.1 as a functional ECO, release 1.2 as a timing ECO on it, release 1.5 as a metal-only ECO on release
# 1.2, and release 1.3, the 1.4 GHz grade of release 1.2, and release 1.4, its square derivative, as fresh runs of
# the flow
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include grade/grade.mk
include square/square.mk

print-placed-def:
	@echo $(PLACED_DEF)

# Equivalence of the placed netlist with the RTL, scan held off
EQUIV_DIR := $(BUILD)/equiv

equiv: $(PLACED_DEF) $(SYNTH_NETLIST)
	$(EQUIV) $(EQUIV_DIR) $(PLACED_DEF) $(SYNTH_DIR)/stages $(WINDOW_DEPTH) $(RTL_FILES)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

# Design checks and the testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/bench

# Sign-off from the sources
# The whole run, then the project's checks on the routed design, then the hand-off views. SIGNOFF OPEN, where every
# miss is on the pending list, lets the target pass, though the block is not signed off.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_LOG := $(BUILD)/signoff.log

# $(call signoff_verdict,LOG,CHECKS_DIR,MORE_CHECKS) prints the verdict of a sign-off run and the project's checks
# beside it, and fails unless both passed or every miss is on the pending list, where a project check stands
# under its own name
signoff_verdict = last=$$(tail -n 1 $1 2>/dev/null); failed=; pending=; \
	for check in $(OWN_CHECKS) $3; do \
	  if [ "$$(tail -n 1 $2/$$check.txt 2>/dev/null)" = "PASS $$check" ]; then :; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then pending="$$pending $$check"; \
	  else failed="$$failed $$check"; fi; \
	done; \
	case "$$(echo "$$last" | cut -d ' ' -f 1-2)" in \
	  "SIGNOFF PASS") echo "sign-off of $1: SIGNOFF PASS, signed off" ;; \
	  "SIGNOFF OPEN") echo "sign-off of $1: SIGNOFF OPEN, done but NOT signed off: every miss is pending" ;; \
	  *) echo "sign-off of $1: failed, the run's last line is '$$last'"; failed="$$failed signoff" ;; \
	esac; \
	if [ -n "$$pending" ]; then echo "project checks missed and pending, so their aims are NOT met:$$pending"; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Release 1.0, then the ECO of release 1.1 on its routed database, then the ECO of release 1.2 on release 1.1's
# and the metal-only ECO of release 1.5 on release 1.2's, then the 1.4 GHz grade of release 1.2 and its square
# derivative
signoff:
	+$(MAKE) --no-print-directory signoff-base
	+$(MAKE) --no-print-directory signoff-eco1
	+$(MAKE) --no-print-directory signoff-eco2
	+$(MAKE) --no-print-directory signoff-eco3
	+$(MAKE) --no-print-directory signoff-grade
	+$(MAKE) --no-print-directory signoff-square

signoff-base: signoff-config check-bump-sources final
	rm -f $(SIGNOFF_LOG) $(foreach check,$(OWN_CHECKS) floorplan_pins,$(CHECKS_DIR)/$(check).txt)
	-signoff run $(CONFIG) --out $(SIGNOFF_DIR) -j $(THREADS) 2>&1 | tee $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory own-checks CHECK_STAGE=final EXTRA_CHECKS=floorplan_pins
	$(MAKE) --no-print-directory handoff
	@$(call signoff_verdict,$(SIGNOFF_LOG),$(CHECKS_DIR),floorplan_pins)

# The configuration names the layout's files, so they must lie in this build
signoff-config:
	@python3 -c 'import sys, tomllib; files = tomllib.load(open(sys.argv[1], "rb")).get("files", {}); \
	  others = [path for path in files.values() if not path.startswith(sys.argv[2] + "/")]; \
	  sys.exit(f"{sys.argv[1]} names files outside {sys.argv[2]}: {others}" if others else 0)' $(CONFIG) $(BUILD)

# Sign-off's power sources
# signoff/$(DESIGN).bumps.toml is a generated file, made by bump-sources from the bumps that the power grid stage
# places, and committed. The sign-off target refuses a copy that no longer matches the layout.
BUMP_SOURCES ?= signoff/$(DESIGN).bumps.toml

bump-sources: $(PDN_DB)
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/pdn/bumps.txt $(BUMP_SOURCES)

check-bump-sources: $(PDN_DB)
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/pdn/bumps.txt $(BUILD)/bumps.toml
	cmp -s $(BUILD)/bumps.toml $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) is not the power grid's: run make bump-sources"; exit 1; }

# README picture
# doc/layout.png is a generated file, made by this rule from the final stage's picture and committed.
# README_PICTURE_SOURCE may name the picture of another run.
README_PICTURE_SOURCE ?= $(FINAL_PICTURE)

doc/layout.png: $(README_PICTURE_SOURCE)
	convert $< -resize 360x -strip -colors 64 PNG8:$@

clean:
	rm -rf $(BUILD)
