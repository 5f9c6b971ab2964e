# Workload power at a stage of the flow

ESTIMATE := $(CHECKS)/estimate
WORKLOAD := $(CHECKS)/workload
ESTIMATE_THREADS := 4
WORKLOAD_DUMP := scripts/workload_dump.sv

# Port dump of the workload run on the RTL of any design description
WORKLOAD_DESIGN ?= designs/txbf_top.json
WORKLOAD_VCD ?= $(WORKLOAD)/$(basename $(notdir $(WORKLOAD_DESIGN))).vcd

.PHONY: workload-vcd power-estimate power-estimate-bad

workload-vcd:
	WORKLOAD_THREADS=$(ESTIMATE_THREADS) tools/workload_vcd.sh $(WORKLOAD_DESIGN) $(WORKLOAD_VCD) $(WORKLOAD_DUMP)

# A level's build folder names its settings, its workload and, for a top, its tiles' views. A
# tile's folder is paired with the top of the same name; the element mask's top has release
# 1.0's settings and tile.
LEVEL ?= txbf_tile
STAGE ?= 5_2_groute
estimate_settings_txbf_top_element_mask := txbf_top
estimate_workload_txbf_top_element_mask := txbf_top_element_mask
estimate_tile_views_txbf_top_element_mask := $(TILE)/views
ESTIMATE_SETTINGS ?= $(or $(estimate_settings_$(LEVEL)),$(LEVEL))
ESTIMATE_VCD ?= $(WORKLOAD)/$(or $(estimate_workload_$(LEVEL)),$(subst txbf_tile,txbf_top,$(ESTIMATE_SETTINGS))).vcd
ESTIMATE_TILE_VIEWS ?= $(or $(estimate_tile_views_$(LEVEL)),$(BUILD)/$(subst txbf_top,txbf_tile,$(LEVEL))/views)

# The level's run in the bench: the bench's top and the instance that its description names
ESTIMATE_SCOPE ?= $(shell python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; \
  print("/".join([b["top"]] + b.get("instance", "dut").split(".")))' designs/$(ESTIMATE_SETTINGS).json)

# Estimate of a level at a stage: build folder, stage, dump, scope, work folder, output stem.
# The activity comes from the workload's ports played through the stage's netlist, and the
# power from the timer of the open flow, which prices the flops' clock pins as sign-off does.
power_estimate = ( rm -rf $(strip $(5)) $(strip $(6)).rpt $(strip $(6)).tsv && mkdir -p $(strip $(5)) && \
  python3 -B scripts/vcd_activity.py --vcd $(strip $(3)) --scope $(strip $(4)) --out $(strip $(5))/vcd_activity.tsv && \
  FLOW_LEVEL=$(ESTIMATE_SETTINGS) FLOW_BUILD=$(BUILD)/$(strip $(1)) FLOW_TILE_VIEWS=$(ESTIMATE_TILE_VIEWS) \
  FLOW_THREADS=$(ESTIMATE_THREADS) ESTIMATE_STAGE=$(strip $(2)) ESTIMATE_VCD=$(strip $(3)) \
  ESTIMATE_SCOPE=$(strip $(4)) ESTIMATE_WORK=$(strip $(5)) $(PNR_READ) tools/power_estimate.tcl && \
  ESTIMATE_WORK=$(strip $(5)) ESTIMATE_OUT=$(strip $(6)) ESTIMATE_NAME="$(strip $(1)) $(strip $(2))" \
  openroad -no_splash -threads $(ESTIMATE_THREADS) -exit scripts/power_report.tcl )

# make power-estimate LEVEL=txbf_tile STAGE=4_2_place writes build/checks/estimate/txbf_tile_4_2_place.rpt
# and .tsv. The stage is a database of the level's folder, or final.
power-estimate: $(ESTIMATE_VCD)
	mkdir -p $(ESTIMATE)
	$(call power_estimate,$(LEVEL),$(STAGE),$(ESTIMATE_VCD),$(ESTIMATE_SCOPE),$(ESTIMATE)/$(LEVEL)_$(STAGE), \
	  $(ESTIMATE)/$(LEVEL)_$(STAGE)) 2>&1 | tee $(ESTIMATE)/$(LEVEL)_$(STAGE).log

# Dump of a block description by its name, from designs/ or a patched copy's own folder. Its
# stamp holds the description, its RTL and bench, and is rewritten only when one changes.
workload_design = $$(for file in designs/$*.json $(BUILD)/$*/src/designs/$*.json; do \
  if [ -f $$file ]; then echo $$file; break; fi; done)
workload_sources = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(1))

.PRECIOUS: $(WORKLOAD)/%.inputs $(WORKLOAD)/%.vcd

$(WORKLOAD)/%.inputs: FORCE
	@design=$(workload_design); test -n "$$design" || { echo "workload: no design description $*"; exit 1; }; \
	  $(call stamp,$@,$$design $(call workload_sources,$$design) $(WORKLOAD_DUMP) tools/workload_vcd.sh,)

$(WORKLOAD)/%.vcd: $(WORKLOAD)/%.inputs
	WORKLOAD_THREADS=$(ESTIMATE_THREADS) tools/workload_vcd.sh $(workload_design) $@ $(WORKLOAD_DUMP)

# The tile's estimate must fail on an empty dump, on a dump without the tile's scope and on a
# dump that lacks the tile's clock, rather than report the power of a quiet netlist
ESTIMATE_BAD := $(ESTIMATE)/bad
estimate_bad = $(call power_estimate,txbf_tile,4_2_place,$(ESTIMATE_BAD)/$(1).vcd,txbf_tb/dut/u_tile0, \
  $(ESTIMATE_BAD)/$(1),$(ESTIMATE_BAD)/$(1))

power-estimate-bad: ESTIMATE_SETTINGS := txbf_tile
power-estimate-bad: $(WORKLOAD)/txbf_top.vcd
	mkdir -p $(ESTIMATE_BAD)
	: > $(ESTIMATE_BAD)/empty.vcd
	sed 's/^\$$scope module u_tile0 \$$end/$$scope module u_tile9 $$end/' $< > $(ESTIMATE_BAD)/scope.vcd
	awk '/^\$$scope module u_tile0 /{inside = 1} inside && / clk \$$end/{inside = 0; next} {print}' $< \
	  > $(ESTIMATE_BAD)/clock.vcd
	$(call expect_failure,$(call estimate_bad,empty),$(ESTIMATE_BAD)/empty,so no dump)
	$(call expect_failure,$(call estimate_bad,scope),$(ESTIMATE_BAD)/scope,no variable at or below the scope)
	$(call expect_failure,$(call estimate_bad,clock),$(ESTIMATE_BAD)/clock,input ports are not in the dump)
