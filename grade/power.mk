# ------------------------------------------------------------------------------
# power.mk : release 1.4, macro clock gates and hold recovery
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.3 rules.

# ==============================================================================
# Release settings
# ==============================================================================

# Release 1.4 is release 1.3's function with gated macro clocks, laid out
# again at the 900 MHz grade's constraints in release 1.0's outline and pins.
# One layout serves both parts: the 900 MHz part with release 1.2's limits and
# constraints and the 800 MHz part with release 1.0's.
PWR_NAME      := power
PWR_PATCH     := eco/macro_clock_gates.patch
PWR_PATCHES   := $(ECO_PATCH) $(CTR_PATCH) $(PWR_PATCH)
PWR_SETTINGS  := grade/power.tcl
PWR_SCRIPTS   := $(LAYOUT_SCRIPTS) $(G900_SETTINGS) $(PWR_SETTINGS) flow/macro_gates.tcl flow/scan_restitch.tcl

PWR_DIR       := $(BUILD)/power
PWR_SRC       := $(PWR_DIR)/src
PWR_SRC_800   := $(PWR_DIR)/src_800
PWR_CFG       := signoff/$(TOP)_$(PWR_NAME)_900.toml
PWR_CFG_800   := signoff/$(TOP)_$(PWR_NAME)_800.toml
PWR_RTL        = $(addprefix $(PWR_SRC)/,$(RTL_FILES))
PWR_SYNTH      = $(PWR_DIR)/synth/$(TOP).v
PWR_LAYOUT     = $(PWR_DIR)/layout
PWR_FINAL      = $(PWR_DIR)/final
PWR_DEF        = $(PWR_FINAL)/$(TOP).def
PWR_NETLIST    = $(PWR_FINAL)/$(TOP).v
PWR_GDS        = $(PWR_FINAL)/$(TOP).gds
PWR_CHAINS     = $(PWR_LAYOUT)/scan_chains_tree.rpt

# ==============================================================================
# Patched copies of the sources
# ==============================================================================

# One copy for each part, as in release 1.3.
$(PWR_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(PWR_PATCHES) eco/copy_design.py $(G900_SDC_FUNC) $(CTR_SDC_800) $(SDC_SHIFT),$(PWR_SRC) $(G900_PERIOD_NS) $(CTR_PERIOD_800))

define power_copy
@rm -rf $(1)
@mkdir -p $(1)
@cp --parents $(ECO_COPIED) $(1)
@for patch in $(PWR_PATCHES); do \
  patch -p1 --quiet --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
@python3 eco/copy_design.py --copy $(1) --spec doc/spec.rst --clock clk=$(2) --sdc $(3) --sdc $(SDC_SHIFT)
@echo "release 1.4: sources patched in $(1), clk at $(2) ns"
endef

$(PWR_SRC)/design.json: $(PWR_DIR)/sources.sha256
	@test -n "$(G900_PERIOD_NS)" -a -n "$(CTR_PERIOD_800)" || { echo "release 1.4: a constraint file sets no core_period" >&2; exit 1; }
	$(call power_copy,$(PWR_SRC),$(G900_PERIOD_NS),$(G900_SDC_FUNC))

$(PWR_SRC_800)/design.json: $(PWR_DIR)/sources.sha256
	$(call power_copy,$(PWR_SRC_800),$(CTR_PERIOD_800),$(CTR_SDC_800))

.PHONY: power-sources

power-sources: $(PWR_SRC)/design.json $(PWR_SRC_800)/design.json

# ==============================================================================
# Build of the release
# ==============================================================================

# Release 1.0's rules in a build folder of their own, with the 900 MHz
# constraints, release 1.2's south pins and release 1.4's layout settings.
power_make = $(MAKE) --no-print-directory BUILD=$(PWR_DIR) RTL_FILES='$(PWR_RTL)' \
             SDC_FUNC=$(G900_SDC_FUNC) SDC_SOURCES='$(G900_SDC_FUNC) $(SDC_FUNC)' \
             LAYOUT_DIR=$(PWR_LAYOUT) FINAL_DIR=$(PWR_FINAL) \
             GRADE_SETTINGS=$(PWR_SETTINGS) LAYOUT_SCRIPTS='$(PWR_SCRIPTS)' \
             SIGNOFF_CFG=$(PWR_CFG) LIMITS_FILE=$(G900_LIMITS) IN_GRADE=$(PWR_NAME) \
             PIN_REFERENCE=$(G900_PIN_REFERENCE) SCAN_CHAINS=$(PWR_CHAINS)

