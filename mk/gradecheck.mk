# the speed grade's abstracts against the release's, so that the grade drops into the same chip floorplan: the
# top's outline, pins and notch pin order, and each partition's outline (make GRADE=1ghz grade-pins-check)

ifneq ($(filter grade-pins-check grade-pins-check-fault,$(MAKECMDGOALS)),)
ifeq ($(GRADE),)
$(error grade-pins-check compares a speed grade with the release: give GRADE, as in make GRADE=1ghz grade-pins-check)
endif
endif

release_lef = $(release_build)/$(1)/views/$(1).lef
grade_lef = $(BUILD)/$(1)/views/$(1).lef
grade_lefs = $(foreach level,$(LEVELS),$(call grade_lef,$(level)))

grade_pins_run = $(PYTHON) checks/grade_pins.py --order $(top_flow)/notch_pin_order.txt \
  --top $(top):$(call release_lef,$(top)):$(or $(1),$(call grade_lef,$(top))) \
  $(foreach partition,$(PARTITIONS),\
  --partition $(partition):$(call release_lef,$(partition)):$(call grade_lef,$(partition)))

.PHONY: grade-pins-check grade-pins-check-fault release-views

# the release's abstracts, built by the release's own rules
release-views:
	@$(MAKE) --no-print-directory VARIANT= GRADE= views $(top)-views

grade-pins-check: $(grade_lefs) release-views
	@$(grade_pins_run)

# the same check on a copy of the grade's top abstract with the second credit return moved one pin pitch up,
# onto the third's track, and the status valid moved one pin pitch east
grade_pins_fault_dir = $(check_dir)/grade-pins-fault

grade_pins_move = $$1 == "PIN" {pin = $$2} $$1 == "END" && $$2 == pin {pin = ""} \
  pin == "bm_rx_data[0]" && $$1 == "RECT" {$$3 = sprintf("%.4f", $$3 + pitch); $$5 = sprintf("%.4f", $$5 + pitch); \
  pin = ""} \
  pin == "stat_valid" && $$1 == "RECT" {$$2 = sprintf("%.4f", $$2 + pitch); $$4 = sprintf("%.4f", $$4 + pitch); \
  pin = ""} \
  {print}

grade-pins-check-fault: $(grade_lefs)
	@mkdir -p $(grade_pins_fault_dir)
	@pitch=$$(awk '$$1 == "set" && $$2 == "pin_pitch" {print $$3}' $(top_flow)/settings.tcl); \
	  [ -n "$$pitch" ] || { echo "$(top_flow)/settings.tcl sets no pin_pitch"; exit 1; }; \
	  awk -v pitch=$$pitch '$(grade_pins_move)' $(call grade_lef,$(top)) > $(grade_pins_fault_dir)/$(top).lef
	@if $(call grade_pins_run,$(grade_pins_fault_dir)/$(top).lef) > $(grade_pins_fault_dir)/check.log; then \
	  echo "the check passed on two moved pins, see $(grade_pins_fault_dir)/check.log"; false; fi
	@grep -E '^$(top) pins: .*bm_rx_data\[0\] moved .*stat_valid moved .* FAIL$$' $(grade_pins_fault_dir)/check.log \
	  && grep -E '^$(top) notch west side: .*bm_rx_data\[0\].* FAIL$$' $(grade_pins_fault_dir)/check.log \
	  || { echo "no line of $(grade_pins_fault_dir)/check.log names both moved pins and the west side out of order"; \
	  exit 1; }
