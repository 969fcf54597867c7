# ------------------------------------------------------------------------------
# s32.mk : release 1.5, the 32-slot derivative otter_cre_s32
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.4 rules.

# ==============================================================================
# Derivative settings
# ==============================================================================

# Release 1.4's function at SLOTS = 32 with eight 64x64 register files, under a
# top name of its own, laid out in its own outline at 800 MHz alone. Its
# sources are release 1.4's with one more patch, its layout settings stand in
# s32/s32.tcl, and its constraints are release 1.0's.
S32_NAME      := s32
S32_TOP       := otter_cre_s32
S32_MACRO     := fakeregfile_64x64
S32_PATCH     := s32/otter_cre_s32.patch
S32_PATCHES   := $(PWR_PATCHES) $(S32_PATCH)
S32_SETTINGS  := s32/s32.tcl
S32_SCRIPTS   := $(PWR_SCRIPTS) $(S32_SETTINGS)
S32_SDC_FUNC  := $(SDC_FUNC)
S32_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(S32_SDC_FUNC))

S32_DIR       := $(BUILD)/s32
S32_SRC       := $(S32_DIR)/src
S32_CFG       := signoff/$(S32_TOP).toml
S32_LIMITS    := signoff/$(S32_TOP).limits.toml
S32_SYNTH      = $(S32_DIR)/synth/$(S32_TOP).v
S32_LAYOUT     = $(S32_DIR)/layout
S32_FINAL      = $(S32_DIR)/final
S32_PLACED     = $(S32_LAYOUT)/detail_place.def
S32_DEF        = $(S32_FINAL)/$(S32_TOP).def
S32_NETLIST    = $(S32_FINAL)/$(S32_TOP).v
S32_GDS        = $(S32_FINAL)/$(S32_TOP).gds

