# testbench, sign-off checks of the sources and the placed levels, and what CI runs

SIGNOFF ?= signoff
comma := ,
bench_runs := basic refusals eviction freelist backpressure reset latency workload single_slice random,seed=2 random,seed=9

.PHONY: model-check bench function-check early-check ci

# reference model
model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.cases --check
	$(PYTHON) -m model.cases --check --deep

# every bench run in the four-state simulator
bench_file_list := $(BUILD)/bench/files.f

$(bench_file_list): design.json
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	@for m in rtl/models/*.v; do echo $$m; done >> $@

# the granule manager's own bench, which sign-off counts for its mutants as an extra bench
granule_bench_runs := link_banks
granule_bench_file_list := $(BUILD)/bench/granule_manager.f

$(granule_bench_file_list): designs/granule_manager.json
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('designs/granule_manager.json')); print('\n'.join(d['files']))" > $@
	@for m in rtl/models/*.v; do echo $$m; done >> $@
	@echo tb/granule_manager_tb.sv >> $@

bench_run = log=$(BUILD)/bench/$(2).log; \
	  $(run_simulation) -f $(1) --top $(3) $$(echo "+test=$(2)" | sed 's/,/ +/g') +period_ns=$(period_ns) > $$log 2>&1; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench $(2): pass"; else echo "bench $(2): FAIL ($$log)"; failed=1; fi

bench: $(bench_file_list) $(granule_bench_file_list)
	@failed=0; \
	for run in $(bench_runs); do $(call bench_run,$(bench_file_list),$$run,sabarmati_tb); done; \
	for run in $(granule_bench_runs); do $(call bench_run,$(granule_bench_file_list),$$run,granule_manager_tb); done; \
	exit $$failed

# sign-off checks on the sources, one output folder per level; mutants are drawn over every module at the top,
# and coverage of every module is measured there from RTL freeze on
function_checks_context_slice := lock,design,bench
function_checks_granule_manager := lock,design,bench
# mutants and coverage judge the RTL, which a speed grade shares with the release, so a grade's run leaves them out;
# the deep-context derivative and release 1.6's mended designs have RTL of their own, and their runs draw them
# over that
function_checks_sabarmati_ree := lock,design,bench$(if $(filter-out deep eco_mend compact_mend deep_mend,$(VARIANT)),,$(comma)mutants$(comma)coverage)
function_command = $(SIGNOFF) run signoff/$(1)$(grade_suffix).toml -j $(THREADS) --only $(function_checks_$(1)) --out $(BUILD)/signoff-function/$(1)

function-check:
	$(call function_command,context_slice)
	$(call function_command,granule_manager)
	$(call function_command,sabarmati_ree)

# constraints and taps of every placed level
early_command = $(SIGNOFF) run signoff/$(1)$(grade_suffix).toml -j $(THREADS) --early $(BUILD)/$(1)/place/$(1).def --out $(BUILD)/signoff-early/$(1)

early-check: context_slice-place granule_manager-place sabarmati_ree-place views
	$(call early_command,context_slice)
	$(call early_command,granule_manager)
	$(call early_command,sabarmati_ree)

ci: model-check function-check context_slice-place equivalence early-check bump-check layout-check layout-check-fault

# CI of the 1 GHz grade: its configurations' lock, design and bench checks, every level through placement and the
# top's abstract held to the release's
.PHONY: ci-grade
ci-grade:
	$(MAKE) GRADE=1ghz function-check eco-function-check early-check grade-pins-check

ci: ci-grade
