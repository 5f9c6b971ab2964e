# Release 1.1: the element mask as a functional change on the routed top of release 1.0

ECO := $(BUILD)/txbf_top_element_mask
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/element_mask.patch
ECO_COPIED := rtl model tb tests designs tools
ECO_DESIGN := $(ECO_SRC)/designs/txbf_top_element_mask.json
ECO_START := $(TOP)/final/txbf_top.odb
# The change's stages repeat exactly only at one thread count
ECO_THREADS := 8
ECO_STAGES := eco_netlist eco_place eco_scan eco_clock eco_route eco_repair
ECO_FILES := $(ECO)/final/txbf_top.odb $(ECO)/final/txbf_top.def $(ECO)/final/txbf_top.v $(ECO)/final/txbf_top.spef
ECO_VIEWS := $(ECO)/views/txbf_top.lef $(ECO)/views/txbf_top_slow.lib $(ECO)/views/txbf_top_typ.lib $(ECO)/views/txbf_top_fast.lib
ECO_CONFIG := signoff/txbf_top_element_mask.toml
ECO_SIGNOFF := $(SIGNOFF_OUT)/txbf_top_element_mask
# The netlist stage takes the router's own update command from a hook folder of its own
ECO_PNR_RUN = $(subst FLOW_HOOKS=tools/hooks,FLOW_HOOKS=tools/eco_hooks,$(PNR_RUN))
ECO_ENV = FLOW_LEVEL=txbf_top FLOW_BUILD=$(ECO) FLOW_TILE_VIEWS=$(TILE)/views FLOW_THREADS=$(ECO_THREADS)

.PHONY: eco eco-src eco-synth eco-check-frozen eco-picture eco-handoff

eco: $(ECO)/final/txbf_top.gds eco-check-frozen eco-picture

# Patched copy of the sources, and its design description with paths from the project's root
eco-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs: FORCE
	@$(call stamp,$@,$(ECO_PATCH) flow/eco_design.py $(sort $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)),)

$(ECO_DESIGN): $(ECO_SRC)/inputs
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	python3 -B flow/eco_design.py --design $(ECO_SRC)/designs/txbf_top.json --root $(ECO_SRC) --out $@

# Synthesis of the patched RTL with the flow's settings
eco-synth: $(ECO)/synth/txbf_top.v

$(ECO)/synth/inputs: $(ECO_DESIGN) FORCE $(TILE_VIEWS)
	@mkdir -p $(ECO)/logs
	@$(call stamp,$@,$(ECO_SRC)/inputs $(ECO_DESIGN) constraints/txbf_top.sdc \
	  tools/synth.tcl tools/tools.mk $(KIT_VIEWS) $(txbf_top_MACRO_LIBS),$(txbf_top_RESETS) $(txbf_top_BLACKBOXES))

