# ------------------------------------------------------------------------------
# g900.mk : release 1.2, the 900 MHz speed grade
# ------------------------------------------------------------------------------
# Included by the Makefile after the release 1.1 rules.

# ==============================================================================
# Grade settings
# ==============================================================================

# The grade is release 1.1's function built again at 900 MHz in release 1.0's
# outline and pins. Its layout settings stand in grade/g900.tcl, and its core
# period in constraints/func_900.sdc, from which the design description takes it.
G900_NAME      := 900
G900_SDC_FUNC  := constraints/func_900.sdc
G900_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(G900_SDC_FUNC))
G900_SETTINGS  := grade/g900.tcl
G900_PATCHES   := $(ECO_PATCH)

G900_DIR      := $(BUILD)/g900
G900_SRC      := $(G900_DIR)/src
G900_CFG      := signoff/$(TOP)_$(G900_NAME).toml
G900_LIMITS   := signoff/$(TOP)_$(G900_NAME).limits.toml
G900_RTL       = $(addprefix $(G900_SRC)/,$(RTL_FILES))
G900_SYNTH     = $(G900_DIR)/synth/$(TOP).v
G900_LAYOUT    = $(G900_DIR)/layout
G900_FINAL     = $(G900_DIR)/final
G900_PLACED    = $(G900_LAYOUT)/detail_place.def
G900_DEF       = $(G900_FINAL)/$(TOP).def
G900_GDS       = $(G900_FINAL)/$(TOP).gds

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

$(G900_DIR)/sources.sha256: FORCE
	$(call write_stamp,$(ECO_COPIED) $(G900_PATCHES) eco/copy_design.py $(G900_SDC_FUNC) $(SDC_SHIFT),$(G900_SRC) $(G900_PERIOD_NS))

# The copy takes every patch in order, then a design description at the
# grade's clock and constraints.
$(G900_SRC)/design.json: $(G900_DIR)/sources.sha256
	@test -n "$(G900_PERIOD_NS)" || { echo "grade $(G900_NAME): $(G900_SDC_FUNC) sets no core_period" >&2; exit 1; }
	@rm -rf $(G900_SRC)
	@mkdir -p $(G900_SRC)
	@cp --parents $(ECO_COPIED) $(G900_SRC)
	@for patch in $(G900_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(G900_SRC) < $$patch || exit 1; \
	done
	@python3 eco/copy_design.py --copy $(G900_SRC) --spec doc/spec.rst \
	  --clock clk=$(G900_PERIOD_NS) --sdc $(G900_SDC_FUNC) --sdc $(SDC_SHIFT)
	@echo "grade $(G900_NAME): sources patched in $(G900_SRC)"

# ==============================================================================
# Build of the grade
# ==============================================================================

# The same rules as release 1.0 in a build folder of its own, with the grade's
# constraints and layout settings.
g900_make = $(MAKE) --no-print-directory BUILD=$(G900_DIR) RTL_FILES='$(G900_RTL)' \
            SDC_FUNC=$(G900_SDC_FUNC) SDC_SOURCES='$(G900_SDC_FUNC) $(SDC_FUNC)' \
            LAYOUT_DIR=$(G900_LAYOUT) FINAL_DIR=$(G900_FINAL) \
            GRADE_SETTINGS=$(G900_SETTINGS) LAYOUT_SCRIPTS='$(LAYOUT_SCRIPTS) $(G900_SETTINGS)' \
            SIGNOFF_CFG=$(G900_CFG) LIMITS_FILE=$(G900_LIMITS) IN_GRADE=$(G900_NAME) \
            PIN_REFERENCE=$(G900_PIN_REFERENCE)

.PHONY: g900-sources g900-synth g900-place g900-final g900-early g900-lec g900-check-floorplan

g900-sources: $(G900_SRC)/design.json

# The south pins are placed as in release 1.0's floorplan, so that the grade's
# abstract has release 1.0's pins.
G900_PIN_REFERENCE = $(LAYOUT_DIR)/floorplan.def

g900-synth: $(G900_SRC)/design.json $(G900_PIN_REFERENCE)
	@$(g900_make) synth

g900-place: g900-synth
	@$(g900_make) place

g900-final: g900-synth
	@$(g900_make) final

g900-lec: g900-synth
	@$(g900_make) lec

g900-early: g900-place
	@$(g900_make) early

g900-check-floorplan: g900-place
	@$(g900_make) check-floorplan

g900-gds: g900-final
	@$(g900_make) gds

# ==============================================================================
# Sign-off of the grade
# ==============================================================================

.PHONY: g900-bench g900-gds g900-signoff

g900-bench: $(G900_SRC)/design.json
	signoff run $(G900_CFG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(G900_NAME).bench

# The sign-off command and every own check of a release, with the floorplan
# check on the grade's placed design
g900-signoff: g900-synth
	@$(g900_make) release-signoff check-floorplan

# ==============================================================================
# Hand-off views of the grade
# ==============================================================================

# The top takes either grade in one place, so the grade's abstract must equal
# release 1.0's: size, pins with their layers and shapes, supply pins and
# obstructions.
G900_HANDOFF = $(G900_DIR)/handoff

$(G900_HANDOFF)/abstract_equal.passed: $(FINAL_LEF) $(G900_FINAL)/$(TOP).lef
	@mkdir -p $(@D)
	@rm -f $@
	@cmp $(FINAL_LEF) $(G900_FINAL)/$(TOP).lef || { echo "abstract: release 1.2 differs from release 1.0" >&2; exit 1; }
	@echo "abstract: release 1.2 equals release 1.0"
	@touch $@

.PHONY: g900-handoff-views g900-handoff-checks g900-handoff

g900-handoff-views: g900-synth
	@$(g900_make) handoff

g900-handoff-checks: $(G900_HANDOFF)/abstract_equal.passed

g900-handoff: g900-handoff-views
	@$(MAKE) --no-print-directory g900-handoff-checks

ifeq ($(FINAL_FROM_ECO)$(IN_GRADE),)
handoff: g900-handoff
endif

.PHONY: g900-paths

g900-paths: g900-synth
	@$(g900_make) path-families PATH_STAGE=$(PATH_STAGE)

# ==============================================================================
# Picture
# ==============================================================================

G900_PICTURE ?= doc/g900_spares.png

.PHONY: g900-picture

g900-picture: scripts/floorplan_picture.py g900-final
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(G900_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run r13 --mark spare_ --mark-label "RELEASE 1.2 SPARE CELLS" --out $(G900_PICTURE) \
	  > $(G900_FINAL)/picture.txt 2>&1 || { tail -n 20 $(G900_FINAL)/picture.txt; exit 1; }
	@tail -n 2 $(G900_FINAL)/picture.txt