# The RTL list is the copy's own, since the patch renames the top's file. It
# is read when a recipe runs, after the copy is made.
S32_RTL        = $(filter $(S32_SRC)/rtl/%,$(shell python3 -c \
                   'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(S32_SRC)/design.json 2>/dev/null))

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

$(S32_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(S32_PATCHES) eco/copy_design.py $(S32_SDC_FUNC) $(SDC_SHIFT),$(S32_SRC) $(S32_PERIOD_NS))

# The copy takes the three released patches and the derivative's, then a
# design description at 1,250 ps.
$(S32_SRC)/design.json: $(S32_DIR)/sources.sha256
	@test -n "$(S32_PERIOD_NS)" || { echo "release 1.5: $(S32_SDC_FUNC) sets no core_period" >&2; exit 1; }
	@rm -rf $(S32_SRC)
	@mkdir -p $(S32_SRC)
	@cp --parents $(ECO_COPIED) $(S32_SRC)
	@for patch in $(S32_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(S32_SRC) < $$patch || exit 1; \
	done
	@python3 eco/copy_design.py --copy $(S32_SRC) --spec doc/spec.rst \
	  --clock clk=$(S32_PERIOD_NS) --sdc $(S32_SDC_FUNC) --sdc $(SDC_SHIFT)
	@echo "release 1.5: sources patched in $(S32_SRC), clk at $(S32_PERIOD_NS) ns"

.PHONY: s32-sources

s32-sources: $(S32_SRC)/design.json

# ==============================================================================
# Build of the derivative
# ==============================================================================

# Release 1.0's rules in a build folder of their own, with the derivative's
# top, macro, RTL and layout settings, and release 1.0's constraints.
s32_make = $(MAKE) --no-print-directory BUILD=$(S32_DIR) TOP=$(S32_TOP) RTL_FILES='$(S32_RTL)' \
           MACRO_MASTER=$(S32_MACRO) MACRO_MODELS=$(S32_SRC)/tb/$(S32_MACRO).v \
           SDC_FUNC=$(S32_SDC_FUNC) SDC_SOURCES='$(S32_SDC_FUNC)' \
           LAYOUT_DIR=$(S32_LAYOUT) FINAL_DIR=$(S32_FINAL) \
           GRADE_SETTINGS=$(S32_SETTINGS) LAYOUT_SCRIPTS='$(S32_SCRIPTS)' \
           SIGNOFF_CFG=$(S32_CFG) LIMITS_FILE=$(S32_LIMITS) IN_GRADE=$(S32_NAME) \
           LAYOUT_PICTURE=$(S32_LAYOUT)/layout_small.png

.PHONY: s32-synth s32-place s32-final s32-gds s32-early s32-lec s32-check-floorplan s32-paths

s32-synth: $(S32_SRC)/design.json
	@$(s32_make) synth

s32-place: s32-synth
	@$(s32_make) place

s32-final: s32-synth
	@$(s32_make) final

s32-gds: s32-final
	@$(s32_make) gds

s32-lec: s32-synth
	@$(s32_make) lec

s32-early: s32-place
	@$(s32_make) early

s32-check-floorplan: s32-place
	@$(s32_make) check-floorplan

s32-paths: s32-synth
	@$(s32_make) path-families PATH_STAGE=$(PATH_STAGE)

# The own checks, without the sign-off run. The final chains are the ones
# that the tree stage orders by clock leaf, spare flops included.
.PHONY: s32-checks s32-clock-report

s32-checks: s32-final
	@$(s32_make) lec lec-final scan-shift xcheck-rtl xcheck-synth xcheck-placed check-layout clock-report check-floorplan \
	  SCAN_NETLIST=$(S32_NETLIST) SCAN_CHAINS=$(S32_LAYOUT)/scan_chains_tree.rpt

s32-clock-report: s32-final
	@$(s32_make) clock-report

# ==============================================================================
# Hold buffers
# ==============================================================================

# Counted as in release 1.4, with its count as the bound.
S32_HOLD_TARGET = 1830
S32_HOLD        = $(S32_DIR)/hold

$(S32_HOLD)/final.rpt: scripts/hold_buffers.tcl $(S32_SCRIPTS) $(S32_FINAL)/$(S32_TOP).odb \
                       $(S32_FINAL)/$(S32_TOP)_SS.spef $(S32_FINAL)/$(S32_TOP)_FF.spef
	@mkdir -p $(@D)
	@HOLD_ODB=$(S32_FINAL)/$(S32_TOP).odb HOLD_REPORT=$@.next HOLD_MASTERS='$(PWR_HOLD_MASTERS)' \
	  HOLD_SPEF_SS=$(S32_FINAL)/$(S32_TOP)_SS.spef HOLD_SPEF_FF=$(S32_FINAL)/$(S32_TOP)_FF.spef HOLD_SDC=$(S32_SDC_FUNC) \
	  LAYOUT_DIR=$(S32_HOLD) GRADE_SETTINGS=$(S32_SETTINGS) MACRO_MASTER=$(S32_MACRO) \
	  $(PNR) -no_init -exit scripts/hold_buffers.tcl > $(S32_HOLD)/final.log 2>&1 \
	  || { rm -f $@.next; tail -n 20 $(S32_HOLD)/final.log; exit 1; }
	@mv $@.next $@

.PHONY: s32-hold

s32-hold: s32-gds
	@$(s32_make) views
	@$(MAKE) --no-print-directory $(S32_HOLD)/final.rpt
	@count=$$(awk '$$1 == "hold:" && $$2 == "buffers" { print $$3 }' $(S32_HOLD)/final.rpt); \
	test -n "$$count" || { echo "hold buffers: no count in $(S32_HOLD)/final.rpt" >&2; exit 1; }; \
	if [ $$count -gt $(S32_HOLD_TARGET) ]; then echo "hold buffers: $$count, above $(S32_HOLD_TARGET)" >&2; exit 1; fi; \
	echo "hold buffers: $$count, at most $(S32_HOLD_TARGET)"

# ==============================================================================
# Sign-off of the derivative
# ==============================================================================

.PHONY: s32-bench s32-clock-check s32-clock-check-netlist s32-signoff

s32-bench: $(S32_SRC)/design.json
	signoff run $(S32_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(S32_TOP).bench

# The macro clock check of release 1.4, on the derivative's copy and netlist
s32-clock-check: $(S32_SRC)/design.json
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(S32_SRC) CLOCK_CHECK_DIR=$(S32_DIR)/clock_check \
	  CLOCK_CHECK_BENCH=$(S32_SRC)/tb/macro_clock_check.sv MACRO_MASTER=$(S32_MACRO) clock-check-rtl

s32-clock-check-netlist: $(S32_SRC)/design.json s32-final
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(S32_SRC) CLOCK_CHECK_DIR=$(S32_DIR)/clock_check \
	  CLOCK_CHECK_BENCH=$(S32_SRC)/tb/macro_clock_check.sv MACRO_MASTER=$(S32_MACRO) MACRO_MODELS=$(S32_SRC)/tb/$(S32_MACRO).v \
	  CLOCK_CHECK_NETLIST=$(S32_NETLIST) clock-check-netlist

s32-signoff: s32-synth
	@$(s32_make) release-signoff check-floorplan SCAN_CHAINS=$(S32_LAYOUT)/scan_chains_tree.rpt
	@$(MAKE) --no-print-directory s32-hold s32-clock-check s32-clock-check-netlist

# ==============================================================================
# Hand-off views
# ==============================================================================

# The top balances its streams to the derivative's own clock arrival at the
# port registers, which is reported at SS and FF with the hand-off parasitics.
S32_PORT_REPORTS = $(S32_DIR)/handoff/port_clock

$(S32_PORT_REPORTS)/release_1.5_%.rpt: scripts/port_clock_arrival.tcl $(S32_SDC_FUNC) $(S32_DEF) $(S32_FINAL)/$(S32_TOP)_%.spef
	@mkdir -p $(@D)
	@$(s32_make) $(S32_DIR)/handoff/liberty/asap7sc7p5t_SEQ_LVT_$*_nldm_220123.lib > /dev/null
	@PORT_CLOCK_CORNER=$* PORT_CLOCK_DEF=$(S32_DEF) PORT_CLOCK_SPEF=$(S32_FINAL)/$(S32_TOP)_$*.spef \
	  PORT_CLOCK_SDC=$(S32_SDC_FUNC) PORT_CLOCK_REPORT=$@ VIEW_SEQ_DIR=$(S32_DIR)/handoff/liberty MACRO_MASTER=$(S32_MACRO) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/port_clock_arrival.tcl > $(S32_PORT_REPORTS)/release_1.5_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(S32_PORT_REPORTS)/release_1.5_$*.log; exit 1; }
	@grep '^port clock' $@

.PHONY: s32-handoff s32-port-clock

s32-port-clock: $(foreach corner,SS FF,$(S32_PORT_REPORTS)/release_1.5_$(corner).rpt)

s32-handoff: s32-gds
	@$(s32_make) handoff
	@$(MAKE) --no-print-directory s32-port-clock

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: s32-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
s32-handoff: | power-handoff
endif
endif

# ==============================================================================
# Picture
# ==============================================================================

S32_PICTURE ?= doc/s32_layout.png

.PHONY: s32-picture

s32-picture: scripts/floorplan_picture.py s32-final
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(S32_DEF) \
	  $(addprefix --lef ,$(filter-out %/$(MACRO_MASTER).lef,$(KIT_LEFS)) $(PLATFORM_DIR)/lef/$(S32_MACRO).lef) \
	  --design $(S32_TOP) --run r20 --mark-list $(S32_LAYOUT)/spare_flops.txt --mark-label "SPARE FLOPS" \
	  --out $(S32_PICTURE) > $(S32_FINAL)/picture.txt 2>&1 || { tail -n 20 $(S32_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(S32_FINAL)/picture.txt

# ==============================================================================
# Mutant 25, release 1.0's mutant 28
# ==============================================================================

# Sign-off's mutant 25 of the derivative is release 1.0's mutant 28 (run r08),
# at line 295 of the copy's send path. Its proof must pass, and the same fault
# in quarter 0 of beat 0, which writes while idle, must fail it.
S32_SLOTS           = 32
S32_MUTANT28        = $(S32_DIR)/mutant28
S32_MUTANT28_LINE   = 295
S32_MUTANT28_SCRIPT = scripts/mutant28/prove.sh --rtl $(S32_SRC)/rtl --line $(S32_MUTANT28_LINE) --slots $(S32_SLOTS)

$(S32_MUTANT28)/passed: $(S32_SRC)/design.json $(wildcard scripts/mutant28/*)
	@mkdir -p $(@D)
	@rm -f $@
	@$(S32_MUTANT28_SCRIPT) --out $(S32_MUTANT28)/proof
	@if $(S32_MUTANT28_SCRIPT) --out $(S32_MUTANT28)/check --mutation '(e == 0) && (q == 0)' \
	     > $(S32_MUTANT28)/check.log 2>&1; then \
	  echo "mutant 28: the proof passed with beat 0, quarter 0 mutated, see $(S32_MUTANT28)/check.log" >&2; exit 1; \
	fi
	@grep -q 'are not proved equal' $(S32_MUTANT28)/check.log \
	  || { tail -n 20 $(S32_MUTANT28)/check.log; echo "mutant 28: the check input stopped before its proof" >&2; exit 1; }
	@grep -E '^prove:' $(S32_MUTANT28)/check.log | sed 's/^/check /'
	@echo "mutant 28: beat 0, quarter 0 is rejected"
	@touch $@

.PHONY: s32-mutant28

s32-mutant28: $(S32_MUTANT28)/passed