$(ECO)/synth/txbf_top.v: $(ECO)/synth/inputs
	SYNTH_TOP=txbf_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(ECO_THREADS) SYNTH_SDC=constraints/txbf_top.sdc \
	SYNTH_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))" \
	SYNTH_RESETS="$(txbf_top_RESETS)" SYNTH_BLACKBOXES="$(txbf_top_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$(txbf_top_MACRO_LIBS)" $(SYNTH_RUN) 2>&1 | tee $(ECO)/logs/synth.log

# Target netlist: the resynthesized logic with the released chains
$(ECO)/target.v: $(ECO)/synth/txbf_top.v $(TOP)/final/txbf_top.v flow/eco_target.py
	python3 -B flow/eco_target.py --routed $(TOP)/final/txbf_top.v --synth $< --out $@ 2>&1 | tee $(ECO)/logs/target.log

# Stages on the released database, each from the checkpoint of the one before
ECO_COMMON := flow/eco_settings.tcl flow/txbf_top.cfg.tcl constraints/txbf_top.sdc $(FLOW_COMMON) $(txbf_top_VIEWS)

$(ECO)/eco_netlist.inputs: $(ECO)/target.v $(ECO_START) FORCE
	@$(call stamp,$@,$(ECO)/target.v $(ECO_START) flow/eco_netlist.tcl tools/eco_hooks/eco_update.tcl $(ECO_COMMON),)

define eco_stage
$(ECO)/$(1).inputs: $(ECO)/$(2).odb $(3) FORCE
	@$$(call stamp,$$@,$(ECO)/$(2).odb $(3) flow/$(1).tcl $$(ECO_COMMON),)
endef
$(eval $(call eco_stage,eco_place,eco_netlist))
$(eval $(call eco_stage,eco_scan,eco_place))
$(eval $(call eco_stage,eco_clock,eco_scan,$(TOP)/final/txbf_top_slow.spef))
$(eval $(call eco_stage,eco_route,eco_clock))
$(eval $(call eco_stage,eco_repair,eco_route))
$(eval $(call eco_stage,eco_final,eco_repair))

$(ECO_STAGES:%=$(ECO)/%.odb): $(ECO)/%.odb: $(ECO)/%.inputs
	@mkdir -p $(ECO)/logs
	ECO_START=$(ECO_START) ECO_START_SPEF=$(TOP)/final/txbf_top_slow.spef ECO_TARGET=$(ECO)/target.v $(ECO_ENV) $(ECO_PNR_RUN) flow/$*.tcl 2>&1 | tee $(ECO)/logs/$*.log

$(ECO_FILES) $(ECO)/eco_final.changes &: $(ECO)/eco_final.inputs
	$(ECO_ENV) $(PNR_RUN) flow/eco_final.tcl 2>&1 | tee $(ECO)/logs/eco_final.log

$(ECO)/final/txbf_top.gds: $(ECO)/final/txbf_top.def flow/gds.py $(txbf_top_LEFS) $(txbf_top_GDS)
	@mkdir -p $(ECO)/logs
	klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(txbf_top_LEFS)" \
	  -rd cell_gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(txbf_top_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd def_file=$< -rd out_file=$@ 2>&1 | tee $(ECO)/logs/eco_gds.log

# The sign-off configuration's frozen table names exactly the cells that the change took out
eco-check-frozen: $(ECO)/eco_final.changes
	python3 -B flow/eco_except.py --check --record $< --start $(TOP)/final/txbf_top.def --config $(ECO_CONFIG)

# The changed region of the layout, new cells outlined
eco-picture: doc/images/txbf_top_element_mask.png

doc/images/txbf_top_element_mask.png: $(ECO)/final/txbf_top.gds $(ECO)/eco_final.changes flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd gds_file=$< -rd def_file=$(ECO)/final/txbf_top.def \
	  -rd changes=$(ECO)/eco_final.changes -rd out_file=$@ -rd width=1000

# Views of the changed top, written as the released top's
$(ECO)/abstract.inputs: $(ECO)/final/txbf_top.odb $(TILE_VIEWS) FORCE
	@$(call stamp,$@,$(ECO)/final/txbf_top.odb $(TILE_VIEWS) flow/abstract.tcl flow/txbf_top.cfg.tcl constraints/txbf_top.sdc $(FLOW_COMMON) $(SRAM_VIEWS),)

$(ECO_VIEWS) &: $(ECO)/abstract.inputs
	for corner in slow typ fast; do \
	  $(ECO_ENV) FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(ECO)/logs/abstract_$$corner.log; \
	done

# Hand-off of release 1.1 in a folder of its own: the changed top's views, its pin list (which
# must equal release 1.0's), chains and clocking
ECO_HANDOFF := $(BUILD)/handoff-1.1
ECO_HANDOFF_FILES := $(ECO_HANDOFF)/txbf_top.gds $(ECO_HANDOFF)/txbf_top.lef $(ECO_HANDOFF)/txbf_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/txbf_top_$(corner).lib $(ECO_HANDOFF)/txbf_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/txbf_top_$(mode).sdc) \
  $(ECO_HANDOFF)/txbf_top_pins.csv $(ECO_HANDOFF)/txbf_top_scan.rpt $(ECO_HANDOFF)/txbf_top_clocking.rpt

eco-handoff: $(ECO_HANDOFF_FILES) eco-check-pins eco-check-clocking

$(ECO_HANDOFF)/txbf_top.gds: $(ECO)/final/txbf_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/txbf_top.v: $(ECO)/final/txbf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/txbf_top.lef: $(ECO)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(ECO)/views/txbf_top.lef $@

$(ECO_HANDOFF)/txbf_top_%.lib: $(ECO)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(ECO)/views/txbf_top_$*.lib $@

$(ECO_HANDOFF)/txbf_top_%.spef: $(ECO)/views/txbf_top_%.lib
	@mkdir -p $(@D)
	cp $(ECO)/views/txbf_top_$*.spef $@

$(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/txbf_top_$(mode).sdc): $(ECO_HANDOFF)/txbf_top_%.sdc: \
  $(ECO)/views/txbf_top_slow.lib constraints/txbf_top.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) FLOW_SDC_MODE=$* FLOW_SDC_OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(ECO)/logs/handoff_$*.log

$(ECO_HANDOFF)/txbf_top_pins.csv: $(ECO)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(ECO)/logs/handoff_pins.log

$(ECO_HANDOFF)/txbf_top_scan.rpt: $(ECO)/final/txbf_top.v $(ECO)/eco_scan.odb $(TILE)/final/txbf_tile.v \
  $(TILE)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/txbf_top_$(mode).sdc)
	python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(ECO_HANDOFF)/txbf_top_$(mode).sdc) \
	  --top txbf_top --netlist $< --scan-report $(ECO)/logs/eco_scan.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILE)/final/txbf_tile.v --block-scan-report $(TILE)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(ECO)/logs/handoff_scan.log

