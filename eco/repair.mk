# ------------------------------------------------------------------------------
# repair.mk : release 1.7, release 1.4 with the input unit repaired
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.6 rules.

# ==============================================================================
# Release settings
# ==============================================================================

# Release 1.7 is release 1.4's function with the input unit repaired, laid out
# again with release 1.4's settings, constraints, outline and pins. One layout
# serves both parts, as in release 1.4.
REP_NAME      := repair
REP_PATCH     := eco/input_repair.patch
REP_BENCH     := eco/input_bench.patch
REP_PATCHES   := $(PWR_PATCHES) $(REP_PATCH) $(REP_BENCH)

REP_DIR       := $(BUILD)/repair
REP_SRC       := $(REP_DIR)/src
REP_SRC_800   := $(REP_DIR)/src_800
REP_CFG       := signoff/$(TOP)_$(REP_NAME)_900.toml
REP_CFG_800   := signoff/$(TOP)_$(REP_NAME)_800.toml
REP_RTL        = $(addprefix $(REP_SRC)/,$(RTL_FILES))
REP_LAYOUT     = $(REP_DIR)/layout
REP_FINAL      = $(REP_DIR)/final
REP_DEF        = $(REP_FINAL)/$(TOP).def
REP_NETLIST    = $(REP_FINAL)/$(TOP).v
REP_GDS        = $(REP_FINAL)/$(TOP).gds
REP_CHAINS     = $(REP_LAYOUT)/scan_chains_tree.rpt

# ==============================================================================
# Patched copies of the sources
# ==============================================================================

$(REP_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(REP_PATCHES) eco/copy_design.py $(G900_SDC_FUNC) $(CTR_SDC_800) $(SDC_SHIFT),$(REP_SRC) $(G900_PERIOD_NS) $(CTR_PERIOD_800))

define repair_copy
@rm -rf $(1)
@mkdir -p $(1)
@cp --parents $(ECO_COPIED) $(1)
@for patch in $(REP_PATCHES); do \
  patch -p1 --quiet --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
@python3 eco/copy_design.py --copy $(1) --spec doc/spec.rst --clock clk=$(2) --sdc $(3) --sdc $(SDC_SHIFT)
@echo "release 1.7: sources patched in $(1), clk at $(2) ns"
endef

$(REP_SRC)/design.json: $(REP_DIR)/sources.sha256
	@test -n "$(G900_PERIOD_NS)" -a -n "$(CTR_PERIOD_800)" || { echo "release 1.7: a constraint file sets no core_period" >&2; exit 1; }
	$(call repair_copy,$(REP_SRC),$(G900_PERIOD_NS),$(G900_SDC_FUNC))

$(REP_SRC_800)/design.json: $(REP_DIR)/sources.sha256
	$(call repair_copy,$(REP_SRC_800),$(CTR_PERIOD_800),$(CTR_SDC_800))

.PHONY: repair-sources

repair-sources: $(REP_SRC)/design.json $(REP_SRC_800)/design.json

# ==============================================================================
# Build of the release
# ==============================================================================

# Release 1.4's rules and settings in a build folder of their own
repair_make = $(MAKE) --no-print-directory BUILD=$(REP_DIR) RTL_FILES='$(REP_RTL)' \
              SDC_FUNC=$(G900_SDC_FUNC) SDC_SOURCES='$(G900_SDC_FUNC) $(SDC_FUNC)' \
              LAYOUT_DIR=$(REP_LAYOUT) FINAL_DIR=$(REP_FINAL) \
              GRADE_SETTINGS=$(PWR_SETTINGS) LAYOUT_SCRIPTS='$(PWR_SCRIPTS)' \
              SIGNOFF_CFG=$(REP_CFG) LIMITS_FILE=$(G900_LIMITS) IN_GRADE=$(REP_NAME) \
              PIN_REFERENCE=$(G900_PIN_REFERENCE) SCAN_CHAINS=$(REP_CHAINS)

.PHONY: repair-synth repair-place repair-final repair-gds repair-early repair-lec repair-check-floorplan

repair-synth: $(REP_SRC)/design.json $(G900_PIN_REFERENCE)
	@$(repair_make) synth

repair-place: repair-synth
	@$(repair_make) place

repair-final: repair-synth
	@$(repair_make) final

repair-gds: repair-final
	@$(repair_make) gds

repair-lec: repair-synth
	@$(repair_make) lec

repair-early: repair-place
	@$(repair_make) early

repair-check-floorplan: repair-place
	@$(repair_make) check-floorplan

.PHONY: repair-checks repair-clock-report repair-paths

repair-checks: repair-final
	@$(repair_make) lec lec-final scan-shift xcheck-synth xcheck-placed check-layout clock-report check-floorplan \
	  SCAN_NETLIST=$(REP_NETLIST)

