# ------------------------------------------------------------------------------
# counters_handoff.mk : hand-off views and checks of release 1.3
# ------------------------------------------------------------------------------
# Included by eco/counters.mk.

# ==============================================================================
# Views
# ==============================================================================

# The views are release 1.2's set, made with the 900 MHz constraints. The
# 800 MHz part differs only in its functional constraints, which are written
# and checked as a mode of their own (func_800, from constraints/func.sdc).
# Shift mode is the same in both parts, so its files serve both.
CTR_HANDOFF       = $(CTR_DIR)/handoff
CTR_HANDOFF_MODES = func shift func_800

.PHONY: counters-handoff-views counters-handoff-checks counters-handoff

counters-handoff-views: $(CTR_DEF) $(CTR_GDS)
	@$(counters_make) HANDOFF_MODES='$(CTR_HANDOFF_MODES)' HANDOFF_SOURCE_func_800=$(CTR_SDC_800) handoff

# ==============================================================================
# Checks against earlier releases
# ==============================================================================

# The patch changes metal only, so pins, outline and clock tree stay as they
# are. The abstract must equal release 1.0's. The clock reports must agree with
# release 1.2's within 0.1 ps of insertion, and within 0.3 ps of skew, which is
# what the router's and sign-off's extractions of release 1.2's layout differ
# by (24.8 against 24.5 ps at SS, 16.0 against 15.8 ps at FF). Every table of
# every Liberty arc must agree with release 1.2's within 1 ps.
CTR_INSERTION_PS = 0.1
CTR_SKEW_PS      = 0.3
CTR_LIBERTY_PS   = 1

$(CTR_HANDOFF)/abstract_equal.passed: $(FINAL_LEF) $(CTR_FINAL)/$(TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(FINAL_LEF) $(CTR_FINAL)/$(TOP).lef || { echo "abstract: release 1.3 differs from release 1.0" >&2; exit 1; }
	@echo "abstract: release 1.3 equals release 1.0"
	@touch $@

$(CTR_HANDOFF)/clock_%.passed: scripts/compare_clock_reports.py $(G900_FINAL)/$(TOP)_clock_%.rpt $(CTR_FINAL)/$(TOP)_clock_%.rpt
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/compare_clock_reports.py --title "clock $* against release 1.2" \
	  --reference $(G900_FINAL)/$(TOP)_clock_$*.rpt --actual $(CTR_FINAL)/$(TOP)_clock_$*.rpt \
	  --insertion-ps $(CTR_INSERTION_PS) --skew-ps $(CTR_SKEW_PS)
	@touch $@

$(CTR_HANDOFF)/liberty_%.passed: scripts/compare_liberty.py $(G900_FINAL)/$(TOP)_%.lib $(CTR_FINAL)/$(TOP)_%.lib
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/compare_liberty.py --title "liberty $* against release 1.2" --limit-ps $(CTR_LIBERTY_PS) \
	  --reference $(G900_FINAL)/$(TOP)_$*.lib --actual $(CTR_FINAL)/$(TOP)_$*.lib \
	  | tee $(CTR_HANDOFF)/liberty_$*.compare
	@touch $@

counters-handoff-checks: $(CTR_HANDOFF)/abstract_equal.passed \
                         $(foreach corner,SS FF,$(CTR_HANDOFF)/clock_$(corner).passed) \
                         $(foreach corner,$(VIEW_CORNERS),$(CTR_HANDOFF)/liberty_$(corner).passed)

counters-handoff: counters-handoff-views
	@$(MAKE) --no-print-directory counters-handoff-checks

# ==============================================================================
# Release targets
# ==============================================================================

# The checks read release 1.2's views, so make handoff finishes those first,
# also with -j. Called alone, counters-handoff takes them as they are.
ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: counters-handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
counters-handoff: | g900-handoff
endif
endif