$(ECO_HANDOFF)/txbf_top_clocking.rpt: $(ECO)/final/txbf_top.v $(TILE)/final/txbf_tile.v constraints/txbf_top.sdc \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(SIGNOFF_OUT)/txbf_tile/parasitics/*.spef $(ECO_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D)
	python3 -B flow/handoff_clocking.py --timer "$(PNR_READ)" --threads $(THREADS) --top txbf_top --block txbf_tile \
	  --sdc constraints/txbf_top.sdc --top-netlist $< --block-netlist $(TILE)/final/txbf_tile.v \
	  --top-spef '$(ECO_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(SIGNOFF_OUT)/txbf_tile/parasitics/{corner}.spef' \
	  --work $(ECO)/handoff_clocking --out $@ 2>&1 | tee $(ECO)/logs/handoff_clocking.log

# The change moves no pin: its pin list equals release 1.0's
compare_pins = { diff <(sed 1d $(1)) <(sed 1d $(2)) || { echo "FAIL  the pin lists differ"; false; }; }

eco-check-pins: $(ECO_HANDOFF)/txbf_top_pins.csv $(HANDOFF)/txbf_top_pins.csv
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$<)
	@echo "eco-check-pins: PASS  the pin lists of both releases are equal"

# The code register keeps its place and clock, so the code bus's clock to output stays within
# 5 ps of release 1.0's at every corner
ECO_CLOCKING_LIMIT_NS := 0.005
eco-check-clocking: $(ECO_HANDOFF)/txbf_top_clocking.rpt $(HANDOFF)/txbf_top_clocking.rpt
	python3 -B scripts/compare_clocking.py --base $(HANDOFF)/txbf_top_clocking.rpt --changed $< \
	  --limit $(ECO_CLOCKING_LIMIT_NS)

# The project's checks on the changed top: scan shift with the new chain lengths, reset on the
# patched RTL and the changed netlist, flat timing, insertion and skew with the tiles, and the
# targets
ECO_CHECKS := $(BUILD)/checks/element_mask
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO)/final/txbf_top.v TOP_DEF=$(ECO)/final/txbf_top.def \
  TOP_SPEF='$(ECO_SIGNOFF)/parasitics/{corner}.spef' SCAN_REPORT_TOP=$(ECO)/logs/eco_scan.log \
  RESET_X_DESIGN=$(ECO_DESIGN) SIGNOFF_REPORTS='$(SIGNOFF_OUT)/txbf_tile/report.json $(ECO_SIGNOFF)/report.json'

eco-checks: $(ECO_DESIGN)
	$(MAKE) check-scan check-reset-x check-flat-timing check-targets $(ECO_CHECK_VARS)

# Bad inputs of the change's own checks: a frozen table that lacks one replaced gate, a pin
# list with one pin moved, and a clocking report with one code output 20 ps later
ECO_BAD := $(ECO_CHECKS)/bad

eco-check-frozen-bad: $(ECO)/eco_final.changes
	mkdir -p $(ECO_BAD)
	awk '/gates replaced by the patched cones/ { print; getline; next } { print }' $(ECO_CONFIG) > $(ECO_BAD)/frozen.toml
	$(call expect_failure,python3 -B flow/eco_except.py --check --record $< --start $(TOP)/final/txbf_top.def \
	  --config $(ECO_BAD)/frozen.toml,$(ECO_BAD)/frozen,differs from)

eco-check-pins-bad: $(HANDOFF)/txbf_top_pins.csv
	mkdir -p $(ECO_BAD)
	awk -F, 'NR == 3 { $$7 = sprintf("%.3f", $$7 + 0.48) } { print }' OFS=, $< > $(ECO_BAD)/txbf_top_pins.csv
	$(call expect_failure,$(call compare_pins,$<,$(ECO_BAD)/txbf_top_pins.csv),$(ECO_BAD)/pins,the pin lists differ)

eco-check-clocking-bad: $(HANDOFF)/txbf_top_clocking.rpt
	mkdir -p $(ECO_BAD)
	awk -F'\t' '$$1 == "slow" && $$2 == "code*" { $$5 = sprintf("%.3f", $$5 + 0.020) } { print }' OFS='\t' $< \
	  > $(ECO_BAD)/txbf_top_clocking.rpt
	$(call expect_failure,python3 -B scripts/compare_clocking.py --base $< --changed $(ECO_BAD)/txbf_top_clocking.rpt \
	  --limit $(ECO_CLOCKING_LIMIT_NS),$(ECO_BAD)/clocking,differs by more than the limit)

.PHONY: eco-handoff eco-check-pins eco-check-clocking eco-checks eco-check-frozen-bad eco-check-pins-bad \
  eco-check-clocking-bad

# Model unit tests of the patched copy, and its committed cases equal to what its generator
# writes
eco-model: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -B -m pytest -q -p no:cacheprovider model/test_model.py
	rm -rf $(ECO)/cases_committed
	cp -r $(ECO_SRC)/tests/cases $(ECO)/cases_committed
	python3 -B $(ECO_SRC)/model/gen_cases.py
	diff -r $(ECO)/cases_committed $(ECO_SRC)/tests/cases

.PHONY: eco-model