repair-clock-report: repair-final
	@$(repair_make) clock-report

repair-paths: repair-synth
	@$(repair_make) path-families PATH_STAGE=$(PATH_STAGE)

# ==============================================================================
# Hold buffers
# ==============================================================================

# Counted as in release 1.4, against release 1.4's bound
REP_HOLD = $(REP_DIR)/hold

$(REP_HOLD)/final.rpt: scripts/hold_buffers.tcl $(PWR_SCRIPTS) $(REP_FINAL)/$(TOP).odb \
                       $(REP_FINAL)/$(TOP)_SS.spef $(REP_FINAL)/$(TOP)_FF.spef
	@mkdir -p $(@D)
	@HOLD_ODB=$(REP_FINAL)/$(TOP).odb HOLD_REPORT=$@.next HOLD_MASTERS='$(PWR_HOLD_MASTERS)' \
	  HOLD_SPEF_SS=$(REP_FINAL)/$(TOP)_SS.spef HOLD_SPEF_FF=$(REP_FINAL)/$(TOP)_FF.spef HOLD_SDC=$(G900_SDC_FUNC) \
	  LAYOUT_DIR=$(REP_HOLD) GRADE_SETTINGS=$(PWR_SETTINGS) \
	  $(PNR) -no_init -exit scripts/hold_buffers.tcl > $(REP_HOLD)/final.log 2>&1 \
	  || { rm -f $@.next; tail -n 20 $(REP_HOLD)/final.log; exit 1; }
	@mv $@.next $@

.PHONY: repair-hold

repair-hold: repair-gds
	@$(repair_make) views
	@$(MAKE) --no-print-directory $(REP_HOLD)/final.rpt
	@count=$$(awk '$$1 == "hold:" && $$2 == "buffers" { print $$3 }' $(REP_HOLD)/final.rpt); \
	test -n "$$count" || { echo "hold buffers: no count in $(REP_HOLD)/final.rpt" >&2; exit 1; }; \
	if [ $$count -gt $(PWR_HOLD_TARGET) ]; then echo "hold buffers: $$count, above $(PWR_HOLD_TARGET)" >&2; exit 1; fi; \
	echo "hold buffers: $$count, at most $(PWR_HOLD_TARGET)"

# ==============================================================================
# Sign-off of the release
# ==============================================================================

.PHONY: repair-bench repair-clock-check repair-clock-check-netlist repair-signoff

