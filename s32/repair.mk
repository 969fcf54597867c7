# ------------------------------------------------------------------------------
# repair.mk : release 1.8, release 1.6 with the input unit repaired
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.7 rules.

# ==============================================================================
# Release settings
# ==============================================================================

# Release 1.8 is release 1.6's function with the input unit repaired, laid
# out again with release 1.5's settings in its outline and pins, at 800 MHz.
R32_NAME      := repair32
R32_BENCH     := s32/otter_cre_s32_input.patch
R32_PATCHES   := $(PEAK_PATCHES) $(REP_PATCH) $(R32_BENCH)

R32_DIR       := $(BUILD)/repair32
R32_SRC       := $(R32_DIR)/src
R32_CFG       := signoff/$(S32_TOP)_repair.toml
R32_SYNTH      = $(R32_DIR)/synth/$(S32_TOP).v
R32_LAYOUT     = $(R32_DIR)/layout
R32_FINAL      = $(R32_DIR)/final
R32_DEF        = $(R32_FINAL)/$(S32_TOP).def
R32_NETLIST    = $(R32_FINAL)/$(S32_TOP).v
R32_GDS        = $(R32_FINAL)/$(S32_TOP).gds
R32_CHAINS     = $(R32_LAYOUT)/scan_chains_tree.rpt

