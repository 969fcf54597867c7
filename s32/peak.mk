# ------------------------------------------------------------------------------
# peak.mk : release 1.6, STATUS.peak as a metal-only ECO
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.5 rules.

# ==============================================================================
# Release settings
# ==============================================================================

# Release 1.6 is release 1.5's final layout with one more patch, made by
# connecting spare flops, spare gates and existing nets and routing them.
PEAK_NAME     := peak
PEAK_PATCH    := s32/otter_cre_s32_peak.patch
PEAK_PATCHES  := $(S32_PATCHES) $(PEAK_PATCH)
PEAK_SCRIPT   := s32/peak_eco.tcl
PEAK_MAP      := s32/peak_flops.map

PEAK_DIR      := $(BUILD)/peak
PEAK_SRC      := $(PEAK_DIR)/src
PEAK_CFG      := signoff/$(S32_TOP)_peak.toml
PEAK_SYNTH     = $(PEAK_DIR)/synth/$(S32_TOP).v
PEAK_LAYOUT    = $(PEAK_DIR)/layout
PEAK_FINAL     = $(PEAK_DIR)/final
PEAK_ODB       = $(PEAK_FINAL)/$(S32_TOP).odb
PEAK_DEF       = $(PEAK_FINAL)/$(S32_TOP).def
PEAK_NETLIST   = $(PEAK_FINAL)/$(S32_TOP).v
PEAK_GDS       = $(PEAK_FINAL)/$(S32_TOP).gds
PEAK_START     = $(S32_FINAL)/$(S32_TOP).odb

