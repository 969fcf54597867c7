# ------------------------------------------------------------------------------
# counters.mk : release 1.3, saturating counters as a metal-only ECO
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.2 rules.

# ==============================================================================
# Release settings
# ==============================================================================

# Release 1.3 is release 1.2's final layout with a second patch, made by
# connecting spare gates and routing. One layout serves both parts: the
# 900 MHz part with release 1.2's constraints and the 800 MHz part with
# release 1.0's.
CTR_NAME       := counters
CTR_PATCH      := eco/counters_saturate.patch
CTR_PATCHES    := $(ECO_PATCH) $(CTR_PATCH)
CTR_SCRIPT     := eco/counters_saturate.tcl
CTR_SDC_800    := $(SDC_FUNC)
CTR_PERIOD_800 := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(CTR_SDC_800))

CTR_DIR      := $(BUILD)/counters
CTR_SRC      := $(CTR_DIR)/src
CTR_SRC_800  := $(CTR_DIR)/src_800
CTR_CFG      := signoff/$(TOP)_$(CTR_NAME)_900.toml
CTR_CFG_800  := signoff/$(TOP)_$(CTR_NAME)_800.toml
CTR_RTL       = $(addprefix $(CTR_SRC)/,$(RTL_FILES))
CTR_SYNTH     = $(CTR_DIR)/synth/$(TOP).v
CTR_LAYOUT    = $(CTR_DIR)/layout
CTR_FINAL     = $(CTR_DIR)/final
CTR_ODB       = $(CTR_FINAL)/$(TOP).odb
CTR_DEF       = $(CTR_FINAL)/$(TOP).def
CTR_NETLIST   = $(CTR_FINAL)/$(TOP).v
CTR_GDS       = $(CTR_FINAL)/$(TOP).gds
CTR_START     = $(G900_FINAL)/$(TOP).odb

# ==============================================================================
# Patched copies of the sources
# ==============================================================================

# One copy for each part. They differ only in the design description: the
# clock period and the constraints that the bench and sign-off read.
$(CTR_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(CTR_PATCHES) eco/copy_design.py $(G900_SDC_FUNC) $(CTR_SDC_800) $(SDC_SHIFT),$(CTR_SRC) $(G900_PERIOD_NS) $(CTR_PERIOD_800))

define counters_copy
@rm -rf $(1)
@mkdir -p $(1)
@cp --parents $(ECO_COPIED) $(1)
@for patch in $(CTR_PATCHES); do \
  patch -p1 --quiet --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
@python3 eco/copy_design.py --copy $(1) --spec doc/spec.rst --clock clk=$(2) --sdc $(3) --sdc $(SDC_SHIFT)
@echo "release 1.3: sources patched in $(1), clk at $(2) ns"
endef

$(CTR_SRC)/design.json: $(CTR_DIR)/sources.sha256
	@test -n "$(G900_PERIOD_NS)" -a -n "$(CTR_PERIOD_800)" || { echo "release 1.3: a constraint file sets no core_period" >&2; exit 1; }
	$(call counters_copy,$(CTR_SRC),$(G900_PERIOD_NS),$(G900_SDC_FUNC))

$(CTR_SRC_800)/design.json: $(CTR_DIR)/sources.sha256
	$(call counters_copy,$(CTR_SRC_800),$(CTR_PERIOD_800),$(CTR_SDC_800))

.PHONY: counters-sources

counters-sources: $(CTR_SRC)/design.json $(CTR_SRC_800)/design.json

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# The grade's rules and constraints in a build folder of their own. The
# layout folders are named, because release 1.0's are in the environment.
counters_make = $(MAKE) --no-print-directory BUILD=$(CTR_DIR) RTL_FILES='$(CTR_RTL)' \
                SDC_FUNC=$(G900_SDC_FUNC) SDC_SOURCES='$(G900_SDC_FUNC) $(SDC_FUNC)' \
                LAYOUT_DIR=$(CTR_LAYOUT) FINAL_DIR=$(CTR_FINAL) FINAL_FROM_ECO=1 \
                GRADE_SETTINGS=$(G900_SETTINGS) LAYOUT_SCRIPTS='$(LAYOUT_SCRIPTS) $(G900_SETTINGS)' \
                SIGNOFF_CFG=$(CTR_CFG) LIMITS_FILE=$(G900_LIMITS) IN_GRADE=$(CTR_NAME)

.PHONY: counters-synth counters-lec-synth

$(CTR_SYNTH): $(CTR_SRC)/design.json FORCE
	@$(counters_make) synth

counters-synth: $(CTR_SYNTH)

counters-lec-synth: $(CTR_SYNTH)
	@$(counters_make) lec-synth

# ==============================================================================
# Plan: registers whose next state changes
# ==============================================================================

CTR_COMPARE = $(CTR_DIR)/compare

# The counters change their clock gates' enables, which the comparison names
# as points of the gates; they are listed apart from the registers.
$(CTR_COMPARE)/registers.txt $(CTR_COMPARE)/gates.txt &: $(G900_SYNTH) $(CTR_SYNTH) $(LEC_DIR)/reference.v \
                                                      tools/compare.yaml.in tools/compare_registers.py
	$(call compare_netlists,$(CTR_SYNTH),$(G900_SYNTH),$(CTR_DIR)/synth/stages,$(CTR_COMPARE),$(CTR_COMPARE)/gates.txt)

