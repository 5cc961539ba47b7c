# release 1.3's compact top abstract against the release's, so that the compact top takes the same place in
# the chip floorplan: the pins, their edges and order, and the L outline (make VARIANT=compact compact-abstract-check)

ifeq ($(VARIANT),compact)

compact_abstract_lef := $(top_dir)/views/$(top).lef
compact_abstract_run = $(PYTHON) checks/compact_abstract.py --macro $(top) --label $(top)_compact \
  --release $(call release_lef,$(top)) --compact $(or $(1),$(compact_abstract_lef)) \
  --order $(top_flow)/notch_pin_order.txt

.PHONY: compact-abstract-check compact-abstract-check-fault

compact-abstract-check: $(compact_abstract_lef) release-views
	@$(compact_abstract_run)

# the same check on two copies of the compact abstract: two neighbouring west edge pins with their rectangles
# exchanged, and the obstructions' notch widened to 0.40 of the width
compact_abstract_fault_dir = $(check_dir)/compact-abstract-fault
compact_abstract_first := desc_data[3]
compact_abstract_second := desc_data[4]
compact_abstract_notch := 0.4000
compact_abstract_pattern = $(subst ],\],$(subst [,\[,$(1)))
compact_abstract_swapped := $(compact_abstract_first) $(compact_abstract_second)
compact_abstract_pins := $(foreach pin,$(compact_abstract_swapped),.*$(call compact_abstract_pattern,$(pin)))
compact_abstract_swap_line = ^$(top)_compact west edge order: 2 of $(compact_abstract_pins) .* FAIL$$
compact_abstract_notch_line = ^$(top)_compact notch: .* $(compact_abstract_notch) of the width .* FAIL$$

compact_abstract_swap = NR == FNR && $$1 == "PIN" {pin = $$2} \
  NR == FNR && $$1 == "RECT" && (pin == first || pin == second) {shape[pin] = $$0; count[pin]++} \
  NR == FNR {next} \
  $$1 == "PIN" {pin = $$2} \
  $$1 == "END" && $$2 == pin {pin = ""} \
  $$1 == "RECT" && pin == first {$$0 = shape[second]} \
  $$1 == "RECT" && pin == second {$$0 = shape[first]} \
  {print} \
  END {if (count[first] != 1 || count[second] != 1) exit 1}

compact_abstract_stretch = $$1 == "SIZE" {width = $$2; shift = (notch - 0.35) * $$2} \
  $$1 == "OBS" {inside = 1} \
  inside && $$1 == "END" {inside = 0} \
  inside && $$1 == "RECT" && $$4 < width - 0.0005 {$$4 = sprintf("%.4f", $$4 - shift); edited++} \
  {print} \
  END {if (!edited) exit 1}

compact-abstract-check-fault: $(compact_abstract_lef) release-views
	@mkdir -p $(compact_abstract_fault_dir)
	@awk -v first='$(compact_abstract_first)' -v second='$(compact_abstract_second)' '$(compact_abstract_swap)' \
	  $(compact_abstract_lef) $(compact_abstract_lef) > $(compact_abstract_fault_dir)/swap.lef \
	  || { echo "$(compact_abstract_first) and $(compact_abstract_second) do not have one rectangle each"; exit 1; }
	@awk -v notch=$(compact_abstract_notch) '$(compact_abstract_stretch)' $(compact_abstract_lef) \
	  > $(compact_abstract_fault_dir)/notch.lef || { echo "$(compact_abstract_lef) has no notch obstruction"; exit 1; }

	@if $(call compact_abstract_run,$(compact_abstract_fault_dir)/swap.lef) > $(compact_abstract_fault_dir)/swap.log; \
	  then echo "the check passed on two swapped pins, see $(compact_abstract_fault_dir)/swap.log"; false; fi
	@line=$$(grep -E '$(compact_abstract_swap_line)' $(compact_abstract_fault_dir)/swap.log) \
	  || { echo "no line of $(compact_abstract_fault_dir)/swap.log names both swapped pins"; exit 1; }; \
	  echo "$(compact_abstract_first) and $(compact_abstract_second) swapped on the west edge, the check fails: $$line"

	@if $(call compact_abstract_run,$(compact_abstract_fault_dir)/notch.lef) > $(compact_abstract_fault_dir)/notch.log; \
	  then echo "the check passed on a widened notch, see $(compact_abstract_fault_dir)/notch.log"; false; fi
	@line=$$(grep -E '$(compact_abstract_notch_line)' $(compact_abstract_fault_dir)/notch.log) \
	  || { echo "no line of $(compact_abstract_fault_dir)/notch.log gives the widened notch"; exit 1; }; \
	  echo "notch widened to $(compact_abstract_notch) of the width, the check fails: $$line"

endif
