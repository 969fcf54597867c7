# ------------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of otter_cre
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

TOP         := otter_cre
BUILD       := build
SIGNOFF_CFG := signoff/$(TOP).toml
LIMITS_FILE := signoff/$(TOP).limits.toml
SIGNOFF_DIR := /opt/signoff
SIGNOFF_J   ?= 4

# ==============================================================================
# Sources
# ==============================================================================

# Synthesis takes the RTL of design.json, without the simulation models.
ifndef RTL_FILES
RTL_FILES   := $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
endif

SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
SDC_FLOW    := constraints/flow.sdc
SDC_SOURCES ?= $(SDC_FUNC)

# ==============================================================================
# Kit
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Combinational Liberty of one flavour at the slow corner
ss_logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

# LVT first: it sets the units and alone gives flops and clock gates.
SYNTH_LIBS  := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(call ss_logic_libs,LVT) \
               $(call ss_logic_libs,SLVT) \
               $(call ss_logic_libs,RVT)
# A derivative names its own macro.
MACRO_MASTER ?= fakeregfile_128x64
MACRO_LIBS   := $(LIB_DIR)/$(MACRO_MASTER).lib
export MACRO_MASTER

# The flow's list, and DFFHQx4, which has no scan twin
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ==============================================================================
# Synthesis
# ==============================================================================

# SLOTS gives a trial size of the slot table; left empty, the RTL's default stands.
SLOTS         ?=
SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# ==============================================================================
# Equivalence
# ==============================================================================

LEC_DIR     := $(BUILD)/lec
LEC_THREADS ?= 4
LEC_BUDGET  ?= 1800

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the sha256 of a stage's inputs and settings. It is rewritten
# only when they change, so that stages rerun on content and not on dates.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

RTL_STAMP   := $(BUILD)/rtl.sha256
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

# ==============================================================================
# Tool rules and layout stages
# ==============================================================================

-include flow/flow.mk
-include flow/route.mk
include tools/tools.mk
include tools/sim.mk
include tools/clock_check.mk
include eco/eco.mk
include grade/g900.mk
include eco/counters.mk
include grade/power.mk
include s32/s32.mk
include s32/peak.mk
include eco/repair.mk
include s32/repair.mk

# ==============================================================================
# Stamp rules
# ==============================================================================

.PHONY: FORCE
FORCE:

$(RTL_STAMP): FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json is missing or lists nothing under rtl/" >&2; exit 1; }
	$(call write_stamp,$(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS),$(TOP) $(TOOL_VERSIONS))

$(SYNTH_STAMP): $(RTL_STAMP) FORCE
	$(call write_stamp,$(RTL_STAMP) $(SDC_SOURCES) $(SIGNOFF_DIR)/sdc.tcl tools/synth.tcl,$(DONT_USE) slots=$(SLOTS) effort=$(SYNTH_EFFORT))

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: help synth lec lec-synth lec-place early bench mutants ci release-signoff signoff clean

help:
	@echo "make synth      synthesis, netlist in $(SYNTH_NETLIST)"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make lec        equivalence of the synthesized and placed netlists with the RTL"
	@echo "make early      sign-off constraint and tap checks on the placed design"
	@echo "make bench      sign-off lock, design and testbench checks"
	@echo "make mutants    sign-off coverage and mutant runs of the testbench"
	@echo "make ci         every check that CI runs"
	@echo "make signoff    the full sign-off runs of releases 1.0, 1.1 (ECO), 1.2 (900 MHz grade), 1.3 (metal ECO), 1.4 (both parts of the last two), 1.5 (32-slot derivative), 1.6 (its metal ECO), 1.7 (1.4 with the input unit repaired, both parts) and 1.8 (1.6 with the same repair)"
	@echo "make handoff    GDS, abstract, timing views, SDC and clock reports of the nine releases"
	@echo "make eco-bench  sign-off lock, design and testbench checks of the patched sources"

synth: $(SYNTH_NETLIST)

lec-synth: $(LEC_DIR)/synth/passed

lec-place: $(LEC_DIR)/place/passed

lec: lec-synth lec-place

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_J) --early $(PLACED_DEF) --out $(BUILD)/signoff/$(TOP).early

bench:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP).bench

mutants:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_J) --only coverage,mutants --out $(BUILD)/signoff/$(TOP).mutants

# Each step runs on its own, so that one failure does not hide the others.
CI_STEPS := bench eco-bench mutants synth place lec early check-floorplan xcheck-rtl scan-shift \
            g900-bench g900-place g900-lec g900-early g900-check-floorplan counters-bench \
            power-bench power-clock-check s32-bench s32-synth s32-place s32-lec s32-early s32-check-floorplan \
            peak-bench peak-clock-check repair-bench repair-clock-check repair-faults \
            repair32-bench repair32-clock-check repair32-faults

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "==== $$step passed"; \
	  else failed=$$((failed + 1)); echo "==== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One release: the sign-off command, then the project's own checks on the
# final netlist, its proof against the RTL, the scan shift through every chain
# and the four-state reset check.
release-signoff: lec $(FINAL_DEF) $(FINAL_GDS) $(SIGNOFF_PREREQUISITES)
	@test -n "$(FINAL_DEF)" || { echo "the layout stages define no final layout" >&2; exit 1; }
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_J)
	$(MAKE) --no-print-directory lec-final scan-shift xcheck-synth xcheck-placed SCAN_NETLIST=$(FINAL_NETLIST)

# Release 1.0, then release 1.1 (the ECO on its layout), release 1.2 (the
# 900 MHz grade), release 1.3 (the metal-only ECO on release 1.2's layout)
# and release 1.4 (gated macro clocks, laid out again, both parts), then the
# 32-slot derivative of release 1.5 and its metal-only ECO of release 1.6,
# and the input unit repair of both parts in releases 1.7 and 1.8
signoff: release-signoff
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory g900-signoff
	$(MAKE) --no-print-directory counters-signoff
	$(MAKE) --no-print-directory power-signoff
	$(MAKE) --no-print-directory s32-signoff
	$(MAKE) --no-print-directory peak-signoff
	$(MAKE) --no-print-directory repair-signoff
	$(MAKE) --no-print-directory repair32-signoff

clean:
	rm -rf $(SYNTH_DIR) $(LEC_DIR) $(RTL_STAMP) $(BUILD)/signoff
