# ------------------------------------------------------------------------------
# flow.mk : layout stages from floorplan to detailed placement
# ------------------------------------------------------------------------------

# The Makefile sets BUILD, PLATFORM_DIR, SYNTH_NETLIST, SDC_FUNC, SDC_FLOW and
# DONT_USE before it includes this file.
OPENROAD       ?= openroad
LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_SCRIPTS  = flow/load.tcl flow/settings.tcl
PLACED_DEF      = $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST  = $(LAYOUT_DIR)/detail_place.v
LAYOUT_PICTURE ?= doc/layout.png

# The stage scripts take their inputs from the environment.
export PLATFORM_DIR LAYOUT_DIR DONT_USE
export NETLIST  = $(SYNTH_NETLIST)
export FUNC_SDC = $(SDC_FUNC)
export FLOW_SDC = $(SDC_FLOW)

# ==============================================================================
# Stages
# ==============================================================================

# Each stage reads the database of the stage before and writes its own
# database, DEF and log. A failed stage leaves no database behind.
define layout_stage
@mkdir -p $(LAYOUT_DIR)
@rm -f $(LAYOUT_DIR)/$(1).odb
@start=$$(date +%s); \
if $(PNR) -no_init -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1; then \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/stage_times.txt; \
else \
  tail -n 30 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb; \
  echo "$(1): failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; \
fi
endef

# A grade takes its south pins from release 1.0's floorplan, named here.
PIN_REFERENCE ?=
export PIN_REFERENCE

$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SYNTH_NETLIST) $(PIN_REFERENCE)
	@rm -f $(LAYOUT_DIR)/stage_times.txt
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/place.odb: flow/place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/scan_swap.odb $(SDC_FLOW) $(SDC_FUNC)
	$(call layout_stage,place)

$(LAYOUT_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/place.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/detail_place.odb: flow/detail_place.tcl flow/spare_cells.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/scan_stitch.odb $(SDC_FUNC)
	$(call layout_stage,detail_place)

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/detail_place.odb

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.odb

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: place check-floorplan layout-picture path-families
.PHONY: layout-floorplan layout-pdn layout-scan-swap layout-place layout-scan-stitch

layout-floorplan:   $(LAYOUT_DIR)/floorplan.odb
layout-pdn:         $(LAYOUT_DIR)/pdn.odb
layout-scan-swap:   $(LAYOUT_DIR)/scan_swap.odb
layout-place:       $(LAYOUT_DIR)/place.odb
layout-scan-stitch: $(LAYOUT_DIR)/scan_stitch.odb

place: $(LAYOUT_DIR)/detail_place.odb

# A grade's settings are read after the common ones, as in the layout stages.
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) \
	  $(addprefix --settings ,flow/settings.tcl $(GRADE_SETTINGS)) \
	  --platform $(PLATFORM_DIR) --limits $(LIMITS_FILE)

# The full-colour picture is reduced to 16 colours, which keeps it small.
layout-picture: $(PLACED_DEF)
	@QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/layout.png PICTURE_DEF=$(PLACED_DEF) PICTURE_LAYERS="M4 M5 M6" $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@convert $(LAYOUT_DIR)/layout.png -strip -colors 16 PNG8:$(LAYOUT_PICTURE)
	@echo "picture: $(LAYOUT_PICTURE), $$(stat -c %s $(LAYOUT_PICTURE)) bytes"

# Worst setup and hold slack by path family of one stage's database
PATH_STAGE ?= detail_place

path-families: $(LAYOUT_DIR)/$(PATH_STAGE).odb
	@FAMILY_STAGE=$(PATH_STAGE) $(PNR) -no_init -exit flow/path_families.tcl > $(LAYOUT_DIR)/paths_$(PATH_STAGE).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/paths_$(PATH_STAGE).log; exit 1; }
	@grep '^paths:' $(LAYOUT_DIR)/paths_$(PATH_STAGE).log | tee $(LAYOUT_DIR)/paths_$(PATH_STAGE).txt
