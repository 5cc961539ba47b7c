# spare islands of one level against the plan, and the same check on broken copies of that level's DEF
# (make VARIANT=spare SPARES_LEVEL=granule_manager SPARES_SHARE=1.5:2.5 spares-check)

PYTHON ?= python3
BUILD ?= build

SPARES_LEVEL ?= granule_manager
SPARES_DEF ?= $(BUILD)/$(SPARES_LEVEL)/final/$(SPARES_LEVEL).def
spares_plan := INVx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 \
  OAI21x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1 \
  TIEHIx1_ASAP7_75t_R:1
spares_comma := ,
spares_space := $(subst x,,x x)
SPARES_MIX ?= $(subst $(spares_space),$(spares_comma),$(strip $(spares_plan)))
SPARES_REACH ?= 30
SPARES_SHARE ?=
SPARES_ISLANDS_MIN ?=
SPARES_LEFS ?= $(CELL_LEFS) $(foreach memory,$(memories_$(SPARES_LEVEL)),$(lef_dir)/$(memory).lef)

spares_dir := $(BUILD)/checks/spares
spares_fault_dir := $(BUILD)/checks/spares-fault

# the third argument, where given, is the least number of islands
spares_run = $(PYTHON) checks/spares.py --def $(1) $(foreach lef,$(SPARES_LEFS),--lef $(lef)) --level $(SPARES_LEVEL) \
  --mix "$(SPARES_MIX)" --reach $(SPARES_REACH) --share "$(SPARES_SHARE)" \
  $(if $(or $(3),$(SPARES_ISLANDS_MIN)),--islands-min $(or $(3),$(SPARES_ISLANDS_MIN))) --report $(2)

spares_given = [ -n "$(SPARES_SHARE)" ] || { echo "give SPARES_SHARE as PCT-MIN:PCT-MAX, the planned spare share"; \
  exit 1; }; [ -n "$(strip $(SPARES_LEFS))" ] || { echo "give SPARES_LEFS, the cell LEFs"; exit 1; }

.PHONY: spares-check spares-check-fault

spares-check: $(SPARES_DEF)
	@$(spares_given)
	@mkdir -p $(spares_dir)
	@$(call spares_run,$(SPARES_DEF),$(spares_dir)/$(SPARES_LEVEL).tsv)

# bad copies
# A copy leaves out every component whose name matches drop, with its net connections, and gives COMPONENTS its
# new count. It reads the DEF twice, the first time to count what it leaves out.
spares_drop = FNR == 1 {pass++} \
  $$1 == "COMPONENTS" {section = 1} $$1 == "END" && $$2 == "COMPONENTS" {section = 0} \
  $$1 == "NETS" {nets = 1} $$1 == "END" && $$2 == "NETS" {nets = 0} \
  section && $$1 == "-" {skip = ($$2 ~ ("^" drop "$$"))} \
  pass == 1 {if (section && $$1 == "-" && skip) dropped++; next} \
  $$1 == "COMPONENTS" {print "COMPONENTS", $$2 - dropped, ";"; next} \
  section && skip {next} \
  nets {gsub("[(] " drop " [^ )]+ [)] ?", "")} \
  {print}

# the first spare of one master takes another master of the same width and pins
spares_rename_from ?= NAND2x1_ASAP7_75t_R
spares_rename_to ?= NOR2x1_ASAP7_75t_R

spares_rename = $$1 == "COMPONENTS" {section = 1} $$1 == "END" && $$2 == "COMPONENTS" {section = 0} \
  section && !done && $$1 == "-" && $$2 ~ /^spare_i[0-9][0-9][0-9]_[0-9][0-9]$$/ && $$3 == from \
  {$$3 = to; done = 1; print $$2 > renamed} \
  {print}

# the island that stands farthest from its nearest neighbour among those that registers are nearest to
spares_isolated = NR > 1 {number[NR] = $$1; x[NR] = $$3; y[NR] = $$4; registers[NR] = $$5} \
  END {for (i in number) {if (!registers[i]) continue; gap = -1; \
  for (j in number) {if (i == j) continue; d = sqrt((x[i] - x[j]) ^ 2 + (y[i] - y[j]) ^ 2); \
  if (gap < 0 || d < gap) gap = d}; if (gap > best) {best = gap; island = number[i]}}; print island}

