# ------------------------------------------------------------------------------
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------
# Included by the Makefile after its own settings and the layout stages.

# ==============================================================================
# Tools
# ==============================================================================

SYNTHESIS   := gatesyn
PNR         := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(EQUIVALENCE) --version 2>/dev/null | head -1)

# The router's own commands that an ECO stage needs, as procedures
ROUTE_HOOKS := tools/route_hooks.tcl
export ROUTE_HOOKS

# ==============================================================================
# Synthesis
# ==============================================================================

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json lists no RTL under rtl/" >&2; exit 1; }
	@rm -rf $(SYNTH_DIR)/stages $@
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP='$(TOP)' \
	SYNTH_OUT='$(SYNTH_DIR)' \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_SDC='$(SDC_FUNC)' \
	SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_SLOTS='$(SLOTS)' \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/$(TOP).summary.txt

# ==============================================================================
# Equivalence
# ==============================================================================

# The checker runs in the real build folder, with every input below it, because
# it refuses paths through the build link and inputs in its working folder.
LEC_ROOT = $(realpath $(BUILD))
in_build = $(patsubst $(BUILD)/%,%,$(1))

# Reference of the RTL, with and without the scan outputs.
$(LEC_DIR)/reference.v: $(RTL_STAMP)
	@mkdir -p $(@D)
	@echo "reference: $@"
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  --findings $@.findings -o $@ $(RTL_FILES) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(LEC_DIR)/reference_noscan.v: $(RTL_STAMP)
	@mkdir -p $(@D)
	@echo "reference without scan outputs: $@"
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(RTL_FILES) > $@.log 2>&1 || { cat $@.log; exit 1; }

# Job file from the template: $(call lec_job,job,reference,netlist,out folder)
lec_job = sed -e 's|@TOP@|$(TOP)|g' \
	-e 's|@REFERENCE@|$(call in_build,$(2))|g' \
	-e 's|@NETLIST@|$(call in_build,$(3))|g' \
	-e 's|@HINTS@|$(call in_build,$(SYNTH_DIR))/stages|g' \
	-e 's|@OUT@|$(call in_build,$(4))|g' \
	-e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" \
	-e 's|@THREADS@|$(LEC_THREADS)|g' \
	-e 's|@BUDGET@|$(LEC_BUDGET)|g' \
	tools/eqcheck.yaml.in > $(1)

# Run the checker; only exit 0 passes.
run_lec = cd $(LEC_ROOT) && $(EQUIVALENCE) --config $(call in_build,$(1)) > $(call in_build,$(2))/eqcheck.out 2>&1; \
	status=$$?; tail -n 3 $(call in_build,$(2))/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status" >&2; exit 1; fi

# Netlist, reference and job template are stamped together. The placed netlist
# is named by the layout stages, which the Makefile includes before this file.
$(LEC_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) $(LEC_DIR)/reference.v tools/eqcheck.yaml.in FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(LEC_BUDGET))

$(LEC_DIR)/place/inputs.sha256: $(PLACED_NETLIST) $(LEC_DIR)/reference_noscan.v tools/eqcheck.yaml.in FORCE
	@test -n "$(PLACED_NETLIST)" || { echo "no placed netlist: the layout stages define none" >&2; exit 1; }
	$(call write_stamp,$(filter-out FORCE,$^),$(LEC_BUDGET))

$(LEC_DIR)/synth/passed: $(LEC_DIR)/synth/inputs.sha256
	@rm -f $@
	@$(call lec_job,$(LEC_DIR)/synth/job.yaml,$(LEC_DIR)/reference.v,$(SYNTH_NETLIST),$(LEC_DIR)/synth)
	@echo "equivalence: $(@D)/eqcheck.log"
	@$(call run_lec,$(LEC_DIR)/synth/job.yaml,$(LEC_DIR)/synth)
	@touch $@

