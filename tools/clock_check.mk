# ------------------------------------------------------------------------------
# clock_check.mk : gated macro clocks checked in the bench runs
# ------------------------------------------------------------------------------
# Included by the Makefile after tools/sim.mk.

# ==============================================================================
# Settings
# ==============================================================================

# CLOCK_CHECK_SRC is a patched copy of the sources, with its own design.json.
# CLOCK_CHECK_NETLIST is a flat netlist of that copy with the macros as cells.
CLOCK_CHECK_SRC     ?=
CLOCK_CHECK_DIR     ?= $(SIM_DIR)/clock_check
CLOCK_CHECK_NETLIST ?=
CLOCK_CHECK_BENCH   ?= tb/macro_clock_check.sv

# Runs beyond the copy's bench, separated by semicolons
CLOCK_CHECK_EXTRA_RUNS ?= +test=random +seed=2;+test=saturate

# Lines that the logs must also hold, as extended regular expressions, for
# further bound checks in CLOCK_CHECK_BENCH: one in every RTL run, and one in
# every run on the RTL and on the netlist
CLOCK_CHECK_RTL_REQUIRED ?=
CLOCK_CHECK_REQUIRED     ?=

# ==============================================================================
# Runs and sources of the copy
# ==============================================================================

# The check binds into the design, which the sign-off command refuses in a
# bench. It is therefore added here and never to a copy's bench, and taken
# once should a copy's bench list it already.
ifneq ($(CLOCK_CHECK_SRC),)

clock_check_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' \
                       $(CLOCK_CHECK_SRC)/design.json 2>/dev/null)

CLOCK_CHECK_RTL    := $(call clock_check_design,design["files"])
CLOCK_CHECK_TOP    := $(call clock_check_design,[design["bench"]["top"]])
CLOCK_CHECK_PERIOD := $(call clock_check_design,[str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "clk"])
CLOCK_CHECK_TB     := $(filter-out $(addprefix %/,$(notdir $(CLOCK_CHECK_BENCH))),$(call clock_check_design,design["bench"]["files"])) \
                      $(CLOCK_CHECK_BENCH)

