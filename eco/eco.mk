# ------------------------------------------------------------------------------
# eco.mk : release 1.1, E5M2 saturation as a functional ECO
# ------------------------------------------------------------------------------
# Included by the Makefile after the layout stages and the tool rules.

ECO_NAME    := e5m2_sat
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/e5m2_saturate.patch
ECO_CFG     := signoff/$(TOP)_$(ECO_NAME).toml

# Sources of release 1.0 that the patch may touch
ECO_COPIED  := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/*.v tb/cells/*.v) \
               $(wildcard model/*.py) $(wildcard tests/cases/*)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

ECO_SYNTH    = $(ECO_DIR)/synth/$(TOP).v
ECO_LAYOUT   = $(ECO_DIR)/layout
ECO_FINAL    = $(ECO_DIR)/final
ECO_ODB      = $(ECO_FINAL)/$(TOP).odb
ECO_DEF      = $(ECO_FINAL)/$(TOP).def
ECO_NETLIST  = $(ECO_FINAL)/$(TOP).v
ECO_GDS      = $(ECO_FINAL)/$(TOP).gds

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

$(ECO_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(ECO_PATCH) eco/copy_design.py,$(ECO_SRC))

# The copy is made again from scratch whenever a source or the patch changes.
$(ECO_SRC)/design.json: $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 eco/copy_design.py --copy $(ECO_SRC) --spec doc/spec.rst
	@echo "eco: sources patched in $(ECO_SRC)"

.PHONY: eco-sources eco-synth eco-lec-synth

eco-sources: $(ECO_SRC)/design.json

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# The same rules and settings as release 1.0, in a build folder of its own.
# The layout folders are named, because release 1.0's are in the environment.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES='$(ECO_RTL)' \
           LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DIR=$(ECO_FINAL) FINAL_FROM_ECO=1

$(ECO_SYNTH): $(ECO_SRC)/design.json FORCE
	@$(eco_make) synth

eco-synth: $(ECO_SYNTH)

eco-lec-synth: $(ECO_SYNTH)
	@$(eco_make) lec-synth

# ==============================================================================
# Plan: registers whose next state changes
# ==============================================================================

ECO_COMPARE = $(ECO_DIR)/compare

$(ECO_COMPARE)/registers.txt: $(SYNTH_NETLIST) $(ECO_SYNTH) $(LEC_DIR)/reference.v \
                              tools/compare.yaml.in tools/compare_registers.py
	$(call compare_netlists,$(ECO_SYNTH),$(SYNTH_NETLIST),$(ECO_DIR)/synth/stages,$(ECO_COMPARE))

# ==============================================================================
# ECO on the release 1.0 layout
# ==============================================================================

ECO_INPUTS = eco/e5m2_saturate.tcl $(LAYOUT_SCRIPTS) $(FINAL_ODB) $(ECO_COMPARE)/registers.txt $(SDC_FUNC)

$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) &: $(ECO_INPUTS)
	@mkdir -p $(ECO_LAYOUT)
	@rm -f $(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST)
	@start=$$(date +%s); \
	if LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(FINAL_ODB) ECO_REGISTERS=$(ECO_COMPARE)/registers.txt \
	   ECO_FINAL=$(ECO_FINAL) $(PNR) -no_init -exit eco/e5m2_saturate.tcl > $(ECO_LAYOUT)/eco.log 2>&1; then \
	  echo "eco $(ECO_NAME): $$(( $$(date +%s) - start )) s"; \
	  grep '^eco:' $(ECO_LAYOUT)/eco.log; \
	else \
	  tail -n 30 $(ECO_LAYOUT)/eco.log; rm -f $(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST); \
	  echo "eco $(ECO_NAME): failed, see $(ECO_LAYOUT)/eco.log"; exit 1; \
	fi

$(ECO_GDS): flow/gds.py $(ECO_DEF) FORCE
	@$(eco_make) gds

.PHONY: eco-plan eco-layout eco-gds eco-lec eco-checks eco-bench eco-signoff eco-handoff

eco-plan:   $(ECO_COMPARE)/registers.txt
eco-layout: $(ECO_DEF)
eco-gds:    $(ECO_GDS)

# The patched synthesis and the ECO's final netlist, each against the patched RTL
eco-lec: $(ECO_SYNTH) $(ECO_NETLIST)
	@$(eco_make) lec-synth lec-final

# Own checks on the ECO's final layout and netlist. The scan chains are release
# 1.0's, which the ECO leaves as they are.
eco-checks: $(ECO_DEF) $(ECO_GDS)
	@$(eco_make) check-layout clock-report
	@$(eco_make) scan-shift xcheck-synth xcheck-placed SCAN_NETLIST=$(ECO_NETLIST) \
	  SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.rpt

eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(ECO_NAME).bench

eco-signoff: eco-lec $(ECO_DEF) $(ECO_GDS) eco-checks
	signoff run $(ECO_CFG) -j $(SIGNOFF_J)


# ==============================================================================
# Hand-off views of release 1.1
# ==============================================================================

# The ECO leaves pins, outline and clock tree as they are, so the abstract must
# equal release 1.0's, and the clock reports must agree within what r10 shows
# between two extractions of one layout: 0.7 ps of insertion and 2.2 ps of skew.
ECO_HANDOFF    = $(ECO_DIR)/handoff
ECO_INSERTION_PS = 0.7
ECO_SKEW_PS      = 2.2

$(ECO_HANDOFF)/abstract_equal.passed: $(FINAL_LEF) $(ECO_FINAL)/$(TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(FINAL_LEF) $(ECO_FINAL)/$(TOP).lef || { echo "abstract: release 1.1 differs from release 1.0" >&2; exit 1; }
	@echo "abstract: release 1.1 equals release 1.0"
	@touch $@

$(ECO_HANDOFF)/clock_%.passed: scripts/compare_clock_reports.py $(FINAL_DIR)/$(TOP)_clock_%.rpt $(ECO_FINAL)/$(TOP)_clock_%.rpt
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/compare_clock_reports.py --title "clock $* against release 1.0" \
	  --reference $(FINAL_DIR)/$(TOP)_clock_$*.rpt --actual $(ECO_FINAL)/$(TOP)_clock_$*.rpt \
	  --insertion-ps $(ECO_INSERTION_PS) --skew-ps $(ECO_SKEW_PS)
	@touch $@

.PHONY: eco-handoff-views eco-handoff-checks

eco-handoff-views: $(ECO_DEF) $(ECO_GDS)
	@$(eco_make) handoff

eco-handoff-checks: $(ECO_HANDOFF)/abstract_equal.passed $(ECO_HANDOFF)/clock_SS.passed $(ECO_HANDOFF)/clock_FF.passed

eco-handoff: eco-handoff-views
	@$(MAKE) --no-print-directory eco-handoff-checks

# ==============================================================================
# Release targets
# ==============================================================================

# make handoff covers every release. A call on the ECO's or the grade's own
# build folder does not come back here.
ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: eco-handoff
endif

# ==============================================================================
# Picture
# ==============================================================================

ECO_PICTURE ?= doc/eco_patch.png

.PHONY: eco-picture

eco-picture: scripts/floorplan_picture.py $(ECO_DEF)
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(ECO_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run r11 --mark eco_sat_ --mark-label "RELEASE 1.1 PATCH CELLS" --out $(ECO_PICTURE) \
	  > $(ECO_FINAL)/picture.txt 2>&1 || { tail -n 20 $(ECO_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(ECO_FINAL)/picture.txt
