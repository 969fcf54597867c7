# ------------------------------------------------------------------------------
# route.mk : clock tree, routing, final layout and hand-off views
# ------------------------------------------------------------------------------

FINAL_DIR          ?= $(BUILD)/final
# The ECO reads sign-off's parasitics only when they are named here, and they
# must come from a sign-off run of this same routed layout; by default the
# router extracts the routed database, so a build never depends on an older run.
SIGNOFF_PARASITICS ?=

# The views take sign-off's parasitics of the final layout when this names
# them; setting it never reruns the ECO.
VIEW_PARASITICS ?=
KLAYOUT_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

export FINAL_DIR SIGNOFF_PARASITICS VIEW_PARASITICS

FINAL_ODB     = $(FINAL_DIR)/$(TOP).odb
FINAL_DEF     = $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v
FINAL_GDS     = $(FINAL_DIR)/$(TOP).gds
FINAL_LEF     = $(FINAL_DIR)/$(TOP).lef
VIEW_CORNERS  = SS TT FF
FINAL_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).lib)
FINAL_SPEFS   = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).spef)
FINAL_SDCS    = $(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc
CLOCK_REPORTS = $(FINAL_DIR)/$(TOP)_clock_SS.rpt $(FINAL_DIR)/$(TOP)_clock_FF.rpt

# Every flavour is listed, so that the merge and the checks take any mix.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS  = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Sign-off's parasitics of the last final layout, when there are any
SIGNOFF_SPEFS = $(if $(SIGNOFF_PARASITICS),$(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef)

SIGNOFF_PREREQUISITES += $(FINAL_DEF) $(FINAL_GDS) check-layout clock-report

# ==============================================================================
# Stages
# ==============================================================================

$(LAYOUT_DIR)/cts.odb: flow/cts.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/detail_place.odb $(SDC_FLOW) $(SDC_FUNC)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route.odb: flow/route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/cts.odb
	$(call layout_stage,route)

# The ECO keeps its database when nothing fails, so its recipe does not remove
# it before the run, and the final layout is not made again.
$(LAYOUT_DIR)/eco.odb: flow/eco.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/route.odb $(SIGNOFF_SPEFS)
	@start=$$(date +%s); \
	if $(PNR) -no_init -exit flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1; then \
	  echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/stage_times.txt; \
	  grep '^eco:' $(LAYOUT_DIR)/eco.log; \
	else \
	  tail -n 30 $(LAYOUT_DIR)/eco.log; rm -f $(LAYOUT_DIR)/eco.odb; \
	  echo "eco: failed, see $(LAYOUT_DIR)/eco.log"; exit 1; \
	fi

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: flow/finish.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/eco.odb
	@rm -f $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST)
	$(call layout_stage,finish)

# ==============================================================================
# Hand-off views
# ==============================================================================

$(FINAL_GDS): flow/gds.py $(FINAL_DEF)
	@echo "gds: $(LAYOUT_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --empty fakeregfile_128x64 --out $@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

# One session a corner. The slow one also writes the abstract.
define view_session
@echo "views $(1): $(LAYOUT_DIR)/views_$(1).log"
@VIEW_CORNER=$(1) $(PNR) -no_init -exit flow/views.tcl > $(LAYOUT_DIR)/views_$(1).log 2>&1 \
  || { tail -n 20 $(LAYOUT_DIR)/views_$(1).log; exit 1; }
endef

VIEW_SPEFS  = $(if $(VIEW_PARASITICS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(corner).spef))
VIEW_INPUTS = flow/views.tcl $(LAYOUT_SCRIPTS) $(FINAL_ODB) $(SDC_FUNC) $(VIEW_SPEFS)

$(FINAL_DIR)/$(TOP)_SS.lib $(FINAL_DIR)/$(TOP)_SS.spef $(FINAL_LEF) &: $(VIEW_INPUTS)
	$(call view_session,SS)

$(FINAL_DIR)/$(TOP)_TT.lib $(FINAL_DIR)/$(TOP)_TT.spef &: $(VIEW_INPUTS)
	$(call view_session,TT)

$(FINAL_DIR)/$(TOP)_FF.lib $(FINAL_DIR)/$(TOP)_FF.spef &: $(VIEW_INPUTS)
	$(call view_session,FF)

$(FINAL_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/$(TOP)_clock_%.rpt: scripts/clock_report.tcl $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_%.spef $(SDC_FUNC)
	@echo "clock report $*: $(LAYOUT_DIR)/clock_$*.log"
	@CLOCK_CORNER=$* CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_DIR)/$(TOP)_$*.spef CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_REPORT=$@ $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_DIR)/clock_$*.log; exit 1; }
	@grep '^clock $*:' $(LAYOUT_DIR)/clock_$*.log

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: layout-cts layout-route layout-eco final gds views clock-report check-layout handoff

layout-cts:   $(LAYOUT_DIR)/cts.odb
layout-route: $(LAYOUT_DIR)/route.odb
layout-eco:   $(LAYOUT_DIR)/eco.odb
final:        $(FINAL_ODB)
gds:          $(FINAL_GDS)
views:        $(FINAL_LEF) $(FINAL_LIBS) $(FINAL_SPEFS) $(FINAL_SDCS)
clock-report: $(CLOCK_REPORTS)

check-layout: $(FINAL_DEF) $(SYNTH_NETLIST)
	python3 scripts/check_layout_targets.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(KIT_LEFS))

handoff: gds views clock-report check-layout

# ==============================================================================
# Pictures of the final layout
# ==============================================================================

FLOORPLAN_PICTURE ?= doc/floorplan.png
# Run whose final layout the floorplan picture shows, named in its title
PICTURE_RUN       ?= r05

.PHONY: final-picture floorplan-picture

final-picture: $(FINAL_DEF)
	@QT_QPA_PLATFORM=offscreen PICTURE=$(FINAL_DIR)/layout.png PICTURE_DEF=$(FINAL_DEF) PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
	@convert $(FINAL_DIR)/layout.png -strip -colors 32 PNG8:$(LAYOUT_PICTURE)
	@echo "picture: $(LAYOUT_PICTURE), $$(stat -c %s $(LAYOUT_PICTURE)) bytes"

floorplan-picture: scripts/floorplan_picture.py $(FINAL_DEF)
	@$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
	  --run $(PICTURE_RUN) --out $(FLOORPLAN_PICTURE) > $(FINAL_DIR)/floorplan.txt 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/floorplan.txt; exit 1; }
	@cat $(FINAL_DIR)/floorplan.txt