# One word a run, its name and plusargs joined by bars, such as
# random-seed2|+test=random|+seed=2. The copy's own cases are given to every run.
CLOCK_CHECK_RUNS := $(shell python3 -c 'import json, sys; \
  runs = [[word for word in plusargs.split() if not word.startswith("+cases=")] \
          for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
  extra = [run.split() for run in sys.argv[2].split(";") if run.split()]; \
  runs += [run for run in extra if run not in runs]; \
  name = lambda run: "-".join(word[6:] if word.startswith("+test=") else word[1:].replace("=", "") for word in run); \
  print(" ".join("|".join([name(run)] + run) for run in runs))' \
  $(CLOCK_CHECK_SRC)/design.json '$(CLOCK_CHECK_EXTRA_RUNS)' 2>/dev/null)

endif

CLOCK_CHECK_NAMES := $(foreach run,$(CLOCK_CHECK_RUNS),$(firstword $(subst |, ,$(run))))
CLOCK_CHECK_CASES  = $(CLOCK_CHECK_SRC)/tests/cases

# Plusargs of a run by its name
clock_check_args = $(wordlist 2,99,$(subst |, ,$(filter $(1)|%,$(CLOCK_CHECK_RUNS))))

CLOCK_CHECK_NETLIST_RUNS ?= $(CLOCK_CHECK_NAMES)

CLOCK_CHECK_RTL_DIR     := $(CLOCK_CHECK_DIR)/rtl
CLOCK_CHECK_NETLIST_DIR := $(CLOCK_CHECK_DIR)/netlist
CLOCK_CHECK_RTL_LOGS     = $(foreach name,$(CLOCK_CHECK_NAMES),$(CLOCK_CHECK_RTL_DIR)/$(name).log)
CLOCK_CHECK_NETLIST_LOGS = $(foreach name,$(CLOCK_CHECK_NETLIST_RUNS),$(CLOCK_CHECK_NETLIST_DIR)/$(name).log)

# The copy's own cell and macro models
CLOCK_CHECK_MODELS = $(addprefix $(CLOCK_CHECK_SRC)/,$(OWN_CELL_MODELS) tb/$(MACRO_MASTER).v)

# ==============================================================================
# One run
# ==============================================================================

# $(call clock_check_run,run command,sources): one run of the bench, logged
# with its exit status. A failed run still leaves its log, which the summary
# judges.
define clock_check_run
@mkdir -p $(@D)
@echo "clock check: $@"
@start=$$(date +%s); \
timeout --kill-after=30 $(SIM_TIMEOUT) $(1) --top $(CLOCK_CHECK_TOP) $(2) \
  $(call clock_check_args,$*) +cases=$(CLOCK_CHECK_CASES) +period_ns=$(CLOCK_CHECK_PERIOD) > $@.next 2>&1; \
status=$$?; \
echo "clock check: exit $$status after $$(( $$(date +%s) - start )) s" >> $@.next
@mv $@.next $@
endef

# ==============================================================================
# Summary
# ==============================================================================

# $(call clock_check_summary,run names,required line,required line): one line
# a run, and the passed file when every run passed its bench, exited cleanly,
# reported no missed or stray macro clock edge and holds each required line
# that is given. A line missing from a log fails its run.
define clock_check_summary
@rm -f $@
@failed=0; \
for run in $(1); do \
  log=$(@D)/$$run.log; \
  verdict=$$(grep -m1 -oE '^BENCH (PASS|FAIL)' $$log || echo 'no verdict'); \
  clocks=$$(grep -m1 '^macro clocks:' $$log || echo 'no macro clocks line'); \
  gaps=$$(grep -m1 '^BF16 chunks with a gap between beats:' $$log || echo 'no BF16 gap line'); \
  status=$$(sed -n 's/^clock check: exit \([0-9]*\) .*/\1/p' $$log); \
  result=passed; \
  if [ "$$status" != 0 ] || [ "$$verdict" != 'BENCH PASS' ] || grep -q '^BENCH FAIL' $$log \
     || ! grep -qE '^macro clocks: .*missed reads 0, stray read edges 0, .*missed writes 0, stray write edges 0$$' $$log \
     || ! grep -q '^BF16 chunks with a gap between beats: [0-9]* of [0-9]*$$' $$log \
     || { [ -n '$(2)' ] && ! grep -qE '$(2)' $$log; } \
     || { [ -n '$(3)' ] && ! grep -qE '$(3)' $$log; }; then \
    result=FAILED; failed=$$((failed + 1)); \
  fi; \
  printf '%-16s %-7s %-11s exit %-4s %s  %s\n' "$$run" "$$result" "$$verdict" "$${status:-none}" "$$clocks" "$$gaps"; \
done > $(@D)/summary.txt; \
cat $(@D)/summary.txt; \
if [ $$failed -ne 0 ]; then echo "clock check: $$failed of $(words $(1)) runs failed, $(@D)/summary.txt" >&2; exit 1; fi; \
echo "clock check: $(words $(1)) runs passed"
@touch $@
endef

clock_check_inputs = @test -n "$(CLOCK_CHECK_SRC)" || { echo "clock check: no copy of the sources (CLOCK_CHECK_SRC)" >&2; exit 1; }; \
	test -s $(CLOCK_CHECK_SRC)/design.json || { echo "clock check: $(CLOCK_CHECK_SRC)/design.json is missing" >&2; exit 1; }; \
	test -n "$(CLOCK_CHECK_NAMES)" -a -n "$(CLOCK_CHECK_PERIOD)" -a -n "$(CLOCK_CHECK_TOP)" \
	  || { echo "clock check: no runs, bench top or clk period in $(CLOCK_CHECK_SRC)/design.json" >&2; exit 1; }

clock_check_netlist = @test -n "$(CLOCK_CHECK_NETLIST)" || { echo "clock check: no netlist (CLOCK_CHECK_NETLIST)" >&2; exit 1; }

# ==============================================================================
# RTL of the copy
# ==============================================================================

$(CLOCK_CHECK_RTL_LOGS): $(CLOCK_CHECK_RTL_DIR)/%.log: $(CLOCK_CHECK_SRC)/design.json $(CLOCK_CHECK_RTL) \
                         $(CLOCK_CHECK_MODELS) $(CLOCK_CHECK_TB)
	$(clock_check_inputs)
	$(call clock_check_run,$(SIM_RTL_RUN),$(CLOCK_CHECK_MODELS) $(CLOCK_CHECK_RTL) $(CLOCK_CHECK_TB))

$(CLOCK_CHECK_RTL_DIR)/passed: $(CLOCK_CHECK_RTL_LOGS)
	$(clock_check_inputs)
	$(call clock_check_summary,$(CLOCK_CHECK_NAMES),$(CLOCK_CHECK_RTL_REQUIRED),$(CLOCK_CHECK_REQUIRED))

# ==============================================================================
# Netlist
# ==============================================================================

# The kit's cell models, as in the scan shift and unknown-state runs
$(CLOCK_CHECK_NETLIST_LOGS): $(CLOCK_CHECK_NETLIST_DIR)/%.log: $(CLOCK_CHECK_SRC)/design.json $(CLOCK_CHECK_NETLIST) \
                             $(CELL_MODELS) $(CLOCK_CHECK_TB)
	$(clock_check_inputs)
	$(clock_check_netlist)
	$(call clock_check_run,$(SIM_NETLIST_RUN),$(CELL_MODELS) $(CLOCK_CHECK_NETLIST) $(CLOCK_CHECK_TB))

$(CLOCK_CHECK_NETLIST_DIR)/passed: $(CLOCK_CHECK_NETLIST_LOGS)
	$(clock_check_inputs)
	$(clock_check_netlist)
	$(call clock_check_summary,$(CLOCK_CHECK_NETLIST_RUNS),,$(CLOCK_CHECK_REQUIRED))

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: clock-check-rtl clock-check-netlist

clock-check-rtl:     $(CLOCK_CHECK_RTL_DIR)/passed
clock-check-netlist: $(CLOCK_CHECK_NETLIST_DIR)/passed
