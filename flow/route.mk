# ------------------------------------------------------------------------------
# route.mk : clock tree, routing, final layout and hand-off views
# ------------------------------------------------------------------------------

FINAL_DIR          ?= $(BUILD)/final
# The ECO reads sign-off's parasitics only when they are named here. They must
# come from a sign-off run of the current final layout, and the ECO then goes on
# from its own last database, which that layout holds with fill added. By
# default the router extracts the routed database, so a build never depends on
# an older run.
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
CLOCK_REPORTS = $(FINAL_DIR)/$(TOP)_clock_SS.rpt $(FINAL_DIR)/$(TOP)_clock_FF.rpt

# Every flavour is listed, so that the merge and the checks take any mix.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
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
# it before the run. A kept database is a copy that carries the routed
# database's date, so the recipe dates it anew; otherwise every make call would
# run the stage again.
$(LAYOUT_DIR)/eco.odb: flow/eco.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/route.odb $(SIGNOFF_SPEFS)
	@start=$$(date +%s); \
	if $(PNR) -no_init -exit flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1; then \
	  touch $(LAYOUT_DIR)/eco.odb; \
	  echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/stage_times.txt; \
	  grep '^eco:' $(LAYOUT_DIR)/eco.log; \
	else \
	  tail -n 30 $(LAYOUT_DIR)/eco.log; rm -f $(LAYOUT_DIR)/eco.odb; \
	  echo "eco: failed, see $(LAYOUT_DIR)/eco.log"; exit 1; \
	fi

# A functional ECO writes its own final files, and a make call on them sets
# FINAL_FROM_ECO, so that they are taken as they are.
ifndef FINAL_FROM_ECO
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: flow/finish.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/eco.odb
	@rm -f $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST)
	$(call layout_stage,finish)
endif

# ==============================================================================
# Hand-off views
# ==============================================================================

$(FINAL_GDS): flow/gds.py $(FINAL_DEF)
	@echo "gds: $(LAYOUT_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --empty $(MACRO_MASTER) --out $@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

# One session a corner. The slow one also writes the abstract.
define view_session
@echo "views $(1): $(LAYOUT_DIR)/views_$(1).log"
@VIEW_CORNER=$(1) $(PNR) -no_init -exit flow/views.tcl > $(LAYOUT_DIR)/views_$(1).log 2>&1 \
  || { tail -n 20 $(LAYOUT_DIR)/views_$(1).log; exit 1; }
endef

# The views are made again whenever another set of parasitics is named.
HANDOFF_DIR        = $(BUILD)/handoff
VIEW_SPEFS         = $(if $(VIEW_PARASITICS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(corner).spef))
VIEW_SOURCE        = $(HANDOFF_DIR)/parasitics.source
VIEW_INPUTS        = flow/views.tcl $(LAYOUT_SCRIPTS) $(FINAL_ODB) $(SDC_FUNC) $(VIEW_SPEFS) $(VIEW_SOURCE)

$(VIEW_SOURCE): FORCE
	@mkdir -p $(@D)
	@echo '$(if $(VIEW_PARASITICS),$(VIEW_PARASITICS),router extraction)' > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(FINAL_DIR)/$(TOP)_SS.lib $(FINAL_DIR)/$(TOP)_SS.spef $(FINAL_LEF) &: $(VIEW_INPUTS)
	$(call view_session,SS)

$(FINAL_DIR)/$(TOP)_TT.lib $(FINAL_DIR)/$(TOP)_TT.spef &: $(VIEW_INPUTS)
	$(call view_session,TT)

$(FINAL_DIR)/$(TOP)_FF.lib $(FINAL_DIR)/$(TOP)_FF.spef &: $(VIEW_INPUTS)
	$(call view_session,FF)

# ------------------------------------------------------------------------------
# Timer sessions of the hand-off checks
# ------------------------------------------------------------------------------

STA           ?= sta
HANDOFF_MODES  = func shift
# Constraints that each mode's hand-off file is written from
HANDOFF_SOURCE_func  = $(SDC_FUNC)
HANDOFF_SOURCE_shift = $(SDC_SHIFT)
MODEL_CORNERS  = SS FF
HANDOFF_SDCS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sdc_$(mode)_$(corner).passed)) \
                 $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/model_$(corner).passed) \
                 $(HANDOFF_DIR)/abstract.passed