.PHONY: power-synth power-place power-final power-gds power-early power-lec power-check-floorplan

power-synth: $(PWR_SRC)/design.json $(G900_PIN_REFERENCE)
	@$(power_make) synth

power-place: power-synth
	@$(power_make) place

power-final: power-synth
	@$(power_make) final

power-gds: power-final
	@$(power_make) gds

power-lec: power-synth
	@$(power_make) lec

power-early: power-place
	@$(power_make) early

power-check-floorplan: power-place
	@$(power_make) check-floorplan

.PHONY: power-checks power-clock-report power-paths

# The own checks of a release, without the sign-off runs
power-checks: power-final
	@$(power_make) lec lec-final scan-shift xcheck-synth xcheck-placed check-layout clock-report check-floorplan \
	  SCAN_NETLIST=$(PWR_NETLIST)


power-clock-report: power-final
	@$(power_make) clock-report


power-paths: power-synth
	@$(power_make) path-families PATH_STAGE=$(PATH_STAGE)

# ==============================================================================
# Hold buffers
# ==============================================================================

# The hold buffers of the final layout are found by query and counted by class
# and cause, with the hand-off parasitics; more than the target fails.
PWR_HOLD_TARGET  = 2400
PWR_HOLD         = $(PWR_DIR)/hold
PWR_HOLD_MASTERS = BUFx*_ASAP7_75t_* HB*xp67_ASAP7_75t_*

$(PWR_HOLD)/final.rpt: scripts/hold_buffers.tcl $(PWR_SCRIPTS) $(PWR_FINAL)/$(TOP).odb \
                       $(PWR_FINAL)/$(TOP)_SS.spef $(PWR_FINAL)/$(TOP)_FF.spef
	@mkdir -p $(@D)
	@HOLD_ODB=$(PWR_FINAL)/$(TOP).odb HOLD_REPORT=$@.next HOLD_MASTERS='$(PWR_HOLD_MASTERS)' \
	  HOLD_SPEF_SS=$(PWR_FINAL)/$(TOP)_SS.spef HOLD_SPEF_FF=$(PWR_FINAL)/$(TOP)_FF.spef HOLD_SDC=$(G900_SDC_FUNC) \
	  LAYOUT_DIR=$(PWR_HOLD) GRADE_SETTINGS=$(PWR_SETTINGS) \
	  $(PNR) -no_init -exit scripts/hold_buffers.tcl > $(PWR_HOLD)/final.log 2>&1 \
	  || { rm -f $@.next; tail -n 20 $(PWR_HOLD)/final.log; exit 1; }
	@mv $@.next $@

.PHONY: power-hold

power-hold: power-gds
	@$(power_make) views
	@$(MAKE) --no-print-directory $(PWR_HOLD)/final.rpt
	@count=$$(awk '$$1 == "hold:" && $$2 == "buffers" { print $$3 }' $(PWR_HOLD)/final.rpt); \
	test -n "$$count" || { echo "hold buffers: no count in $(PWR_HOLD)/final.rpt" >&2; exit 1; }; \
	if [ $$count -gt $(PWR_HOLD_TARGET) ]; then echo "hold buffers: $$count, above $(PWR_HOLD_TARGET)" >&2; exit 1; fi; \
	echo "hold buffers: $$count, at most $(PWR_HOLD_TARGET)"

# ==============================================================================
# Sign-off of the release
# ==============================================================================

.PHONY: power-bench power-signoff