# ==============================================================================
# Metal-only ECO on the release 1.2 layout
# ==============================================================================

# Release 1.2's final layout comes from its own rules. Here it is only made
# when absent, so that a release 1.3 target can start from a clean checkout.
$(CTR_START) &:
	@$(MAKE) --no-print-directory g900-final

CTR_INPUTS = $(CTR_SCRIPT) eco/wire_changes.py $(LAYOUT_SCRIPTS) $(G900_SETTINGS) $(CTR_START) \
             $(CTR_COMPARE)/registers.txt $(CTR_COMPARE)/gates.txt

$(CTR_ODB) $(CTR_DEF) $(CTR_NETLIST) &: $(CTR_INPUTS)
	@mkdir -p $(CTR_LAYOUT) $(CTR_FINAL)
	@rm -f $(CTR_ODB) $(CTR_DEF) $(CTR_NETLIST)
	@start=$$(date +%s); \
	if LAYOUT_DIR=$(CTR_LAYOUT) ECO_START=$(CTR_START) ECO_REGISTERS=$(CTR_COMPARE)/registers.txt \
	   ECO_GATES=$(CTR_COMPARE)/gates.txt ECO_FINAL=$(CTR_FINAL) GRADE_SETTINGS=$(G900_SETTINGS) \
	   $(PNR) -no_init -exit $(CTR_SCRIPT) > $(CTR_LAYOUT)/eco.log 2>&1; then \
	  echo "eco $(CTR_NAME): $$(( $$(date +%s) - start )) s"; \
	  grep '^eco:' $(CTR_LAYOUT)/eco.log; \
	  python3 eco/wire_changes.py --start $(G900_DEF) --final $(CTR_DEF) --out $(CTR_LAYOUT)/eco_wires.rpt; \
	else \
	  tail -n 30 $(CTR_LAYOUT)/eco.log; rm -f $(CTR_ODB) $(CTR_DEF) $(CTR_NETLIST); \
	  echo "eco $(CTR_NAME): failed, see $(CTR_LAYOUT)/eco.log"; exit 1; \
	fi

# Slack of the patch's endpoints on the start and the final database, each
# with the router's extraction
CTR_TIMING = $(CTR_DIR)/timing

$(CTR_TIMING)/%_timing.rpt: eco/counters_timing.tcl $(LAYOUT_SCRIPTS) $(G900_SETTINGS) $(G900_SDC_FUNC) $(CTR_START) $(CTR_ODB)
	@mkdir -p $(CTR_TIMING)
	@LAYOUT_DIR=$(CTR_TIMING) FUNC_SDC=$(G900_SDC_FUNC) GRADE_SETTINGS=$(G900_SETTINGS) \
	  TIMING_ODB=$(if $(filter start,$*),$(CTR_START),$(CTR_ODB)) TIMING_NAME=$* \
	  $(PNR) -no_init -exit eco/counters_timing.tcl > $(CTR_TIMING)/$*.log 2>&1 \
	  || { tail -n 20 $(CTR_TIMING)/$*.log; exit 1; }
	@echo "timing $*: $@"
	@grep -E 'WNS|^endpoint' $@

.PHONY: counters-timing

counters-timing: $(CTR_TIMING)/start_timing.rpt $(CTR_TIMING)/final_timing.rpt

$(CTR_GDS): flow/gds.py $(CTR_DEF) FORCE
	@$(counters_make) gds

.PHONY: counters-plan counters-layout counters-gds counters-lec counters-checks \
        counters-bench counters-signoff

counters-plan:   $(CTR_COMPARE)/registers.txt $(CTR_COMPARE)/gates.txt
counters-layout: $(CTR_DEF)
counters-gds:    $(CTR_GDS)

# The patched synthesis and the ECO's final netlist, each against the patched RTL
counters-lec: $(CTR_SYNTH) $(CTR_NETLIST)
	@$(counters_make) lec-synth lec-final

# Own checks on the final layout and netlist. The scan chains are release
# 1.2's, which the ECO leaves as they are.
counters-checks: $(CTR_DEF) $(CTR_GDS)
	@$(counters_make) check-layout clock-report
	@$(counters_make) scan-shift xcheck-synth xcheck-placed SCAN_NETLIST=$(CTR_NETLIST) \
	  SCAN_CHAINS=$(G900_LAYOUT)/scan_chains.rpt

counters-bench: $(CTR_SRC)/design.json
	signoff run $(CTR_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(CTR_NAME).bench

# Both parts are signed off on the one layout.
counters-signoff: counters-lec $(CTR_DEF) $(CTR_GDS) $(CTR_SRC_800)/design.json counters-checks
	signoff run $(CTR_CFG) -j $(SIGNOFF_J)
	signoff run $(CTR_CFG_800) -j $(SIGNOFF_J)

# ==============================================================================
# Hand-off views
# ==============================================================================

include eco/counters_handoff.mk

# ==============================================================================
# Picture
# ==============================================================================

CTR_PICTURE ?= doc/counters_patch.png

.PHONY: counters-picture

counters-picture: scripts/floorplan_picture.py $(CTR_DEF)
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(CTR_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run r15 --mark-list $(CTR_LAYOUT)/eco_spares.txt --mark-label "RELEASE 1.3 SPARES IN USE" \
	  --out $(CTR_PICTURE) > $(CTR_FINAL)/picture.txt 2>&1 || { tail -n 20 $(CTR_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(CTR_FINAL)/picture.txt