TIMING_VIEWS   = scripts/timing_views.tcl $(VIEW_SEQ_LIBS)

# Run-time copies of the sequential Liberty. The clock gates' CLK to GCLK arcs
# lose their 'when' condition, because with it the timer passes no clock edge
# once scan_en holds SE at 1, and shift mode would leave the gated registers
# untimed.
VIEW_SEQ_DIR  = $(HANDOFF_DIR)/liberty
VIEW_SEQ_LIBS = $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT SLVT RVT,$(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
ICG_CONDITION = ^ *when : "(ENA) + (!ENA \* SE)";$$

export VIEW_SEQ_DIR

$(VIEW_SEQ_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@test "$$(grep -c '$(ICG_CONDITION)' $<)" -gt 0 || { echo "$<: no clock gate condition found" >&2; exit 1; }
	@sed '/$(ICG_CONDITION)/d' $< > $@

# ------------------------------------------------------------------------------
# Hand-off constraints, one file a mode and corner
# ------------------------------------------------------------------------------

# The generator also records the port slacks under the mode's own constraints,
# and the check reads its file in a plain timer on the delivered netlist and
# parasitics, which must give the same slacks within 1 ps.
define handoff_sdc_rules
$(FINAL_DIR)/$(TOP)_$(1)_$(2).sdc $(HANDOFF_DIR)/sdc_$(1)_$(2).reference &: scripts/handoff_sdc.tcl $(TIMING_VIEWS) \
    $(HANDOFF_SOURCE_$(1)) $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_$(2).spef
	@mkdir -p $(HANDOFF_DIR)
	@echo "hand-off constraints $(1) $(2): $(HANDOFF_DIR)/sdc_$(1)_$(2).log"
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF_DEF=$(FINAL_DEF) \
	  HANDOFF_SPEF=$(FINAL_DIR)/$(TOP)_$(2).spef HANDOFF_SDC=$(FINAL_DIR)/$(TOP)_$(1)_$(2).sdc \
	  HANDOFF_SLACKS=$(HANDOFF_DIR)/sdc_$(1)_$(2).reference \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; exit 1; }
	@grep '^hand-off $(1) $(2):' $(HANDOFF_DIR)/sdc_$(1)_$(2).log

$(HANDOFF_DIR)/sdc_$(1)_$(2).passed: scripts/check_handoff_sdc.tcl scripts/compare_port_timing.py $(TIMING_VIEWS) \
    $(FINAL_DIR)/$(TOP)_$(1)_$(2).sdc $(HANDOFF_DIR)/sdc_$(1)_$(2).reference $(FINAL_NETLIST) $(FINAL_DIR)/$(TOP)_$(2).spef
	@rm -f $$@
	@echo "hand-off constraint check $(1) $(2): $(HANDOFF_DIR)/sdc_$(1)_$(2)_check.log"
	@CHECK_CORNER=$(2) CHECK_TOP=$(TOP) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_DIR)/$(TOP)_$(2).spef \
	  CHECK_SDC=$(FINAL_DIR)/$(TOP)_$(1)_$(2).sdc CHECK_SLACKS=$(HANDOFF_DIR)/sdc_$(1)_$(2).slacks \
	  $(STA) -no_init -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2)_check.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/sdc_$(1)_$(2)_check.log; exit 1; }
	@python3 scripts/compare_port_timing.py --title "hand-off constraints $(1) $(2)" --tolerance-ps 1 \
	  --reference $(HANDOFF_DIR)/sdc_$(1)_$(2).reference --actual $(HANDOFF_DIR)/sdc_$(1)_$(2).slacks \
	  | tee $(HANDOFF_DIR)/sdc_$(1)_$(2).compare
	@touch $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc_rules,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Timing model against the flat block
# ------------------------------------------------------------------------------

# Both sides are timed in func mode, the model's own, within 2 ps or 2% of the
# flat figure. The resets' setup is left out: their paths are bounded by
# set_max_delay -ignore_clock_latency, which no Liberty arc can hold, and the
# model times them as setup arcs against the clock with its latency taken off.
MODEL_SKIPS = *rst_n:setup_figure

