# ------------------------------------------------------------------------------
# sim.mk : scan shift and unknown-state simulations
# ------------------------------------------------------------------------------
# Included by the Makefile after tools.mk and flow/flow.mk.

# ==============================================================================
# Simulator
# ==============================================================================

SIM_DIR     := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 900

# Four-state runs. The kit's cell models are run without their timing blocks.
SIM_RTL_RUN     = $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --seed $(SIM_SEED) --timescale 1ns/1ps -DDUT_TOP=$(TOP)
SIM_NETLIST_RUN = $(SIM_RTL_RUN) -nospecify

# ==============================================================================
# Netlists and cell models
# ==============================================================================

SCAN_NETLIST   ?= $(PLACED_NETLIST)
SCAN_CHAINS    ?= $(LAYOUT_DIR)/scan_chains.rpt

OWN_CELL_MODELS := $(wildcard tb/cells/*.v)
MACRO_MODELS    ?= tb/$(MACRO_MASTER).v
KIT_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS      := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODEL_DIR)/empty.v
KIT_CELL_MODELS := $(SIM_DIR)/cells/asap7_cells.v
CELL_MODELS      = $(KIT_CELL_MODELS) $(OWN_CELL_MODELS) $(MACRO_MODELS)

# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so their models are renamed copies, kept in the build folder. The
# UDPs are taken once, and cells that tb/cells models are left out.
$(KIT_CELL_MODELS): $(KIT_MODELS) $(OWN_CELL_MODELS)
	@mkdir -p $(@D)
	@for file in $(KIT_MODELS); do test -s $$file || { echo "missing kit model $$file" >&2; exit 1; }; done
	@{ awk '/^primitive /, /^endprimitive/' $(KIT_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_*.v; \
	  for flavour in R L SL; do \
	    awk '/^primitive /, /^endprimitive/ {next} {print}' $(KIT_MODELS) \
	      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	  done; } \
	  | awk -v own='$(notdir $(basename $(OWN_CELL_MODELS)))' \
	      'BEGIN { split(own, names, " "); for (i in names) skip[names[i]] = 1 } \
	       $$1 == "module" { name = $$2; sub(/[ (;].*/, "", name); drop = (name in skip) } \
	       !drop { print } \
	       drop && /^endmodule/ { drop = 0 }' > $@.next
	@grep -q '^module SDFHx1_ASAP7_75t_L' $@.next || { echo "no scan flop model in $@" >&2; exit 1; }
	@mv $@.next $@

# ==============================================================================
# Scan shift
# ==============================================================================

# The chain report is written by the stitching stage, which the placed netlist
# depends on.
$(SIM_DIR)/scan_shift/passed: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) \
                              scripts/scan_shift.sh scripts/scan_shift_tb.sv
	@test -n "$(SCAN_NETLIST)" || { echo "scan shift: no scan-stitched netlist (PLACED_NETLIST)" >&2; exit 1; }
	@SIM_RUN='$(SIM_NETLIST_RUN) --top scan_shift_tb' scripts/scan_shift.sh \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(@D) --timeout $(SIM_TIMEOUT) $(CELL_MODELS)

# ==============================================================================
# Unknown control outputs after reset
# ==============================================================================

# Clock gate masters of the kit, in every drive and flavour
XCHECK_GATE_MASTERS := ICGx[0-9][0-9A-Za-z]*_ASAP7_75t_(R|L|SL)
XCHECK_BENCH        := scripts/xcheck_tb.sv scripts/xcheck_gates.sv

# $(call xcheck,run command,sources,design,count): the bench from power-up on
# the sources. The enable check of scripts/xcheck_gates.sv is bound to each
# clock gate master that the design instantiates, and to no other, so that no
# bind names a module missing from the run. With count set, the run must bind
# every gate instance of the design, which holds for a flat netlist.
define xcheck
@mkdir -p $(@D)
@rm -f $@
@echo "xcheck: $(@D)/xcheck.log"
@{ grep -ohE '^\s*$(XCHECK_GATE_MASTERS)(\s|$$)' $(3) || true; } | tr -d ' \t' | sort | uniq -c > $(@D)/gate_masters.txt
@awk '{ printf "bind %s xcheck_gate_check #(.MASTER(\"%s\")) u_xcheck_gate_check (.CLK(CLK), .ENA(ENA));\n", $$2, $$2 }' \
  $(@D)/gate_masters.txt > $(@D)/gate_binds.sv
@start=$$(date +%s); \
timeout --kill-after=30 $(SIM_TIMEOUT) $(1) --top xcheck_tb $(2) $(XCHECK_BENCH) $(@D)/gate_binds.sv \
  $(if $(4),+xcheck_gates=$$(awk '{ total += $$1 } END { print total + 0 }' $(@D)/gate_masters.txt)) > $(@D)/xcheck.log 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  echo "xcheck: time-out after $(SIM_TIMEOUT) s" >&2; exit 1; \
elif [ $$status -ne 0 ]; then \
  tail -n 20 $(@D)/xcheck.log >&2; echo "xcheck: exit $$status after $$seconds s" >&2; exit 1; \
elif grep -q 'XCHECK FAIL' $(@D)/xcheck.log || ! grep -qx 'XCHECK PASS' $(@D)/xcheck.log; then \
  echo "xcheck: no pass from the bench" >&2; exit 1; \
elif ! grep -qE '^xcheck gates: [1-9][0-9]* clock gates checked .*, 0 unknown enables$$' $(@D)/xcheck.log; then \
  echo "xcheck: no clock gate summary with every enable known" >&2; exit 1; \
fi; \
grep -E '^xcheck( gates)?:' $(@D)/xcheck.log; echo "xcheck: passed in $$seconds s"
@touch $@
endef

$(SIM_DIR)/xcheck_rtl/passed: $(RTL_FILES) $(OWN_CELL_MODELS) $(MACRO_MODELS) $(XCHECK_BENCH)
	@test -n "$(RTL_FILES)" || { echo "xcheck: design.json lists no RTL under rtl/" >&2; exit 1; }
	$(call xcheck,$(SIM_RTL_RUN),$(RTL_FILES) $(OWN_CELL_MODELS) $(MACRO_MODELS),$(RTL_FILES))

$(SIM_DIR)/xcheck_synth/passed: $(SYNTH_NETLIST) $(CELL_MODELS) $(XCHECK_BENCH)
	$(call xcheck,$(SIM_NETLIST_RUN),$(CELL_MODELS) $(SYNTH_NETLIST),$(SYNTH_NETLIST),count)

$(SIM_DIR)/xcheck_placed/passed: $(SCAN_NETLIST) $(CELL_MODELS) $(XCHECK_BENCH)
	@test -n "$(SCAN_NETLIST)" || { echo "xcheck: no placed netlist (PLACED_NETLIST)" >&2; exit 1; }
	$(call xcheck,$(SIM_NETLIST_RUN),$(CELL_MODELS) $(SCAN_NETLIST),$(SCAN_NETLIST),count)

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: scan-shift xcheck xcheck-rtl xcheck-synth xcheck-placed

scan-shift:    $(SIM_DIR)/scan_shift/passed
xcheck-rtl:    $(SIM_DIR)/xcheck_rtl/passed
xcheck-synth:  $(SIM_DIR)/xcheck_synth/passed
xcheck-placed: $(SIM_DIR)/xcheck_placed/passed
xcheck:        xcheck-rtl xcheck-synth xcheck-placed