repair-bench: $(REP_SRC)/design.json
	signoff run $(REP_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(REP_NAME).bench

repair-clock-check: $(REP_SRC)/design.json
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(REP_SRC) CLOCK_CHECK_DIR=$(REP_DIR)/clock_check clock-check-rtl

repair-clock-check-netlist: $(REP_SRC)/design.json repair-final
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(REP_SRC) CLOCK_CHECK_DIR=$(REP_DIR)/clock_check \
	  CLOCK_CHECK_NETLIST=$(REP_NETLIST) clock-check-netlist

repair-signoff: repair-synth $(REP_SRC_800)/design.json
	@$(repair_make) release-signoff check-floorplan
	@$(MAKE) --no-print-directory repair-hold repair-clock-check repair-clock-check-netlist repair-faults repair-mutant28
	signoff run $(REP_CFG_800) -j $(SIGNOFF_J)

# ==============================================================================
# Mutant 28
# ==============================================================================

# Sign-off's survivor 28 is release 1.0's mutant 28 (run r08), at line 294 of
# the copy's send path, which the repair leaves as it is. Its proof must pass,
# and the same fault in quarter 0 of beat 0 must fail it.
REP_MUTANT28        = $(REP_DIR)/mutant28
REP_MUTANT28_SCRIPT = scripts/mutant28/prove.sh --rtl $(REP_SRC)/rtl --line 294 --slots 64

$(REP_MUTANT28)/passed: $(REP_SRC)/design.json $(wildcard scripts/mutant28/*)
	@mkdir -p $(@D)
	@rm -f $@
	@$(REP_MUTANT28_SCRIPT) --out $(REP_MUTANT28)/proof
	@if $(REP_MUTANT28_SCRIPT) --out $(REP_MUTANT28)/check --mutation '(e == 0) && (q == 0)' \
	     > $(REP_MUTANT28)/check.log 2>&1; then \
	  echo "mutant 28: the proof passed with beat 0, quarter 0 mutated, see $(REP_MUTANT28)/check.log" >&2; exit 1; \
	fi
	@grep -q 'are not proved equal' $(REP_MUTANT28)/check.log \
	  || { tail -n 20 $(REP_MUTANT28)/check.log; echo "mutant 28: the check input stopped before its proof" >&2; exit 1; }
	@echo "mutant 28: beat 0, quarter 0 is rejected"
	@touch $@

.PHONY: repair-mutant28

repair-mutant28: $(REP_MUTANT28)/passed

# ==============================================================================
# Faults of the released input unit
# ==============================================================================

# The bench of the release, run on release 1.4's sources, must fail in each of
# the three directed cases of the repair, and pass on the repaired ones.
REP_FAULTS     = $(REP_DIR)/faults
REP_FAULT_RUNS = $(REP_FAULTS)/released

$(REP_FAULTS)/passed: $(REP_SRC)/design.json $(PWR_SRC)/design.json scripts/input_faults.sh
	@mkdir -p $(@D)
	@rm -f $@
	@scripts/input_faults.sh --bench $(REP_SRC) --released $(PWR_SRC) --out $(REP_FAULTS) \
	  --run '$(SIMULATOR) sim --threads 2 --build-threads 4 --timescale 1ns/1ps'
	@touch $@

.PHONY: repair-faults

repair-faults: $(REP_FAULTS)/passed

# ==============================================================================
# Hand-off views
# ==============================================================================

REP_HANDOFF = $(REP_DIR)/handoff

.PHONY: repair-handoff-views repair-handoff-checks repair-handoff repair-port-clock

repair-handoff-views: repair-gds
	@$(repair_make) HANDOFF_MODES='$(PWR_HANDOFF_MODES)' HANDOFF_SOURCE_func_800=$(CTR_SDC_800) handoff

$(REP_HANDOFF)/abstract_equal.passed: $(FINAL_LEF) $(REP_FINAL)/$(TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(FINAL_LEF) $(REP_FINAL)/$(TOP).lef || { echo "abstract: release 1.7 differs from release 1.0" >&2; exit 1; }
	@echo "abstract: release 1.7 equals release 1.0"
	@touch $@

# The arrival at the port registers is compared with release 1.4's, as
# release 1.4's was with release 1.3's. Both releases' parasitics come from
# their views stages, which run here when the files are absent.
$(PWR_FINAL)/$(TOP)_SS.spef $(PWR_FINAL)/$(TOP)_FF.spef &:
	@$(MAKE) --no-print-directory power-final
	@$(power_make) views

$(REP_FINAL)/$(TOP)_SS.spef $(REP_FINAL)/$(TOP)_FF.spef &:
	@$(MAKE) --no-print-directory repair-final
	@$(repair_make) views

REP_PORT_REPORTS = $(REP_HANDOFF)/port_clock

$(REP_PORT_REPORTS)/release_1.7_%.rpt: scripts/port_clock_arrival.tcl $(VIEW_SEQ_LIBS) $(G900_SDC_FUNC) $(REP_DEF) $(REP_FINAL)/$(TOP)_%.spef
	@mkdir -p $(@D)
	@PORT_CLOCK_CORNER=$* PORT_CLOCK_DEF=$(REP_DEF) PORT_CLOCK_SPEF=$(REP_FINAL)/$(TOP)_$*.spef \
	  PORT_CLOCK_SDC=$(G900_SDC_FUNC) PORT_CLOCK_REPORT=$@ VIEW_SEQ_DIR=$(VIEW_SEQ_DIR) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/port_clock_arrival.tcl > $(REP_PORT_REPORTS)/release_1.7_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(REP_PORT_REPORTS)/release_1.7_$*.log; exit 1; }

$(REP_HANDOFF)/port_clock_%.passed: scripts/compare_port_arrival.py $(PWR_PORT_REPORTS)/release_1.4_%.rpt $(REP_PORT_REPORTS)/release_1.7_%.rpt
	@rm -f $@
	@python3 scripts/compare_port_arrival.py --reference $(PWR_PORT_REPORTS)/release_1.4_$*.rpt \
	  --actual $(REP_PORT_REPORTS)/release_1.7_$*.rpt --reference-name "release 1.4" --actual-name "release 1.7" \
	  --bound-ps $(PWR_PORT_BOUND_PS) | tee $(REP_PORT_REPORTS)/compare_$*.txt
	@touch $@

repair-port-clock: $(foreach corner,SS FF,$(REP_HANDOFF)/port_clock_$(corner).passed)

repair-handoff-checks: $(REP_HANDOFF)/abstract_equal.passed

repair-handoff: repair-handoff-views
	@$(MAKE) --no-print-directory repair-handoff-checks

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: repair-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
repair-handoff: | peak-handoff
endif
endif

# ==============================================================================
# Picture
# ==============================================================================

REP_PICTURE ?= doc/repair_layout.png

.PHONY: repair-picture

repair-picture: scripts/floorplan_picture.py repair-final
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(REP_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run r25 --out $(REP_PICTURE) > $(REP_FINAL)/picture.txt 2>&1 || { tail -n 20 $(REP_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(REP_FINAL)/picture.txt