# The scan outputs come off a copy of the netlist too, where they are wires of
# the last flop in each chain: $(call lec_scan_netlist,stage,netlist)
define lec_scan_netlist
@rm -f $@
@perl -0777 -pe 's{\A(.*?\);)}{my $$h = $$1; $$h =~ s/,\s*scan_out\b(?=\s*[,)])//; $$h =~ s/\bscan_out\s*,\s*//; $$h}se; \
  s/^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out;/$$1wire$$2 scan_out;/m' \
  $(2) > $(LEC_DIR)/$(1)/netlist.v
@$(call lec_job,$(LEC_DIR)/$(1)/job.yaml,$(LEC_DIR)/reference_noscan.v,$(LEC_DIR)/$(1)/netlist.v,$(LEC_DIR)/$(1))
@echo "equivalence: $(@D)/eqcheck.log"
@$(call run_lec,$(LEC_DIR)/$(1)/job.yaml,$(LEC_DIR)/$(1))
@touch $@
endef

$(LEC_DIR)/place/passed: $(LEC_DIR)/place/inputs.sha256
	$(call lec_scan_netlist,place,$(PLACED_NETLIST))

# The final netlist of a release is proved against its RTL as well.
$(LEC_DIR)/final/inputs.sha256: $(FINAL_NETLIST) $(LEC_DIR)/reference_noscan.v tools/eqcheck.yaml.in FORCE
	@test -n "$(FINAL_NETLIST)" || { echo "no final netlist: the layout stages define none" >&2; exit 1; }
	$(call write_stamp,$(filter-out FORCE,$^),$(LEC_BUDGET))

$(LEC_DIR)/final/passed: $(LEC_DIR)/final/inputs.sha256
	$(call lec_scan_netlist,final,$(FINAL_NETLIST))

.PHONY: lec-final
lec-final: $(LEC_DIR)/final/passed

# ==============================================================================
# Machine check
# ==============================================================================

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(PNR) $(SIMULATOR) $(EQUIVALENCE) signoff openroad python3 sha256sum patch cmp; do \
	  command -v $$tool > /dev/null || { echo "missing on this machine: $$tool" >&2; exit 1; }; \
	done
	@$(SYNTHESIS) --version && $(PNR) --version && $(EQUIVALENCE) --version

# ==============================================================================
# Comparison of two synthesized netlists
# ==============================================================================

# Registers are paired by name, so a difference names each register whose
# next state differs; only that answer (exit 1) is taken.
# $(call compare_netlists,golden,candidate,hints,out folder[,clock gate list])
define compare_netlists
@mkdir -p $(4)
@cp $(1) $(4)/golden.v
@cp $(2) $(4)/candidate.v
@sed -e 's|@TOP@|$(TOP)|g' \
  -e 's|@GOLDEN@|$(call in_build,$(4))/golden.v|g' \
  -e 's|@CANDIDATE@|$(call in_build,$(4))/candidate.v|g' \
  -e 's|@BOXES@|$(call in_build,$(LEC_DIR))/reference.v.boxes|g' \
  -e 's|@HINTS@|$(call in_build,$(3))|g' \
  -e 's|@OUT@|$(call in_build,$(4))|g' \
  -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" \
  -e 's|@THREADS@|$(LEC_THREADS)|g' \
  -e 's|@BUDGET@|$(LEC_BUDGET)|g' \
  tools/compare.yaml.in > $(4)/job.yaml
@echo "comparison: $(4)/eqcheck.log"
@cd $(LEC_ROOT) && $(EQUIVALENCE) --config $(call in_build,$(4))/job.yaml > $(call in_build,$(4))/eqcheck.out 2>&1; \
  status=$$?; tail -n 1 $(call in_build,$(4))/eqcheck.out; \
  if [ $$status -ne 1 ]; then echo "comparison: exit $$status, where only a difference (1) is an answer" >&2; exit 1; fi
@python3 tools/compare_registers.py --report $(4)/report.json --log $(4)/eqcheck.log --out $@ $(if $(5),--gates $(5))
endef