power-bench: $(PWR_SRC)/design.json
	signoff run $(PWR_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(PWR_NAME).bench

# The macro clock check binds into the design, which a bench of the sign-off
# command may not, so it runs in the project's own simulations: every bench
# run on the patched RTL, and on the final netlist.
.PHONY: power-clock-check power-clock-check-netlist

power-clock-check: $(PWR_SRC)/design.json
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(PWR_SRC) CLOCK_CHECK_DIR=$(PWR_DIR)/clock_check clock-check-rtl

power-clock-check-netlist: $(PWR_SRC)/design.json power-final
	@$(MAKE) --no-print-directory CLOCK_CHECK_SRC=$(PWR_SRC) CLOCK_CHECK_DIR=$(PWR_DIR)/clock_check \
	  CLOCK_CHECK_NETLIST=$(PWR_NETLIST) clock-check-netlist

# Both parts are signed off on the one layout: the 900 MHz part with every own
# check of a release, then the 800 MHz part.
power-signoff: power-synth $(PWR_SRC_800)/design.json
	@$(power_make) release-signoff check-floorplan
	@$(MAKE) --no-print-directory power-hold power-clock-check power-clock-check-netlist
	signoff run $(PWR_CFG_800) -j $(SIGNOFF_J)

# ==============================================================================
# Hand-off views
# ==============================================================================

# Release 1.3's set of views and modes: the 800 MHz part's functional
# constraints are written and checked as a mode of their own.
PWR_HANDOFF       = $(PWR_DIR)/handoff
PWR_HANDOFF_MODES = func shift func_800

.PHONY: power-handoff-views power-handoff-checks power-handoff

power-handoff-views: power-gds
	@$(power_make) HANDOFF_MODES='$(PWR_HANDOFF_MODES)' HANDOFF_SOURCE_func_800=$(CTR_SDC_800) handoff

# The top places either release in one place, so the abstract must equal
# release 1.0's.
$(PWR_HANDOFF)/abstract_equal.passed: $(FINAL_LEF) $(PWR_FINAL)/$(TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(FINAL_LEF) $(PWR_FINAL)/$(TOP).lef || { echo "abstract: release 1.4 differs from release 1.0" >&2; exit 1; }
	@echo "abstract: release 1.4 equals release 1.0"
	@touch $@

# The top balances its stream registers to the block's clock arrival. The
# arrival at the port registers is compared with release 1.3's, each side
# timed with its own hand-off parasitics; within 10 ps at SS and FF neither
# part's top has to rebalance. The comparison stands apart from the hand-off
# checks, because a miss is met by the integration notes' new figures.
PWR_PORT_BOUND_PS = 10
PWR_PORT_REPORTS  = $(PWR_HANDOFF)/port_clock

define power_port_clock
$(PWR_PORT_REPORTS)/$(1)_$(2).rpt: scripts/port_clock_arrival.tcl $(VIEW_SEQ_LIBS) $(G900_SDC_FUNC) $(3)/$(TOP).def $(3)/$(TOP)_$(2).spef
	@mkdir -p $$(@D)
	@PORT_CLOCK_CORNER=$(2) PORT_CLOCK_DEF=$(3)/$(TOP).def PORT_CLOCK_SPEF=$(3)/$(TOP)_$(2).spef \
	  PORT_CLOCK_SDC=$(G900_SDC_FUNC) PORT_CLOCK_REPORT=$$@ VIEW_SEQ_DIR=$(VIEW_SEQ_DIR) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/port_clock_arrival.tcl > $(PWR_PORT_REPORTS)/$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(PWR_PORT_REPORTS)/$(1)_$(2).log; exit 1; }
endef

$(foreach corner,SS FF,$(eval $(call power_port_clock,release_1.3,$(corner),$(CTR_FINAL))))
$(foreach corner,SS FF,$(eval $(call power_port_clock,release_1.4,$(corner),$(PWR_FINAL))))

$(PWR_HANDOFF)/port_clock_%.passed: scripts/compare_port_arrival.py $(PWR_PORT_REPORTS)/release_1.3_%.rpt $(PWR_PORT_REPORTS)/release_1.4_%.rpt
	@rm -f $@
	@python3 scripts/compare_port_arrival.py --reference $(PWR_PORT_REPORTS)/release_1.3_$*.rpt \
	  --actual $(PWR_PORT_REPORTS)/release_1.4_$*.rpt --reference-name "release 1.3" --actual-name "release 1.4" \
	  --bound-ps $(PWR_PORT_BOUND_PS) | tee $(PWR_PORT_REPORTS)/compare_$*.txt
	@touch $@

.PHONY: power-port-clock

power-port-clock: $(foreach corner,SS FF,$(PWR_HANDOFF)/port_clock_$(corner).passed)

power-handoff-checks: $(PWR_HANDOFF)/abstract_equal.passed

power-handoff: power-handoff-views
	@$(MAKE) --no-print-directory power-handoff-checks

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: power-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
power-handoff: | counters-handoff
endif
endif

# ==============================================================================
# Picture
# ==============================================================================

PWR_PICTURE ?= doc/power_gates.png

.PHONY: power-picture

power-picture: scripts/floorplan_picture.py power-final
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(PWR_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run r17 --mark-list $(PWR_LAYOUT)/macro_gates.txt --mark-label "RELEASE 1.4 MACRO CLOCK GATES" \
	  --out $(PWR_PICTURE) > $(PWR_FINAL)/picture.txt 2>&1 || { tail -n 20 $(PWR_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(PWR_FINAL)/picture.txt