R32_RTL        = $(filter $(R32_SRC)/rtl/%,$(shell python3 -c \
                   'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(R32_SRC)/design.json 2>/dev/null))

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

$(R32_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(R32_PATCHES) eco/copy_design.py $(S32_SDC_FUNC) $(SDC_SHIFT),$(R32_SRC) $(S32_PERIOD_NS))

$(R32_SRC)/design.json: $(R32_DIR)/sources.sha256
	@rm -rf $(R32_SRC)
	@mkdir -p $(R32_SRC)
	@cp --parents $(ECO_COPIED) $(R32_SRC)
	@for patch in $(R32_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(R32_SRC) < $$patch || exit 1; \
	done
	@python3 eco/copy_design.py --copy $(R32_SRC) --spec doc/spec.rst \
	  --clock clk=$(S32_PERIOD_NS) --sdc $(S32_SDC_FUNC) --sdc $(SDC_SHIFT)
	@echo "release 1.8: sources patched in $(R32_SRC), clk at $(S32_PERIOD_NS) ns"

.PHONY: repair32-sources

repair32-sources: $(R32_SRC)/design.json

# ==============================================================================
# Build of the release
# ==============================================================================

# Release 1.5's rules and settings in a build folder of their own. The pin
# placer spreads the south pins by the netlist, so they are taken from release
# 1.5's floorplan, which the release's abstract must equal.
R32_PIN_REFERENCE = $(S32_LAYOUT)/floorplan.def

$(R32_PIN_REFERENCE): | $(S32_SRC)/design.json
	@$(s32_make) $(R32_PIN_REFERENCE)

repair32_make = $(MAKE) --no-print-directory BUILD=$(R32_DIR) TOP=$(S32_TOP) RTL_FILES='$(R32_RTL)' \
                MACRO_MASTER=$(S32_MACRO) MACRO_MODELS=$(R32_SRC)/tb/$(S32_MACRO).v \
                SDC_FUNC=$(S32_SDC_FUNC) SDC_SOURCES='$(S32_SDC_FUNC)' \
                LAYOUT_DIR=$(R32_LAYOUT) FINAL_DIR=$(R32_FINAL) \
                GRADE_SETTINGS=$(S32_SETTINGS) LAYOUT_SCRIPTS='$(S32_SCRIPTS)' \
                SIGNOFF_CFG=$(R32_CFG) LIMITS_FILE=$(S32_LIMITS) IN_GRADE=$(R32_NAME) \
                PIN_REFERENCE=$(R32_PIN_REFERENCE) LAYOUT_PICTURE=$(R32_LAYOUT)/layout_small.png

.PHONY: repair32-synth repair32-place repair32-final repair32-gds repair32-early repair32-lec repair32-check-floorplan

repair32-synth: $(R32_SRC)/design.json $(R32_PIN_REFERENCE)
	@$(repair32_make) synth

repair32-place: repair32-synth
	@$(repair32_make) place

repair32-final: repair32-synth
	@$(repair32_make) final

repair32-gds: repair32-final
	@$(repair32_make) gds

repair32-lec: repair32-synth
	@$(repair32_make) lec

repair32-early: repair32-place
	@$(repair32_make) early

repair32-check-floorplan: repair32-place
	@$(repair32_make) check-floorplan

.PHONY: repair32-checks repair32-clock-report repair32-paths

repair32-checks: repair32-final
	@$(repair32_make) lec lec-final scan-shift xcheck-rtl xcheck-synth xcheck-placed check-layout clock-report check-floorplan \
	  SCAN_NETLIST=$(R32_NETLIST) SCAN_CHAINS=$(R32_CHAINS)

repair32-clock-report: repair32-final
	@$(repair32_make) clock-report

repair32-paths: repair32-synth
	@$(repair32_make) path-families PATH_STAGE=$(PATH_STAGE)

# ==============================================================================
# Hold buffers
# ==============================================================================

# Counted as in release 1.5, against its bound
R32_HOLD = $(R32_DIR)/hold

$(R32_HOLD)/final.rpt: scripts/hold_buffers.tcl $(S32_SCRIPTS) $(R32_FINAL)/$(S32_TOP).odb \
                       $(R32_FINAL)/$(S32_TOP)_SS.spef $(R32_FINAL)/$(S32_TOP)_FF.spef
	@mkdir -p $(@D)
	@HOLD_ODB=$(R32_FINAL)/$(S32_TOP).odb HOLD_REPORT=$@.next HOLD_MASTERS='$(PWR_HOLD_MASTERS)' \
	  HOLD_SPEF_SS=$(R32_FINAL)/$(S32_TOP)_SS.spef HOLD_SPEF_FF=$(R32_FINAL)/$(S32_TOP)_FF.spef HOLD_SDC=$(S32_SDC_FUNC) \
	  LAYOUT_DIR=$(R32_HOLD) GRADE_SETTINGS=$(S32_SETTINGS) MACRO_MASTER=$(S32_MACRO) \
	  $(PNR) -no_init -exit scripts/hold_buffers.tcl > $(R32_HOLD)/final.log 2>&1 \
	  || { rm -f $@.next; tail -n 20 $(R32_HOLD)/final.log; exit 1; }
	@mv $@.next $@

.PHONY: repair32-hold

repair32-hold: repair32-gds
	@$(repair32_make) views
	@$(MAKE) --no-print-directory $(R32_HOLD)/final.rpt
	@count=$$(awk '$$1 == "hold:" && $$2 == "buffers" { print $$3 }' $(R32_HOLD)/final.rpt); \
	test -n "$$count" || { echo "hold buffers: no count in $(R32_HOLD)/final.rpt" >&2; exit 1; }; \
	if [ $$count -gt $(S32_HOLD_TARGET) ]; then echo "hold buffers: $$count, above $(S32_HOLD_TARGET)" >&2; exit 1; fi; \
	echo "hold buffers: $$count, at most $(S32_HOLD_TARGET)"

# ==============================================================================
# Sign-off of the release
# ==============================================================================

.PHONY: repair32-bench repair32-signoff

repair32-bench: $(R32_SRC)/design.json
	signoff run $(R32_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(S32_TOP)_repair.bench

repair32-signoff: repair32-synth
	@$(repair32_make) release-signoff check-floorplan SCAN_CHAINS=$(R32_CHAINS)
	@$(MAKE) --no-print-directory repair32-hold repair32-clock-check repair32-clock-check-netlist \
	  repair32-mutant28 repair32-busy-proof repair32-adder-faults repair32-faults

# ==============================================================================
# Bound checks, proofs and the released faults
# ==============================================================================

# Release 1.6's bound checks on the copy: the macro clock, peak and bank read
# checks on the RTL, and the macro clock and bank read checks on the netlist
repair32_clock_check = $(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(R32_SRC) CLOCK_CHECK_DIR=$(R32_DIR)/clock_check \
                       CLOCK_CHECK_BENCH='$(R32_SRC)/tb/macro_clock_check.sv $(R32_SRC)/tb/peak_check.sv $(R32_SRC)/tb/bank_read_check.sv' \
                       CLOCK_CHECK_RTL_REQUIRED='^peak check: .*, 0 faults$$' \
                       CLOCK_CHECK_REQUIRED='^bank read check: 8 macros, .*, 0 reads in windows$$' MACRO_MASTER=$(S32_MACRO)

.PHONY: repair32-clock-check repair32-clock-check-netlist

repair32-clock-check: $(R32_SRC)/design.json
	@$(repair32_clock_check) clock-check-rtl

repair32-clock-check-netlist: $(R32_SRC)/design.json repair32-final
	@$(repair32_clock_check) MACRO_MODELS=$(R32_SRC)/tb/$(S32_MACRO).v CLOCK_CHECK_NETLIST=$(R32_NETLIST) clock-check-netlist

# Release 1.5's mutant 25 and release 1.6's busy term, on the copy, which the
# repair leaves as they are
R32_MUTANT28        = $(R32_DIR)/mutant28
R32_MUTANT28_SCRIPT = scripts/mutant28/prove.sh --rtl $(R32_SRC)/rtl --line $(S32_MUTANT28_LINE) --slots $(S32_SLOTS)

$(R32_MUTANT28)/passed: $(R32_SRC)/design.json $(wildcard scripts/mutant28/*)
	@mkdir -p $(@D)
	@rm -f $@
	@$(R32_MUTANT28_SCRIPT) --out $(R32_MUTANT28)/proof
	@if $(R32_MUTANT28_SCRIPT) --out $(R32_MUTANT28)/check --mutation '(e == 0) && (q == 0)' \
	     > $(R32_MUTANT28)/check.log 2>&1; then \
	  echo "mutant 28: the proof passed with beat 0, quarter 0 mutated, see $(R32_MUTANT28)/check.log" >&2; exit 1; \
	fi
	@grep -q 'are not proved equal' $(R32_MUTANT28)/check.log \
	  || { tail -n 20 $(R32_MUTANT28)/check.log; echo "mutant 28: the check input stopped before its proof" >&2; exit 1; }
	@echo "mutant 28: beat 0, quarter 0 is rejected"
	@touch $@

R32_BUSY_PROOF  = $(R32_DIR)/busy_term
R32_BUSY_SCRIPT = scripts/busy_term/prove.sh --rtl $(R32_SRC)/rtl --line $(PEAK_BUSY_LINE) --slots $(S32_SLOTS)

$(R32_BUSY_PROOF)/passed: $(R32_SRC)/design.json $(wildcard scripts/busy_term/*) scripts/mutant28/fold_gates.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(R32_BUSY_SCRIPT) --out $(R32_BUSY_PROOF)/proof
	@if $(R32_BUSY_SCRIPT) --out $(R32_BUSY_PROOF)/check --term $(PEAK_BUSY_CHECK_TERM) \
	     > $(R32_BUSY_PROOF)/check.log 2>&1; then \
	  echo "busy term: the proof passed with $(PEAK_BUSY_CHECK_TERM) held at 0, see $(R32_BUSY_PROOF)/check.log" >&2; exit 1; \
	fi
	@grep -q 'differ from reset at step [0-9]' $(R32_BUSY_PROOF)/check.log \
	  || { tail -n 20 $(R32_BUSY_PROOF)/check.log; echo "busy term: the check input stopped before a trace from reset" >&2; exit 1; }
	@echo "busy term: $(PEAK_BUSY_CHECK_TERM) held at 0 is rejected"
	@touch $@

$(R32_DIR)/adder_faults.txt: scripts/adder_faults.py $(R32_SRC)/design.json
	@python3 scripts/adder_faults.py --model $(R32_SRC)/model --slots $(S32_SLOTS) --case distance > $@.next \
	  || { cat $@.next; rm -f $@.next; echo "adder faults: some are not reached, see above" >&2; exit 1; }
	@mv $@.next $@
	@cat $@

# The bench of the release on release 1.6's sources must fail each directed
# case of the repair.
R32_FAULTS = $(R32_DIR)/faults

$(R32_FAULTS)/passed: $(R32_SRC)/design.json $(PEAK_SRC)/design.json scripts/input_faults.sh
	@mkdir -p $(@D)
	@rm -f $@
	@scripts/input_faults.sh --bench $(R32_SRC) --released $(PEAK_SRC) --out $(R32_FAULTS) \
	  --run '$(SIMULATOR) sim --threads 2 --build-threads 4 --timescale 1ns/1ps'
	@touch $@

.PHONY: repair32-mutant28 repair32-busy-proof repair32-adder-faults repair32-faults

repair32-mutant28:     $(R32_MUTANT28)/passed
repair32-busy-proof:   $(R32_BUSY_PROOF)/passed
repair32-adder-faults: $(R32_DIR)/adder_faults.txt
repair32-faults:       $(R32_FAULTS)/passed

# ==============================================================================
# Hand-off views
# ==============================================================================

# Views from the final layout. The abstract must equal release 1.5's, and the
# arrival at the port registers is compared with release 1.5's.
R32_HANDOFF      = $(R32_DIR)/handoff
R32_PORT_REPORTS = $(R32_HANDOFF)/port_clock

$(R32_HANDOFF)/abstract_equal.passed: $(S32_FINAL)/$(S32_TOP).lef $(R32_FINAL)/$(S32_TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(S32_FINAL)/$(S32_TOP).lef $(R32_FINAL)/$(S32_TOP).lef \
	  || { echo "abstract: release 1.8 differs from release 1.5" >&2; exit 1; }
	@echo "abstract: release 1.8 equals release 1.5"
	@touch $@

# Both releases' parasitics come from their views stages, which run here
# when the files are absent.
$(S32_FINAL)/$(S32_TOP)_SS.spef $(S32_FINAL)/$(S32_TOP)_FF.spef &:
	@$(MAKE) --no-print-directory s32-final
	@$(s32_make) views

$(R32_FINAL)/$(S32_TOP)_SS.spef $(R32_FINAL)/$(S32_TOP)_FF.spef &:
	@$(MAKE) --no-print-directory repair32-final
	@$(repair32_make) views

$(R32_PORT_REPORTS)/release_1.8_%.rpt: scripts/port_clock_arrival.tcl $(S32_SDC_FUNC) $(R32_DEF) $(R32_FINAL)/$(S32_TOP)_%.spef
	@mkdir -p $(@D)
	@$(repair32_make) $(R32_HANDOFF)/liberty/asap7sc7p5t_SEQ_LVT_$*_nldm_220123.lib > /dev/null
	@PORT_CLOCK_CORNER=$* PORT_CLOCK_DEF=$(R32_DEF) PORT_CLOCK_SPEF=$(R32_FINAL)/$(S32_TOP)_$*.spef \
	  PORT_CLOCK_SDC=$(S32_SDC_FUNC) PORT_CLOCK_REPORT=$@ VIEW_SEQ_DIR=$(R32_HANDOFF)/liberty MACRO_MASTER=$(S32_MACRO) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/port_clock_arrival.tcl > $(R32_PORT_REPORTS)/release_1.8_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(R32_PORT_REPORTS)/release_1.8_$*.log; exit 1; }

$(R32_HANDOFF)/port_clock_%.passed: scripts/compare_port_arrival.py $(S32_PORT_REPORTS)/release_1.5_%.rpt $(R32_PORT_REPORTS)/release_1.8_%.rpt
	@rm -f $@
	@python3 scripts/compare_port_arrival.py --reference $(S32_PORT_REPORTS)/release_1.5_$*.rpt \
	  --actual $(R32_PORT_REPORTS)/release_1.8_$*.rpt --reference-name "release 1.5" --actual-name "release 1.8" \
	  --bound-ps $(PWR_PORT_BOUND_PS) | tee $(R32_PORT_REPORTS)/compare_$*.txt
	@touch $@

.PHONY: repair32-handoff repair32-port-clock

# The arrival script reads the sequential Liberty of every flavour from each
# release's hand-off folder, so those copies are made first.
R32_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,LVT SLVT RVT,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

repair32-port-clock:
	@$(s32_make) $(addprefix $(S32_DIR)/handoff/liberty/,$(R32_SEQ_LIBS)) > /dev/null
	@$(repair32_make) $(addprefix $(R32_HANDOFF)/liberty/,$(R32_SEQ_LIBS)) > /dev/null
	@$(MAKE) --no-print-directory $(foreach corner,SS FF,$(R32_HANDOFF)/port_clock_$(corner).passed)

repair32-handoff: repair32-gds
	@$(repair32_make) handoff
	@$(s32_make) $(S32_FINAL)/$(S32_TOP).lef > /dev/null
	@$(MAKE) --no-print-directory $(R32_HANDOFF)/abstract_equal.passed

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: repair32-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
repair32-handoff: | repair-handoff
endif
endif

# ==============================================================================
# Picture
# ==============================================================================

R32_PICTURE ?= doc/repair32_layout.png

.PHONY: repair32-picture

repair32-picture: scripts/floorplan_picture.py repair32-final
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(R32_DEF) \
	  $(addprefix --lef ,$(filter-out %/$(MACRO_MASTER).lef,$(KIT_LEFS)) $(PLATFORM_DIR)/lef/$(S32_MACRO).lef) \
	  --design $(S32_TOP) --run r26 --mark-list $(R32_LAYOUT)/spare_flops.txt --mark-label "SPARE FLOPS" \
	  --out $(R32_PICTURE) > $(R32_FINAL)/picture.txt 2>&1 || { tail -n 20 $(R32_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(R32_FINAL)/picture.txt
