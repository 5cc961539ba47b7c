# release 1.4's sign-off and release files for the deep-context derivative (make VARIANT=deep, under build/deep)

ifeq ($(VARIANT),deep)

# sign-off: both partitions side by side, then the top, whose levels check reads their runs; then the own checks,
# the spare checks, the abstract check against the release's top, the planted faults of all three, and the
# earlier releases' final DEFs. The top's pin-order check starts from the release's final layout, which
# release-defs builds.
.PHONY: deep-signoff deep-faults
deep-signoff: final views $(top)-final $(top)-views release-defs $(deep_src)/assembled
	@status=0; \
	  $(MAKE) -k -j 2 $(foreach level,$(PARTITIONS),signoff-$(level)) || status=1; \
	  $(MAKE) signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) spares-check-all || status=1; \
	  $(MAKE) deep-abstract-check || status=1; \
	  $(MAKE) deep-faults || status=1; \
	  $(MAKE) release-defs-check || status=1; \
	  exit $$status

deep-faults:
	@status=0; \
	  $(MAKE) own-checks-faults || status=1; \
	  $(MAKE) spares-check-all-fault || status=1; \
	  $(MAKE) deep-abstract-check-fault || status=1; \
	  exit $$status

# abstract of the derivative's top against the release's: pins, layers, shapes, edges and order, and the L
deep_abstract_lef := $(top_dir)/views/$(top).lef
deep_abstract_run = $(PYTHON) checks/compact_abstract.py --macro $(top) --label $(top)_deep \
  --release $(call release_lef,$(top)) --compact $(or $(1),$(deep_abstract_lef)) \
  --order $(top_flow)/notch_pin_order.txt

.PHONY: deep-abstract-check deep-abstract-check-fault

deep-abstract-check: $(deep_abstract_lef) release-views
	@$(deep_abstract_run)

# bad copies: two neighbouring buffer-manager pins on the notch's south side with their rectangles exchanged, so
# that both the release's order and the listed order are broken, and the obstructions' notch widened to 0.40
# of the width
deep_abstract_fault_dir = $(check_dir)/deep-abstract-fault
deep_abstract_first := bm_tx_data[3]
deep_abstract_second := bm_tx_data[4]
deep_abstract_notch := 0.4000
deep_abstract_pattern = $(subst ],\],$(subst [,\[,$(1)))
deep_abstract_pins := $(foreach pin,$(deep_abstract_first) $(deep_abstract_second),.*$(call deep_abstract_pattern,$(pin)))
deep_abstract_swap_line = ^$(top)_deep notch south side order: 2 of $(deep_abstract_pins) .*out of the listed order.* FAIL$$
deep_abstract_notch_line = ^$(top)_deep notch: .* $(deep_abstract_notch) of the width .* FAIL$$

# The LEF is read twice, the first time to keep both pins' rectangles.
deep_abstract_swap = NR == FNR && $$1 == "PIN" {pin = $$2} \
  NR == FNR && $$1 == "RECT" && (pin == first || pin == second) {shape[pin] = $$0; count[pin]++} \
  NR == FNR {next} \
  $$1 == "PIN" {pin = $$2} \
  $$1 == "END" && $$2 == pin {pin = ""} \
  $$1 == "RECT" && pin == first {$$0 = shape[second]} \
  $$1 == "RECT" && pin == second {$$0 = shape[first]} \
  {print} \
  END {if (count[first] != 1 || count[second] != 1) exit 1}

deep_abstract_stretch = $$1 == "SIZE" {width = $$2; shift = (notch - 0.35) * $$2} \
  $$1 == "OBS" {inside = 1} \
  inside && $$1 == "END" {inside = 0} \
  inside && $$1 == "RECT" && $$4 < width - 0.0005 {$$4 = sprintf("%.4f", $$4 - shift); edited++} \
  {print} \
  END {if (!edited) exit 1}

deep-abstract-check-fault: $(deep_abstract_lef) release-views
	@mkdir -p $(deep_abstract_fault_dir)
	@awk -v first='$(deep_abstract_first)' -v second='$(deep_abstract_second)' '$(deep_abstract_swap)' \
	  $(deep_abstract_lef) $(deep_abstract_lef) > $(deep_abstract_fault_dir)/swap.lef \
	  || { echo "$(deep_abstract_first) and $(deep_abstract_second) do not have one rectangle each"; exit 1; }
	@awk -v notch=$(deep_abstract_notch) '$(deep_abstract_stretch)' $(deep_abstract_lef) \
	  > $(deep_abstract_fault_dir)/notch.lef || { echo "$(deep_abstract_lef) has no notch obstruction"; exit 1; }

	@if $(call deep_abstract_run,$(deep_abstract_fault_dir)/swap.lef) > $(deep_abstract_fault_dir)/swap.log; \
	  then echo "the check passed on two swapped pins, see $(deep_abstract_fault_dir)/swap.log"; false; fi
	@line=$$(grep -E '$(deep_abstract_swap_line)' $(deep_abstract_fault_dir)/swap.log) \
	  || { echo "no line of $(deep_abstract_fault_dir)/swap.log names both swapped pins"; exit 1; }; \
	  echo "$(deep_abstract_first) and $(deep_abstract_second) swapped on the notch's south side, the check fails: $$line"

	@if $(call deep_abstract_run,$(deep_abstract_fault_dir)/notch.lef) > $(deep_abstract_fault_dir)/notch.log; \
	  then echo "the check passed on a widened notch, see $(deep_abstract_fault_dir)/notch.log"; false; fi
	@line=$$(grep -E '$(deep_abstract_notch_line)' $(deep_abstract_fault_dir)/notch.log) \
	  || { echo "no line of $(deep_abstract_fault_dir)/notch.log gives the widened notch"; exit 1; }; \
	  echo "notch widened to $(deep_abstract_notch) of the width, the check fails: $$line"

# hand-off: every level's views, netlists, extraction and GDS, with the spare lists, in build/deep/handoff/deep
.PHONY: handoff
handoff:
	@$(MAKE) handoff-variant handoff_variant=deep

# pin positions of the derivative's top on every edge beside the release's, for the integration notes
.PHONY: deep-pin-positions
deep-pin-positions: $(top_dir)/views/$(top).lef release-views
	$(PYTHON) flow/pin_positions.py --macro $(top) --release $(call release_lef,$(top)) \
	  --derivative $(top_dir)/views/$(top).lef --column Derivative --design "deep-context derivative" \
	  --target "make VARIANT=deep deep-pin-positions" > doc/integration_1_4_pins.rst.new
	mv doc/integration_1_4_pins.rst.new doc/integration_1_4_pins.rst

# the derivative against release 1.3's compact outline, from both builds' whole sign-off runs and own checks
deep_table_record := runs/deep_table.txt
.PHONY: deep-table
deep-table:
	@{ echo "# generated by make VARIANT=deep deep-table (flow/compact_table.py) from the whole sign-off runs and own checks of release 1.3's compact outline (build/compact) and of the deep-context derivative ($(BUILD))"; \
	  $(PYTHON) flow/compact_table.py --before "1.3 compact:build/compact" --after "1.4 deep:$(BUILD)" --macros \
	  --conflict-rate; } > $(deep_table_record).new || { rm -f $(deep_table_record).new; exit 1; }
	@mv $(deep_table_record).new $(deep_table_record)
	@cat $(deep_table_record)

endif
