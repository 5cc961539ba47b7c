# the per-source ceiling as an ECO of the frozen design. The frozen RTL and bench stay as they are, and the
# ECO's patches are applied to copies in build/eco, which the ECO's synthesis, bench and sign-off read.

eco_dir := $(BUILD)/eco
eco_patches := eco/rtl.patch eco/bench.patch

.PHONY: eco eco-rtl eco-bench bench-eco

# patched copies
# every file of rtl/ and tb/ is copied afresh and patched, so that a change on either side reaches the copy
eco_rtl_sources := $(sort $(wildcard rtl/*/*.sv rtl/models/*.v))
eco_bench_sources := $(sort $(wildcard tb/*.sv))

$(eco_dir)/rtl/digest: $(eco_rtl_sources) eco/rtl.patch FORCE
	$(call digest,patch rtl)

$(eco_dir)/rtl/patched: $(eco_dir)/rtl/digest
	@rm -rf $(eco_dir)/rtl/rtl && mkdir -p $(eco_dir)/rtl && cp -r rtl $(eco_dir)/rtl/
	@patch -s -p1 -d $(eco_dir)/rtl --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(eco_dir)/bench/digest: $(eco_bench_sources) eco/bench.patch FORCE
	$(call digest,patch bench)

$(eco_dir)/bench/patched: $(eco_dir)/bench/digest
	@rm -rf $(eco_dir)/bench/tb && mkdir -p $(eco_dir)/bench && cp -r tb $(eco_dir)/bench/
	@patch -s -p1 -d $(eco_dir)/bench --no-backup-if-mismatch < eco/bench.patch
	@touch $@

eco-rtl: $(eco_dir)/rtl/patched
eco-bench: $(eco_dir)/bench/patched

# file lists of the ECO design, from the design files with the copies in place of the sources
eco_rtl = $(patsubst rtl/%,$(eco_dir)/rtl/rtl/%,$(1))
eco_tb = $(patsubst tb/%,$(eco_dir)/bench/tb/%,$(1))

rtl_granule_manager_eco := $(call eco_rtl,$(rtl_granule_manager))

# bench runs of the ECO design: the frozen runs, the eviction and freelist runs on their programs under the
# ceiling, and the ceiling run
eco_bench_runs := basic refusals eviction,case_file=tests/cases/eviction_ceiling.hex \
  freelist,case_file=tests/cases/freelist_ceiling.hex backpressure reset latency workload single_slice \
  random,seed=2 random,seed=9 ceiling
eco_bench_list := $(eco_dir)/bench/files.f

$(eco_bench_list): design.json $(eco_dir)/rtl/patched $(eco_dir)/bench/patched
	@$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  | sed 's#^rtl/#$(eco_dir)/rtl/rtl/#; s#^tb/#$(eco_dir)/bench/tb/#' > $@
	@for m in $(eco_dir)/rtl/rtl/models/*.v; do echo $$m; done >> $@

bench-eco: $(eco_bench_list)
	@failed=0; for run in $(eco_bench_runs); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  log=$(eco_dir)/bench/$$(echo $$run | cut -d, -f1)$$(echo $$run | grep -o 'seed=[0-9]*' | sed 's/seed=/_/').log; \
	  $(run_simulation) -f $(eco_bench_list) --top sabarmati_tb $$args +period_ns=1.12 > $$log 2>&1; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench-eco $$run: pass"; else echo "bench-eco $$run: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed
