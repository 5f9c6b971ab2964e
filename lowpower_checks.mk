# Release 1.3 checks and hand-off

LP_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_tile_lp
LP_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_top_lp
LP_TILE_SDC := constraints/txbf_tile_lp.sdc
LP_TOP_SDC := constraints/txbf_top_lp.sdc
LP_TILE_LEF := $(TILELP)/views/txbf_tile.lef
LP_REPORTS := $(LP_TILE_SIGNOFF)/report.json $(LP_TOP_SIGNOFF)/report.json
LP_CHECKS := $(BUILD)/checks/lowpower_13
LP_BAD := $(LP_CHECKS)/bad

.PHONY: lowpower-signoff-checks lowpower-checks lowpower-handoff lowpower-check-settings lowpower-check-pins \
  lowpower-check-clocking lowpower-checks-bad lowpower-check-settings-bad lowpower-check-pins-bad \
  lowpower-check-clocking-bad

# Run after the low-power build's sign-off, when the settings check reads both levels' reports
lowpower-signoff-checks:
	$(MAKE) lowpower-checks lowpower-handoff lowpower-check-pins lowpower-check-clocking lowpower-check-settings \
	  LP_SETTINGS_REPORTS='$(LP_REPORTS)'

# Run the project's checks on the low-power build, each file named on its own as for the grade
LP_CHECK_VARS = CHECKS=$(LP_CHECKS) TILE_NETLIST=$(TILELP)/final/txbf_tile.v \
  TOP_NETLIST=$(TOPLP)/final/txbf_top.v TOP_DEF=$(TOPLP)/final/txbf_top.def \
  TILE_SPEF='$(LP_TILE_SIGNOFF)/parasitics/{corner}.spef' TOP_SPEF='$(LP_TOP_SIGNOFF)/parasitics/{corner}.spef' \
  TILE_VIEW='$(TILELP)/views/txbf_tile_{role}.lib' TILE_LEF=$(LP_TILE_LEF) \
  SCAN_REPORT_TILE=$(TILELP)/logs/4_1_global.log SCAN_REPORT_TOP=$(TOPLP)/logs/4_1_global.log \
  RESET_X_DESIGN=designs/txbf_top_lp.json SIGNOFF_REPORTS='$(LP_REPORTS)' \
  TILE_SDC=$(LP_TILE_SDC) TOP_SDC=$(LP_TOP_SDC)

lowpower-checks: $(LP_SRC)/applied
	$(MAKE) check-scan check-reset-x check-flat-timing check-view-arcs check-targets $(LP_CHECK_VARS)

# Hand off release 1.3 into its own folder
LP_HANDOFF := $(BUILD)/handoff-1.3
LP_HANDOFF_LOGS := $(LP)/handoff
LP_HANDOFF_FILES := $(foreach module,txbf_tile txbf_top,$(LP_HANDOFF)/$(module).gds $(LP_HANDOFF)/$(module).lef \
  $(LP_HANDOFF)/$(module).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(LP_HANDOFF)/$(module)_$(corner).lib $(LP_HANDOFF)/$(module)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/$(module)_$(mode).sdc) \
  $(LP_HANDOFF)/$(module)_pins.csv $(LP_HANDOFF)/$(module)_scan.rpt) \
  $(LP_HANDOFF)/txbf_top_clocking.rpt

lowpower-handoff: $(LP_HANDOFF_FILES)

# Copy a level's views
define lowpower_handoff_copies
$(LP_HANDOFF)/$(2).gds: $(1)/final/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(LP_HANDOFF)/$(2).v: $(1)/final/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(LP_HANDOFF)/$(2).lef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2).lef $$@

$(LP_HANDOFF)/$(2)_%.lib: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.lib $$@

$(LP_HANDOFF)/$(2)_%.spef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.spef $$@

# Write each mode's constraints on the routed layout
$(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/$(2)_$(mode).sdc): $(LP_HANDOFF)/$(2)_%.sdc: \
  $(1)/views/$(2)_slow.lib constraints/$(3).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(LP_HANDOFF_LOGS)
	FLOW_LEVEL=$(3) FLOW_BUILD=$(1) FLOW_TILE_VIEWS=$(TILELP)/views FLOW_THREADS=$$(THREADS) FLOW_SDC_MODE=$$* \
	  FLOW_SDC_OUT=$$@ $$(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(LP_HANDOFF_LOGS)/$(2)_$$*.log
endef
$(eval $(call lowpower_handoff_copies,$(TILELP),txbf_tile,txbf_tile_lp))
$(eval $(call lowpower_handoff_copies,$(TOPLP),txbf_top,txbf_top_lp))

# Write the pin lists
$(LP_HANDOFF)/txbf_tile_pins.csv: $(TILELP)/final/txbf_tile.def flow/handoff_pins.py
	@mkdir -p $(@D) $(LP_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --partner bus_in_=bus_out_ --partner code_out=code_in --out $@ \
	  2>&1 | tee $(LP_HANDOFF_LOGS)/txbf_tile_pins.log

$(LP_HANDOFF)/txbf_top_pins.csv: $(TOPLP)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D) $(LP_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(LP_HANDOFF_LOGS)/txbf_top_pins.log

# Trace the scan chains
lowpower_handoff_scan = python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(LP_HANDOFF)/$(1)_$(mode).sdc)

$(LP_HANDOFF)/txbf_tile_scan.rpt: $(TILELP)/final/txbf_tile.v $(TILELP)/logs/4_1_global.log flow/handoff_scan.py \
  $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/txbf_tile_$(mode).sdc)
	$(call lowpower_handoff_scan,txbf_tile) --top txbf_tile --netlist $< --scan-report $(TILELP)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(LP_HANDOFF_LOGS)/txbf_tile_scan.log

$(LP_HANDOFF)/txbf_top_scan.rpt: $(TOPLP)/final/txbf_top.v $(TOPLP)/logs/4_1_global.log $(TILELP)/final/txbf_tile.v \
  $(TILELP)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/txbf_top_$(mode).sdc)
	$(call lowpower_handoff_scan,txbf_top) --top txbf_top --netlist $< --scan-report $(TOPLP)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILELP)/final/txbf_tile.v --block-scan-report $(TILELP)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(LP_HANDOFF_LOGS)/txbf_top_scan.log

# Time the clocks, the code bus and the AHB-Lite outputs on the sign-off's parasitics. The AHB-Lite
# outputs count from the fabric clock's pin, and the reports of the earlier releases leave them out.
LP_AHB_OUTPUTS := ahb_hreadyout ahb_hresp ahb_hrdata*
lowpower_clocking = python3 -B flow/handoff_clocking.py --timer "$(PNR_READ)" --threads $(THREADS) --top txbf_top \
  --block txbf_tile --outputs 'code*' --outputs '$(LP_AHB_OUTPUTS)@ahb_hclk'