PEAK_RTL       = $(filter $(PEAK_SRC)/rtl/%,$(shell python3 -c \
                   'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(PEAK_SRC)/design.json 2>/dev/null))

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

$(PEAK_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(PEAK_PATCHES) eco/copy_design.py $(S32_SDC_FUNC) $(SDC_SHIFT),$(PEAK_SRC) $(S32_PERIOD_NS))

$(PEAK_SRC)/design.json: $(PEAK_DIR)/sources.sha256
	@rm -rf $(PEAK_SRC)
	@mkdir -p $(PEAK_SRC)
	@cp --parents $(ECO_COPIED) $(PEAK_SRC)
	@for patch in $(PEAK_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(PEAK_SRC) < $$patch || exit 1; \
	done
	@python3 eco/copy_design.py --copy $(PEAK_SRC) --spec doc/spec.rst \
	  --clock clk=$(S32_PERIOD_NS) --sdc $(S32_SDC_FUNC) --sdc $(SDC_SHIFT)
	@echo "release 1.6: sources patched in $(PEAK_SRC), clk at $(S32_PERIOD_NS) ns"

.PHONY: peak-sources

peak-sources: $(PEAK_SRC)/design.json

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# Release 1.5's rules in a build folder of their own. The final files are the
# ECO's, taken as they are.
peak_make = $(MAKE) --no-print-directory BUILD=$(PEAK_DIR) TOP=$(S32_TOP) RTL_FILES='$(PEAK_RTL)' \
            MACRO_MASTER=$(S32_MACRO) MACRO_MODELS=$(PEAK_SRC)/tb/$(S32_MACRO).v \
            SDC_FUNC=$(S32_SDC_FUNC) SDC_SOURCES='$(S32_SDC_FUNC)' \
            LAYOUT_DIR=$(PEAK_LAYOUT) FINAL_DIR=$(PEAK_FINAL) FINAL_FROM_ECO=1 \
            GRADE_SETTINGS=$(S32_SETTINGS) LAYOUT_SCRIPTS='$(S32_SCRIPTS)' \
            SIGNOFF_CFG=$(PEAK_CFG) LIMITS_FILE=$(S32_LIMITS) IN_GRADE=$(PEAK_NAME)

.PHONY: peak-synth peak-lec-synth

$(PEAK_SYNTH): $(PEAK_SRC)/design.json FORCE
	@$(peak_make) synth

peak-synth: $(PEAK_SYNTH)

peak-lec-synth: $(PEAK_SYNTH)
	@$(peak_make) lec-synth

# ==============================================================================
# Metal-only ECO on the release 1.5 layout
# ==============================================================================

# Release 1.5's final layout comes from its own rules. Here it is only made
# when absent, so that a release 1.6 target can start from a clean checkout.
$(PEAK_START) $(S32_DEF) &:
	@$(MAKE) --no-print-directory s32-final

PEAK_INPUTS = $(PEAK_SCRIPT) $(ROUTE_HOOKS) eco/wire_changes.py $(S32_SCRIPTS) $(LAYOUT_SCRIPTS) $(S32_SDC_FUNC) $(PEAK_START) $(S32_DEF)

$(PEAK_ODB) $(PEAK_DEF) $(PEAK_NETLIST) &: $(PEAK_INPUTS)
	@mkdir -p $(PEAK_LAYOUT) $(PEAK_FINAL)
	@rm -f $(PEAK_ODB) $(PEAK_DEF) $(PEAK_NETLIST)
	@start=$$(date +%s); \
	if LAYOUT_DIR=$(PEAK_LAYOUT) ECO_START=$(PEAK_START) ECO_START_DEF=$(S32_DEF) ECO_FINAL=$(PEAK_FINAL) FUNC_SDC=$(S32_SDC_FUNC) \
	   GRADE_SETTINGS=$(S32_SETTINGS) MACRO_MASTER=$(S32_MACRO) \
	   $(PNR) -no_init -exit $(PEAK_SCRIPT) > $(PEAK_LAYOUT)/eco.log 2>&1; then \
	  echo "eco $(PEAK_NAME): $$(( $$(date +%s) - start )) s"; \
	  grep '^eco:' $(PEAK_LAYOUT)/eco.log | grep -v '^eco: [a-z]' | tail -n 4; \
	  python3 eco/wire_changes.py --start $(S32_DEF) --final $(PEAK_DEF) --out $(PEAK_LAYOUT)/eco_wires.rpt; \
	else \
	  tail -n 30 $(PEAK_LAYOUT)/eco.log; rm -f $(PEAK_ODB) $(PEAK_DEF) $(PEAK_NETLIST); \
	  echo "eco $(PEAK_NAME): failed, see $(PEAK_LAYOUT)/eco.log"; exit 1; \
	fi

# The map of spare flops to the peak register is written by the stage and
# kept in the repository, where the two must agree.
$(PEAK_LAYOUT)/peak_flops.map: $(PEAK_ODB)

$(PEAK_DIR)/map.passed: $(PEAK_MAP) $(PEAK_LAYOUT)/peak_flops.map
	@rm -f $@
	@cmp $(PEAK_MAP) $(PEAK_LAYOUT)/peak_flops.map \
	  || { echo "peak map: $(PEAK_MAP) differs from the stage's $(PEAK_LAYOUT)/peak_flops.map" >&2; exit 1; }
	@echo "peak map: $(PEAK_MAP) is the stage's"
	@touch $@

# Slack of the patch's endpoints on the start and final databases, each with
# the router's extraction
PEAK_TIMING = $(PEAK_DIR)/timing

$(PEAK_TIMING)/%_timing.rpt: s32/peak_timing.tcl $(S32_SCRIPTS) $(LAYOUT_SCRIPTS) $(S32_SDC_FUNC) $(PEAK_START) $(PEAK_ODB) $(PEAK_MAP)
	@mkdir -p $(PEAK_TIMING)
	@LAYOUT_DIR=$(PEAK_TIMING) FUNC_SDC=$(S32_SDC_FUNC) GRADE_SETTINGS=$(S32_SETTINGS) MACRO_MASTER=$(S32_MACRO) \
	  TIMING_ODB=$(if $(filter start,$*),$(PEAK_START),$(PEAK_ODB)) TIMING_NAME=$* TIMING_MAP=$(PEAK_MAP) \
	  $(PNR) -no_init -exit s32/peak_timing.tcl > $(PEAK_TIMING)/$*.log 2>&1 \
	  || { tail -n 20 $(PEAK_TIMING)/$*.log; exit 1; }
	@echo "timing $*: $@"
	@grep -E 'WNS|^endpoint' $@

# The same endpoints with the parasitics of the last sign-off run
PEAK_SIGNOFF_SPEF = $(BUILD)/signoff/$(S32_TOP)_peak/parasitics

$(PEAK_TIMING)/signoff_timing.rpt: s32/peak_timing.tcl $(PEAK_ODB) $(PEAK_MAP) $(PEAK_SIGNOFF_SPEF)/SS.spef $(PEAK_SIGNOFF_SPEF)/FF.spef
	@mkdir -p $(PEAK_TIMING)
	@LAYOUT_DIR=$(PEAK_TIMING) FUNC_SDC=$(S32_SDC_FUNC) GRADE_SETTINGS=$(S32_SETTINGS) MACRO_MASTER=$(S32_MACRO) \
	  TIMING_ODB=$(PEAK_ODB) TIMING_NAME=signoff TIMING_MAP=$(PEAK_MAP) TIMING_SPEF_DIR=$(PEAK_SIGNOFF_SPEF) \
	  $(PNR) -no_init -exit s32/peak_timing.tcl > $(PEAK_TIMING)/signoff.log 2>&1 \
	  || { tail -n 20 $(PEAK_TIMING)/signoff.log; exit 1; }
	@grep -E 'WNS|^endpoint' $@

.PHONY: peak-timing-signoff

peak-timing-signoff: $(PEAK_TIMING)/signoff_timing.rpt

$(PEAK_GDS): flow/gds.py $(PEAK_DEF) FORCE
	@$(peak_make) gds

.PHONY: peak-layout peak-gds peak-map peak-timing

peak-layout: $(PEAK_DEF)
peak-gds:    $(PEAK_GDS)
peak-map:    $(PEAK_DIR)/map.passed
peak-timing: $(PEAK_TIMING)/start_timing.rpt $(PEAK_TIMING)/final_timing.rpt

# ==============================================================================
# Equivalence
# ==============================================================================

# The final netlist is proved against the patched RTL. The spare flops keep
# their names in the layout, so the proof reads a copy of the netlist in which
# the map gives them the names of the peak register.
PEAK_LEC_NETLIST = $(PEAK_DIR)/lec/final_mapped.v

$(PEAK_LEC_NETLIST): scripts/rename_instances.py $(PEAK_NETLIST) $(PEAK_MAP) $(PEAK_DIR)/map.passed
	@mkdir -p $(@D)
	@python3 scripts/rename_instances.py --map $(PEAK_MAP) --netlist $(PEAK_NETLIST) --out $@

.PHONY: peak-lec

peak-lec: $(PEAK_SYNTH) $(PEAK_LEC_NETLIST)
	@$(peak_make) lec-synth
	@$(peak_make) lec-final FINAL_NETLIST=$(PEAK_LEC_NETLIST)

# ==============================================================================
# Checks and sign-off
# ==============================================================================

# The scan chains are release 1.5's, the six spare flops in them included.
.PHONY: peak-checks peak-bench peak-signoff

peak-checks: $(PEAK_DEF) $(PEAK_GDS) peak-map
	@$(peak_make) check-layout clock-report
	@$(peak_make) scan-shift xcheck-synth xcheck-placed SCAN_NETLIST=$(PEAK_NETLIST) \
	  SCAN_CHAINS=$(S32_LAYOUT)/scan_chains_tree.rpt

peak-bench: $(PEAK_SRC)/design.json
	signoff run $(PEAK_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(S32_TOP)_peak.bench

peak-signoff: peak-lec $(PEAK_DEF) $(PEAK_GDS) peak-checks peak-timing
	signoff run $(PEAK_CFG) -j $(SIGNOFF_J)
	@$(MAKE) --no-print-directory peak-clock-check peak-clock-check-netlist peak-mutant28 peak-busy-proof peak-adder-faults

# ==============================================================================
# Bound checks and the mutant proofs
# ==============================================================================

# The peak's bound assertions run with every bench run of the copy on the RTL,
# beside release 1.4's macro clock check, and each run must report them. The
# netlist runs play the same bench on the final netlist, where the peak's bound
# file finds no register file. The bank read check binds to the eight macros
# by their pins, so it acts on both, and every run must report all eight.
peak_clock_check = $(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(PEAK_SRC) CLOCK_CHECK_DIR=$(PEAK_DIR)/clock_check \
                   CLOCK_CHECK_BENCH='$(PEAK_SRC)/tb/macro_clock_check.sv $(PEAK_SRC)/tb/peak_check.sv $(PEAK_SRC)/tb/bank_read_check.sv' \
                   CLOCK_CHECK_RTL_REQUIRED='^peak check: .*, 0 faults$$' \
                   CLOCK_CHECK_REQUIRED='^bank read check: 8 macros, .*, 0 reads in windows$$' MACRO_MASTER=$(S32_MACRO)

.PHONY: peak-clock-check peak-clock-check-netlist peak-mutant28

peak-clock-check: $(PEAK_SRC)/design.json
	@$(peak_clock_check) clock-check-rtl

peak-clock-check-netlist: $(PEAK_SRC)/design.json $(PEAK_NETLIST)
	@$(peak_clock_check) MACRO_MODELS=$(PEAK_SRC)/tb/$(S32_MACRO).v CLOCK_CHECK_NETLIST=$(PEAK_NETLIST) clock-check-netlist

# Release 1.5's mutant 25 (release 1.0's mutant 28) on the copy's send path,
# which release 1.6 leaves as it is
PEAK_MUTANT28        = $(PEAK_DIR)/mutant28
PEAK_MUTANT28_SCRIPT = scripts/mutant28/prove.sh --rtl $(PEAK_SRC)/rtl --line $(S32_MUTANT28_LINE) --slots $(S32_SLOTS)

$(PEAK_MUTANT28)/passed: $(PEAK_SRC)/design.json $(wildcard scripts/mutant28/*)
	@mkdir -p $(@D)
	@rm -f $@
	@$(PEAK_MUTANT28_SCRIPT) --out $(PEAK_MUTANT28)/proof
	@if $(PEAK_MUTANT28_SCRIPT) --out $(PEAK_MUTANT28)/check --mutation '(e == 0) && (q == 0)' \
	     > $(PEAK_MUTANT28)/check.log 2>&1; then \
	  echo "mutant 28: the proof passed with beat 0, quarter 0 mutated, see $(PEAK_MUTANT28)/check.log" >&2; exit 1; \
	fi
	@grep -q 'are not proved equal' $(PEAK_MUTANT28)/check.log \
	  || { tail -n 20 $(PEAK_MUTANT28)/check.log; echo "mutant 28: the check input stopped before its proof" >&2; exit 1; }
	@echo "mutant 28: beat 0, quarter 0 is rejected"
	@touch $@

peak-mutant28: $(PEAK_MUTANT28)/passed

# Release 1.6's mutant survivor 1 of the --seed 2 draw, the A2 valid term of
# row issue's busy held at 0. The A3 term, which the pipeline needs, is the
# check input that the proof must reject with a trace from reset.
PEAK_BUSY_PROOF      = $(PEAK_DIR)/busy_term
PEAK_BUSY_LINE       = 105
PEAK_BUSY_CHECK_TERM = a3_valid
PEAK_BUSY_SCRIPT     = scripts/busy_term/prove.sh --rtl $(PEAK_SRC)/rtl --line $(PEAK_BUSY_LINE) --slots $(S32_SLOTS)

$(PEAK_BUSY_PROOF)/passed: $(PEAK_SRC)/design.json $(wildcard scripts/busy_term/*) scripts/mutant28/fold_gates.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(PEAK_BUSY_SCRIPT) --out $(PEAK_BUSY_PROOF)/proof
	@if $(PEAK_BUSY_SCRIPT) --out $(PEAK_BUSY_PROOF)/check --term $(PEAK_BUSY_CHECK_TERM) \
	     > $(PEAK_BUSY_PROOF)/check.log 2>&1; then \
	  echo "busy term: the proof passed with $(PEAK_BUSY_CHECK_TERM) held at 0, see $(PEAK_BUSY_PROOF)/check.log" >&2; exit 1; \
	fi
	@grep -q 'differ from reset at step [0-9]' $(PEAK_BUSY_PROOF)/check.log \
	  || { tail -n 20 $(PEAK_BUSY_PROOF)/check.log; echo "busy term: the check input stopped before a trace from reset" >&2; exit 1; }
	@grep -E '^(mutant:|  assign|reveal:)' $(PEAK_BUSY_PROOF)/check.log | sed 's/^/check /'
	@echo "busy term: $(PEAK_BUSY_CHECK_TERM) held at 0 is rejected"
	@touch $@

.PHONY: peak-busy-proof

peak-busy-proof: $(PEAK_BUSY_PROOF)/passed

# The residue chunks of the distance case reach every stuck-at fault of the
# adders' larger operand, bits 0 to 15 in eight lanes, by the model's count.
$(PEAK_DIR)/adder_faults.txt: scripts/adder_faults.py $(PEAK_SRC)/design.json
	@python3 scripts/adder_faults.py --model $(PEAK_SRC)/model --slots $(S32_SLOTS) --case distance > $@.next \
	  || { cat $@.next; rm -f $@.next; echo "adder faults: some are not reached, see above" >&2; exit 1; }
	@mv $@.next $@
	@cat $@

.PHONY: peak-adder-faults

peak-adder-faults: $(PEAK_DIR)/adder_faults.txt

# ==============================================================================
# Hand-off views
# ==============================================================================

# Views from the final layout, and the abstract compared with release 1.5's
PEAK_HANDOFF = $(PEAK_DIR)/handoff

$(PEAK_HANDOFF)/abstract_equal.passed: $(S32_FINAL)/$(S32_TOP).lef $(PEAK_FINAL)/$(S32_TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(S32_FINAL)/$(S32_TOP).lef $(PEAK_FINAL)/$(S32_TOP).lef \
	  || { echo "abstract: release 1.6 differs from release 1.5" >&2; exit 1; }
	@echo "abstract: release 1.6 equals release 1.5"
	@touch $@

.PHONY: peak-handoff

peak-handoff: $(PEAK_DEF) $(PEAK_GDS)
	@$(peak_make) handoff
	@$(MAKE) --no-print-directory $(PEAK_HANDOFF)/abstract_equal.passed

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: peak-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
peak-handoff: | s32-handoff
endif
endif

# ==============================================================================
# Picture
# ==============================================================================

PEAK_PICTURE ?= doc/peak_layout.png

.PHONY: peak-picture

peak-picture: scripts/floorplan_picture.py $(PEAK_DEF)
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(PEAK_DEF) \
	  $(addprefix --lef ,$(filter-out %/$(MACRO_MASTER).lef,$(KIT_LEFS)) $(PLATFORM_DIR)/lef/$(S32_MACRO).lef) \
	  --design $(S32_TOP) --run r22 --mark-list $(PEAK_LAYOUT)/eco_spares.txt --mark-label "RELEASE 1.6 SPARES IN USE" \
	  --out $(PEAK_PICTURE) > $(PEAK_FINAL)/picture.txt 2>&1 || { tail -n 20 $(PEAK_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(PEAK_FINAL)/picture.txt