# One missing island leaves its registers within reach of its neighbours where islands stand closer than the
# reach, so the reach is tested on a copy without every island within twice the reach of one island. That
# island is the one with the fewest such neighbours, and its registers are then farther than the reach from
# every island that is left.
spares_region = NR > 1 {number[NR] = $$1; x[NR] = $$3; y[NR] = $$4; registers[NR] = $$5} \
  END {fewest = -1; for (i in number) {if (!registers[i]) continue; near = ""; count = 0; \
  for (j in number) if (sqrt((x[i] - x[j]) ^ 2 + (y[i] - y[j]) ^ 2) < 2 * reach) {near = near "|" number[j]; count++}; \
  if (fewest < 0 || count < fewest) {fewest = count; region = substr(near, 2)}}; print region}

# runs the check on a bad copy, which it must fail, and finds the expected lines in its output
spares_fault_run = if $(call spares_run,$(spares_fault_dir)/$(1).def,$(spares_fault_dir)/$(1).tsv,$(2)) \
  > $(spares_fault_dir)/$(1).log; then echo "the check passed $(spares_fault_dir)/$(1).def"; exit 1; fi

spares_fault_line = grep -E "$(2)" $(spares_fault_dir)/$(1).log || \
  { echo "no line of $(spares_fault_dir)/$(1).log matches $(2)"; exit 1; }

# expected lines, with the shell's island number
spares_master_line = ^$(SPARES_LEVEL) spare islands: .*island $$island has [0-9]+ $(spares_rename_from) \
  for [0-9]+ planned.* FAIL$$
spares_cell_line = ^$(SPARES_LEVEL) spare islands: .*island $$island has [0-9]+ .* for [0-9]+ planned.* FAIL$$

spares-check-fault: $(SPARES_DEF)
	@$(spares_given)
	@mkdir -p $(spares_fault_dir)
	@$(call spares_run,$(SPARES_DEF),$(spares_fault_dir)/good.tsv) > $(spares_fault_dir)/good.log || \
	  { cat $(spares_fault_dir)/good.log; echo "the check fails on $(SPARES_DEF) itself"; exit 1; }
	@grep -E ' PASS$$' $(spares_fault_dir)/good.log
	@islands=$$(awk 'NR > 1' $(spares_fault_dir)/good.tsv | wc -l); \
	  island=$$(awk -F '\t' '$(spares_isolated)' $(spares_fault_dir)/good.tsv); \
	  [ -n "$$island" ] || { echo "no island of $(spares_fault_dir)/good.tsv is nearest to a register"; exit 1; }; \
	  awk -v drop="spare_i$${island}_[0-9][0-9]" '$(spares_drop)' $(SPARES_DEF) $(SPARES_DEF) \
	  > $(spares_fault_dir)/island.def; \
	  $(call spares_fault_run,island,$$islands); \
	  $(call spares_fault_line,island,^$(SPARES_LEVEL) spare islands: .*island $$island missing.* FAIL$$)
	@region=$$(awk -F '\t' -v reach=$(SPARES_REACH) '$(spares_region)' $(spares_fault_dir)/good.tsv); \
	  [ -n "$$region" ] || { echo "no island of $(spares_fault_dir)/good.tsv is nearest to a register"; exit 1; }; \
	  awk -v drop="spare_i($$region)_[0-9][0-9]" '$(spares_drop)' $(SPARES_DEF) $(SPARES_DEF) \
	  > $(spares_fault_dir)/region.def; \
	  $(call spares_fault_run,region); \
	  $(call spares_fault_line,region,^$(SPARES_LEVEL) registers within $(SPARES_REACH) um of an island: .* FAIL$$)
	@rm -f $(spares_fault_dir)/renamed.txt; \
	  awk -v from=$(spares_rename_from) -v to=$(spares_rename_to) -v renamed=$(spares_fault_dir)/renamed.txt \
	  '$(spares_rename)' $(SPARES_DEF) > $(spares_fault_dir)/master.def; \
	  [ -s $(spares_fault_dir)/renamed.txt ] || { echo "no spare of $(SPARES_DEF) is a $(spares_rename_from)"; exit 1; }; \
	  island=$$(sed 's/^spare_i\([0-9]*\)_.*/\1/' $(spares_fault_dir)/renamed.txt); \
	  $(call spares_fault_run,master); \
	  $(call spares_fault_line,master,$(spares_master_line))
	@island=$$(awk -F '\t' 'NR == 2 {print $$1}' $(spares_fault_dir)/good.tsv); \
	  awk -v drop="spare_i$${island}_01" '$(spares_drop)' $(SPARES_DEF) $(SPARES_DEF) > $(spares_fault_dir)/cell.def; \
	  $(call spares_fault_run,cell); \
	  $(call spares_fault_line,cell,$(spares_cell_line)) && \
	  $(call spares_fault_line,cell,^$(SPARES_LEVEL) spare islands in rows: .*island $$island has a gap .* FAIL$$)