define model_rules
$(HANDOFF_DIR)/model_$(1)_$(2).timing: scripts/check_timing_model.tcl $(TIMING_VIEWS) $(FINAL_DIR)/$(TOP)_func_$(1).sdc \
    $(FINAL_NETLIST) $(FINAL_DIR)/$(TOP)_$(1).spef $(FINAL_DIR)/$(TOP)_$(1).lib
	@echo "timing model $(1), $(2) side: $(HANDOFF_DIR)/model_$(1)_$(2).log"
	@MODEL_CORNER=$(1) MODEL_SIDE=$(2) MODEL_SDC=$(FINAL_DIR)/$(TOP)_func_$(1).sdc MODEL_NETLIST=$(FINAL_NETLIST) \
	  MODEL_SPEF=$(FINAL_DIR)/$(TOP)_$(1).spef MODEL_LIB=$(FINAL_DIR)/$(TOP)_$(1).lib MODEL_WORK=$(HANDOFF_DIR)/model \
	  MODEL_TIMING=$$@ $(STA) -no_init -exit scripts/check_timing_model.tcl > $(HANDOFF_DIR)/model_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/model_$(1)_$(2).log; exit 1; }
endef

$(foreach corner,$(MODEL_CORNERS),$(foreach side,flat model,$(eval $(call model_rules,$(corner),$(side)))))

$(HANDOFF_DIR)/model_%.passed: scripts/compare_port_timing.py $(HANDOFF_DIR)/model_%_flat.timing $(HANDOFF_DIR)/model_%_model.timing
	@rm -f $@
	@python3 scripts/compare_port_timing.py --title "timing model $*" --columns setup_figure,hold_figure \
	  --tolerance-ps 2 --tolerance-pct 2 $(foreach skip,$(MODEL_SKIPS),--skip '$(skip)') \
	  --reference $(HANDOFF_DIR)/model_$*_flat.timing --actual $(HANDOFF_DIR)/model_$*_model.timing \
	  | tee $(HANDOFF_DIR)/model_$*.compare
	@touch $@

# ------------------------------------------------------------------------------
# Abstract and clock reports
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/abstract.passed: scripts/check_abstract.py $(FINAL_LEF) $(FINAL_DEF)
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/check_abstract.py --lef $(FINAL_LEF) --def $(FINAL_DEF) | tee $(HANDOFF_DIR)/abstract.log
	@touch $@

# The report reads the hand-off parasitics of its corner, so it follows the
# views' choice of extraction.
$(FINAL_DIR)/$(TOP)_clock_%.rpt: scripts/clock_report.tcl $(TIMING_VIEWS) $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_%.spef $(SDC_FUNC)
	@echo "clock report $*: $(LAYOUT_DIR)/clock_$*.log"
	@CLOCK_CORNER=$* CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_DIR)/$(TOP)_$*.spef CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_REPORT=$@ $(OPENROAD) -no_init -threads 1 -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_$*.log 2>&1 \
	  || { rm -f $@; tail -n 5 $(LAYOUT_DIR)/clock_$*.log; exit 1; }
	@grep '^clock $*:' $(LAYOUT_DIR)/clock_$*.log

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: layout-cts layout-route layout-eco final gds views clock-report check-layout handoff
.PHONY: handoff-sdc check-handoff

layout-cts:   $(LAYOUT_DIR)/cts.odb
layout-route: $(LAYOUT_DIR)/route.odb
layout-eco:   $(LAYOUT_DIR)/eco.odb
final:        $(FINAL_ODB)
gds:          $(FINAL_GDS)
views:        $(FINAL_LEF) $(FINAL_LIBS) $(FINAL_SPEFS)
handoff-sdc:  $(HANDOFF_SDCS)
clock-report: $(CLOCK_REPORTS)

# Hand-off constraints, timing model and abstract, each held to the layout
check-handoff: $(HANDOFF_CHECKS)

check-layout: $(FINAL_DEF) $(SYNTH_NETLIST)
	python3 scripts/check_layout_targets.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(KIT_LEFS))

handoff: gds views handoff-sdc clock-report check-handoff check-layout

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