$(LP_HANDOFF)/txbf_top_clocking.rpt: $(TOPLP)/final/txbf_top.v $(TILELP)/final/txbf_tile.v $(LP_TOP_SDC) \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(LP_TILE_SIGNOFF)/parasitics/*.spef $(LP_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(LP_HANDOFF_LOGS)
	$(lowpower_clocking) --sdc $(LP_TOP_SDC) --top-netlist $< --block-netlist $(TILELP)/final/txbf_tile.v \
	  --top-spef '$(LP_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(LP_TILE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(LP_HANDOFF_LOGS)/clocking --out $@ 2>&1 | tee $(LP_HANDOFF_LOGS)/txbf_top_clocking.log

# Release 1.1's clocking with the AHB-Lite outputs, timed again on its final netlists and its
# sign-off's parasitics. Like the hand-offs of releases 1.0 and 1.1, these are read as they are and
# are no prerequisites, so that a check of release 1.3 never rebuilds an earlier release.
LP_BASE_CLOCKING := $(LP)/base_1.1/txbf_top_clocking.rpt

$(LP_BASE_CLOCKING): flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py
	@mkdir -p $(@D)
	$(lowpower_clocking) --sdc constraints/txbf_top.sdc --top-netlist $(ECO)/final/txbf_top.v \
	  --block-netlist $(TILE)/final/txbf_tile.v --top-spef '$(ECO_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(SIGNOFF_OUT)/txbf_tile/parasitics/{corner}.spef' \
	  --work $(@D)/clocking --out $@ 2>&1 | tee $(@D)/txbf_top_clocking.log

# Compare the pins with release 1.0
lowpower-check-pins: $(LP_HANDOFF)/txbf_tile_pins.csv $(LP_HANDOFF)/txbf_top_pins.csv $(LP_TILE_LEF) \
  $(TOPLP)/views/txbf_top.lef scripts/compare_lef.py
	@echo "lowpower-check-pins: tile pin list against $(HANDOFF)/txbf_tile_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_tile_pins.csv,$(LP_HANDOFF)/txbf_tile_pins.csv)
	@echo "lowpower-check-pins: top pin list against $(HANDOFF)/txbf_top_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(LP_HANDOFF)/txbf_top_pins.csv)
	$(call compare_lef,$(BASE_TILE_LEF),$(LP_TILE_LEF),txbf_tile)
	$(call compare_lef,$(BASE_TOP_LEF),$(TOPLP)/views/txbf_top.lef,txbf_top)
	@echo "lowpower-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's"

# The chip balanced its clock and pulser interface for release 1.1, so the mean insertion at the
# clk pin and the clock to output of the code bus and the AHB-Lite outputs stay within 0.1 ns of
# release 1.1's at every corner. Release 1.1's hand-off report and its report timed again must
# agree wherever both hold a figure.
LP_CLOCKING_LIMIT_NS := 0.1

lowpower_compare_clocking = python3 -B scripts/compare_clocking.py --base $(BASE_CLOCKING) $(LP_BASE_CLOCKING) \
  --changed $(1) --limit $(LP_CLOCKING_LIMIT_NS) --insertion clk --outputs 'code*' --outputs '$(LP_AHB_OUTPUTS)'

lowpower-check-clocking: $(LP_HANDOFF)/txbf_top_clocking.rpt $(LP_BASE_CLOCKING)
	$(call lowpower_compare_clocking,$<)

# Check the power goals and the period everywhere they are set. The lock holds neither power goal,
# and only the specification's 7.27 ns as an upper bound.
LP_PERIOD_NS := 7.27
# Read the sign-off reports that exist so far
LP_SETTINGS_REPORTS ?= $(wildcard $(LP_REPORTS))
lowpower_settings = python3 -B scripts/lowpower_settings.py --period $(LP_PERIOD_NS) \
  --design designs/txbf_tile_lp.json designs/txbf_top_lp.json \
  $(if $(LP_SETTINGS_REPORTS),--report $(LP_SETTINGS_REPORTS))

lowpower-check-settings:
	$(lowpower_settings) --goal $(LP_TILE_CONFIG)=14.67 $(LP_TOP_CONFIG)=67.27 --sdc $(LP_TILE_SDC) $(LP_TOP_SDC)

# Bad inputs of the low-power build's own checks, and of the project's checks on it
lowpower-checks-bad: lowpower-check-settings-bad lowpower-check-pins-bad lowpower-check-clocking-bad
	$(MAKE) check-scan-bad check-flat-timing-bad check-view-arcs-bad check-targets-bad $(LP_CHECK_VARS)

# Raise the tile's goal, take the top's goal out, add a power section, and set the top's period
# to 7.0 ns
lowpower-check-settings-bad:
	mkdir -p $(LP_BAD)
	sed 's/^max = 14.67$$/max = 14.68/' $(LP_TILE_CONFIG) > $(LP_BAD)/raised_goal.toml
	$(call expect_failure,$(lowpower_settings) --goal $(LP_BAD)/raised_goal.toml=14.67 $(LP_TOP_CONFIG)=67.27 \
	  --sdc $(LP_TILE_SDC) $(LP_TOP_SDC),$(LP_BAD)/raised_goal,the goal on power_mw has max 14.68)
	awk '/^\[\[goal\]\]$$/ { goal = 1; next } goal && /^(figure|max) =/ { next } { goal = 0; print }' \
	  $(LP_TOP_CONFIG) > $(LP_BAD)/no_goal.toml
	$(call expect_failure,$(lowpower_settings) --goal $(LP_TILE_CONFIG)=14.67 $(LP_BAD)/no_goal.toml=67.27 \
	  --sdc $(LP_TILE_SDC) $(LP_TOP_SDC),$(LP_BAD)/no_goal,hold 0 goals on power_mw)
	{ cat $(LP_TOP_CONFIG); printf '\n[power]\nmode = "func"\n'; } > $(LP_BAD)/power_section.toml
	$(call expect_failure,$(lowpower_settings) --goal $(LP_TILE_CONFIG)=14.67 $(LP_BAD)/power_section.toml=67.27 \
	  --sdc $(LP_TILE_SDC) $(LP_TOP_SDC),$(LP_BAD)/power_section,power_section.toml has a [power] section)
	sed 's/? 40.0 : 7.27}/? 40.0 : 7.0}/' $(LP_TOP_SDC) > $(LP_BAD)/txbf_top_lp.sdc
	$(call expect_failure,$(lowpower_settings) --goal $(LP_TILE_CONFIG)=14.67 $(LP_TOP_CONFIG)=67.27 \
	  --sdc $(LP_TILE_SDC) $(LP_BAD)/txbf_top_lp.sdc,$(LP_BAD)/period,clk_period is 7 ns)

# Move a pin of the tile's LEF one track north, and one pin of the top's list 0.48 um east
lowpower-check-pins-bad:
	mkdir -p $(LP_BAD)
	awk '/^  PIN code_out\[0\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 4.62; $$5 += 4.62; moved = 0 } { print }' \
	  $(BASE_TILE_LEF) > $(LP_BAD)/txbf_tile_moved_pin.lef
	$(call expect_failure,$(call compare_lef,$(BASE_TILE_LEF),$(LP_BAD)/txbf_tile_moved_pin.lef,txbf_tile),$(LP_BAD)/lef,code_out[0]: shapes differ)
	awk -F, 'NR == 3 { $$7 = sprintf("%.3f", $$7 + 0.48) } { print }' OFS=, $(HANDOFF)/txbf_top_pins.csv \
	  > $(LP_BAD)/txbf_top_pins.csv
	$(call expect_failure,$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(LP_BAD)/txbf_top_pins.csv),$(LP_BAD)/pins,the pin lists differ)

# Shift release 1.1's clocking by 150 ps, in turn the mean insertion at clk, the latest code output
# and the earliest AHB-Lite output, all at the slow corner
lowpower-check-clocking-bad: $(LP_BASE_CLOCKING)
	mkdir -p $(LP_BAD)
	awk -F'\t' '$$1 == "slow" && $$2 == "clk" && $$3 == "registers, all" { $$6 = sprintf("%.3f", $$6 + 0.150) } { print }' \
	  OFS='\t' $< > $(LP_BAD)/late_insertion.rpt
	$(call expect_failure,$(call lowpower_compare_clocking,$(LP_BAD)/late_insertion.rpt),$(LP_BAD)/insertion,+150 ps)
	awk -F'\t' '$$1 == "slow" && $$2 == "code*" { $$5 = sprintf("%.3f", $$5 + 0.150) } { print }' OFS='\t' $< \
	  > $(LP_BAD)/late_code.rpt
	$(call expect_failure,$(call lowpower_compare_clocking,$(LP_BAD)/late_code.rpt),$(LP_BAD)/code,+150 ps)
	awk -F'\t' '$$1 == "slow" && $$2 == "$(LP_AHB_OUTPUTS)" { $$4 = sprintf("%.3f", $$4 - 0.150) } { print }' OFS='\t' $< \
	  > $(LP_BAD)/early_ahb.rpt
	$(call expect_failure,$(call lowpower_compare_clocking,$(LP_BAD)/early_ahb.rpt),$(LP_BAD)/ahb,-150 ps)

# Each clock gate's place against the centroid of its registers, on both final layouts of the
# low-power build. A report, which judges nothing; it fails on a layout that it can't read, and
# on the tile's floorplan, whose cells are not placed yet.
.PHONY: lowpower-gate-centroid lowpower-gate-centroid-bad
lowpower-gate-centroid: $(TILELP)/final/txbf_tile.def $(TOPLP)/final/txbf_top.def
	mkdir -p $(LP_CHECKS)
	python3 -B scripts/gate_centroid.py --def $(TILELP)/final/txbf_tile.def | tee $(LP_CHECKS)/gate_centroid_tile.txt
	python3 -B scripts/gate_centroid.py --def $(TOPLP)/final/txbf_top.def | tee $(LP_CHECKS)/gate_centroid_top.txt

lowpower-gate-centroid-bad: $(TILELP)/2_floorplan.odb
	mkdir -p $(LP_BAD)
	$(call expect_failure,python3 -B scripts/gate_centroid.py --def $(TILELP)/2_floorplan.def,$(LP_BAD)/gate_centroid,no clock gate cell)
