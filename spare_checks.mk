# Release 1.4 checks and hand-off

SP_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_tile_spare
SP_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_top_spare
SP_TILE_SDC := $(txbf_tile_spare_SDC)
SP_TOP_SDC := $(txbf_top_spare_SDC)
SP_TILE_LEF := $(TILESP)/views/txbf_tile.lef
SP_REPORTS := $(SP_TILE_SIGNOFF)/report.json $(SP_TOP_SIGNOFF)/report.json
SP_CHECKS := $(BUILD)/checks/spare_14
SP_BAD := $(SP_CHECKS)/bad

.PHONY: spare-signoff-checks spare-checks spare-handoff spare-check-settings spare-check-pins \
  spare-check-clocking spare-checks-bad spare-check-settings-bad spare-check-pins-bad \
  spare-check-clocking-bad

# Run after release 1.4's sign-off, when the settings check reads both levels' reports
# The port clocking check comes last, since it reads the hand-off's clocking report
spare-signoff-checks:
	$(MAKE) spare-checks spare-handoff spare-check-pins spare-check-settings SP_SETTINGS_REPORTS='$(SP_REPORTS)'
	$(MAKE) spare-check-clocking

# Run the project's checks on release 1.4, each file named on its own as for the grade
SP_CHECK_VARS = CHECKS=$(SP_CHECKS) TILE_NETLIST=$(TILESP)/final/txbf_tile.v \
  TOP_NETLIST=$(TOPSP)/final/txbf_top.v TOP_DEF=$(TOPSP)/final/txbf_top.def \
  TILE_SPEF='$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' TOP_SPEF='$(SP_TOP_SIGNOFF)/parasitics/{corner}.spef' \
  TILE_VIEW='$(TILESP)/views/txbf_tile_{role}.lib' TILE_LEF=$(SP_TILE_LEF) \
  SCAN_REPORT_TILE=$(TILESP)/logs/4_1_global.log SCAN_REPORT_TOP=$(TOPSP)/logs/4_1_global.log \
  RESET_X_DESIGN=designs/txbf_top_spare.json SIGNOFF_REPORTS='$(SP_REPORTS)' \
  TILE_SDC=$(SP_TILE_SDC) TOP_SDC=$(SP_TOP_SDC)

spare-checks: $(LP_SRC)/applied
	$(MAKE) check-scan check-reset-x check-flat-timing check-view-arcs check-targets $(SP_CHECK_VARS)

# Hand off release 1.4 into its own folder
SP_HANDOFF := $(BUILD)/handoff-1.4
SP := $(BUILD)/spare_14
SP_HANDOFF_LOGS := $(SP)/handoff
SP_HANDOFF_FILES := $(foreach module,txbf_tile txbf_top,$(SP_HANDOFF)/$(module).gds $(SP_HANDOFF)/$(module).lef \
  $(SP_HANDOFF)/$(module).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SP_HANDOFF)/$(module)_$(corner).lib $(SP_HANDOFF)/$(module)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(SP_HANDOFF)/$(module)_$(mode).sdc) \
  $(SP_HANDOFF)/$(module)_pins.csv $(SP_HANDOFF)/$(module)_scan.rpt) \
  $(SP_HANDOFF)/txbf_top_clocking.rpt

spare-handoff: $(SP_HANDOFF_FILES)

# Copy a level's views
define spare_handoff_copies
$(SP_HANDOFF)/$(2).gds: $(1)/final/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(SP_HANDOFF)/$(2).v: $(1)/final/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(SP_HANDOFF)/$(2).lef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2).lef $$@

$(SP_HANDOFF)/$(2)_%.lib: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.lib $$@

$(SP_HANDOFF)/$(2)_%.spef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.spef $$@

# Write each mode's constraints on the routed layout
$(foreach mode,$(HANDOFF_MODES),$(SP_HANDOFF)/$(2)_$(mode).sdc): $(SP_HANDOFF)/$(2)_%.sdc: \
  $(1)/views/$(2)_slow.lib $$($(3)_SDC) flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(SP_HANDOFF_LOGS)
	FLOW_LEVEL=$(3) FLOW_BUILD=$(1) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$$(THREADS) FLOW_SDC_MODE=$$* \
	  FLOW_SDC_OUT=$$@ $$(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(SP_HANDOFF_LOGS)/$(2)_$$*.log
endef
$(eval $(call spare_handoff_copies,$(TILESP),txbf_tile,txbf_tile_spare))
$(eval $(call spare_handoff_copies,$(TOPSP),txbf_top,txbf_top_spare))

# Write the pin lists
$(SP_HANDOFF)/txbf_tile_pins.csv: $(TILESP)/final/txbf_tile.def flow/handoff_pins.py
	@mkdir -p $(@D) $(SP_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --partner bus_in_=bus_out_ --partner code_out=code_in --out $@ \
	  2>&1 | tee $(SP_HANDOFF_LOGS)/txbf_tile_pins.log

$(SP_HANDOFF)/txbf_top_pins.csv: $(TOPSP)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D) $(SP_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(SP_HANDOFF_LOGS)/txbf_top_pins.log

# Trace the scan chains
spare_handoff_scan = python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(SP_HANDOFF)/$(1)_$(mode).sdc)

$(SP_HANDOFF)/txbf_tile_scan.rpt: $(TILESP)/final/txbf_tile.v $(TILESP)/logs/4_1_global.log flow/handoff_scan.py \
  $(foreach mode,$(HANDOFF_MODES),$(SP_HANDOFF)/txbf_tile_$(mode).sdc)
	$(call spare_handoff_scan,txbf_tile) --top txbf_tile --netlist $< --scan-report $(TILESP)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(SP_HANDOFF_LOGS)/txbf_tile_scan.log

$(SP_HANDOFF)/txbf_top_scan.rpt: $(TOPSP)/final/txbf_top.v $(TOPSP)/logs/4_1_global.log $(TILESP)/final/txbf_tile.v \
  $(TILESP)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(SP_HANDOFF)/txbf_top_$(mode).sdc)
	$(call spare_handoff_scan,txbf_top) --top txbf_top --netlist $< --scan-report $(TOPSP)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILESP)/final/txbf_tile.v --block-scan-report $(TILESP)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(SP_HANDOFF_LOGS)/txbf_top_scan.log

# Time the clocks, the code bus and the AHB-Lite outputs on the sign-off's parasitics. The AHB-Lite
# outputs count from the fabric clock's pin, and the reports of the earlier releases leave them out.
SP_AHB_OUTPUTS := $(LP_AHB_OUTPUTS)
spare_clocking = python3 -B flow/handoff_clocking.py --timer "$(PNR_READ)" --threads $(THREADS) --top txbf_top \
  --block txbf_tile --outputs 'code*' --outputs '$(SP_AHB_OUTPUTS)@ahb_hclk'

$(SP_HANDOFF)/txbf_top_clocking.rpt: $(TOPSP)/final/txbf_top.v $(TILESP)/final/txbf_tile.v $(SP_TOP_SDC) \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(SP_TILE_SIGNOFF)/parasitics/*.spef $(SP_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(SP_HANDOFF_LOGS)
	$(spare_clocking) --sdc $(SP_TOP_SDC) --top-netlist $< --block-netlist $(TILESP)/final/txbf_tile.v \
	  --top-spef '$(SP_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(SP_HANDOFF_LOGS)/clocking --out $@ 2>&1 | tee $(SP_HANDOFF_LOGS)/txbf_top_clocking.log

# Release 1.1's clocking, timed again as for release 1.3
SP_BASE_CLOCKING := $(LP_BASE_CLOCKING)

# Compare the pins with release 1.0
spare-check-pins: $(SP_HANDOFF)/txbf_tile_pins.csv $(SP_HANDOFF)/txbf_top_pins.csv $(SP_TILE_LEF) \
  $(TOPSP)/views/txbf_top.lef scripts/compare_lef.py
	@echo "spare-check-pins: tile pin list against $(HANDOFF)/txbf_tile_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_tile_pins.csv,$(SP_HANDOFF)/txbf_tile_pins.csv)
	@echo "spare-check-pins: top pin list against $(HANDOFF)/txbf_top_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(SP_HANDOFF)/txbf_top_pins.csv)
	$(call compare_lef,$(BASE_TILE_LEF),$(SP_TILE_LEF),txbf_tile)
	$(call compare_lef,$(BASE_TOP_LEF),$(TOPSP)/views/txbf_top.lef,txbf_top)
	@echo "spare-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's"

# The chip balanced its clock and pulser interface for release 1.1, so the mean insertion at the
# clk pin and the clock to output of the code bus and the AHB-Lite outputs stay within 0.1 ns of
# release 1.1's at every corner. Release 1.1's hand-off report and its report timed again must
# agree wherever both hold a figure.
SP_CLOCKING_LIMIT_NS := $(LP_CLOCKING_LIMIT_NS)

spare_compare_clocking = python3 -B scripts/compare_clocking.py --base $(BASE_CLOCKING) $(SP_BASE_CLOCKING) \
  --changed $(1) --limit $(SP_CLOCKING_LIMIT_NS) --insertion clk --outputs 'code*' --outputs '$(SP_AHB_OUTPUTS)'

spare-check-clocking: $(SP_HANDOFF)/txbf_top_clocking.rpt $(SP_BASE_CLOCKING)
	$(call spare_compare_clocking,$<)

# Check the power goals and the period everywhere they are set. The lock holds neither power goal,
# and only the specification's 7.27 ns as an upper bound.
SP_PERIOD_NS := $(LP_PERIOD_NS)
# Read the sign-off reports that exist so far
SP_SETTINGS_REPORTS ?= $(wildcard $(SP_REPORTS))
spare_settings = python3 -B scripts/lowpower_settings.py --period $(SP_PERIOD_NS) \
  --design designs/txbf_tile_spare.json designs/txbf_top_spare.json \
  $(if $(SP_SETTINGS_REPORTS),--report $(SP_SETTINGS_REPORTS))

spare-check-settings:
	$(spare_settings) --goal $(SP_TILE_CONFIG)=11.75 $(SP_TOP_CONFIG)=54.62 --sdc $(SP_TILE_SDC) $(SP_TOP_SDC)

# Bad inputs of release 1.4's own checks, and of the project's checks on it
spare-checks-bad: spare-check-settings-bad spare-check-pins-bad spare-check-clocking-bad spare-handoff-scan-bad \
  check-release-digests-bad
	$(MAKE) check-scan-bad check-flat-timing-bad check-view-arcs-bad check-targets-bad $(SP_CHECK_VARS)

# Raise the tile's goal, take the top's goal out, add a power section, and set the top's period
# to 7.0 ns
spare-check-settings-bad:
	mkdir -p $(SP_BAD)
	sed 's/^max = 11.75$$/max = 11.76/' $(SP_TILE_CONFIG) > $(SP_BAD)/raised_goal.toml
	$(call expect_failure,$(spare_settings) --goal $(SP_BAD)/raised_goal.toml=11.75 $(SP_TOP_CONFIG)=54.62 \
	  --sdc $(SP_TILE_SDC) $(SP_TOP_SDC),$(SP_BAD)/raised_goal,the goal on power_mw has max 11.76)
	awk '/^\[\[goal\]\]$$/ { goal = 1; next } goal && /^(figure|max) =/ { next } { goal = 0; print }' \
	  $(SP_TOP_CONFIG) > $(SP_BAD)/no_goal.toml
	$(call expect_failure,$(spare_settings) --goal $(SP_TILE_CONFIG)=11.75 $(SP_BAD)/no_goal.toml=54.62 \
	  --sdc $(SP_TILE_SDC) $(SP_TOP_SDC),$(SP_BAD)/no_goal,hold 0 goals on power_mw)
	{ cat $(SP_TOP_CONFIG); printf '\n[power]\nmode = "func"\n'; } > $(SP_BAD)/power_section.toml
	$(call expect_failure,$(spare_settings) --goal $(SP_TILE_CONFIG)=11.75 $(SP_BAD)/power_section.toml=54.62 \
	  --sdc $(SP_TILE_SDC) $(SP_TOP_SDC),$(SP_BAD)/power_section,power_section.toml has a [power] section)
	sed 's/? 40.0 : 7.27}/? 40.0 : 7.0}/' $(SP_TOP_SDC) > $(SP_BAD)/txbf_top_spare.sdc
	$(call expect_failure,$(spare_settings) --goal $(SP_TILE_CONFIG)=11.75 $(SP_TOP_CONFIG)=54.62 \
	  --sdc $(SP_TILE_SDC) $(SP_BAD)/txbf_top_spare.sdc,$(SP_BAD)/period,clk_period is 7 ns)

# Move a pin of the tile's LEF one track north, and one pin of the top's list 0.48 um east
spare-check-pins-bad:
	mkdir -p $(SP_BAD)
	awk '/^  PIN code_out\[0\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 4.62; $$5 += 4.62; moved = 0 } { print }' \
	  $(BASE_TILE_LEF) > $(SP_BAD)/txbf_tile_moved_pin.lef
	$(call expect_failure,$(call compare_lef,$(BASE_TILE_LEF),$(SP_BAD)/txbf_tile_moved_pin.lef,txbf_tile),$(SP_BAD)/lef,code_out[0]: shapes differ)
	awk -F, 'NR == 3 { $$7 = sprintf("%.3f", $$7 + 0.48) } { print }' OFS=, $(HANDOFF)/txbf_top_pins.csv \
	  > $(SP_BAD)/txbf_top_pins.csv
	$(call expect_failure,$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(SP_BAD)/txbf_top_pins.csv),$(SP_BAD)/pins,the pin lists differ)

# Shift release 1.1's clocking by 150 ps, in turn the mean insertion at clk, the latest code output
# and the earliest AHB-Lite output, all at the slow corner
spare-check-clocking-bad: $(SP_BASE_CLOCKING)
	mkdir -p $(SP_BAD)
	awk -F'\t' '$$1 == "slow" && $$2 == "clk" && $$3 == "registers, all" { $$6 = sprintf("%.3f", $$6 + 0.150) } { print }' \
	  OFS='\t' $< > $(SP_BAD)/late_insertion.rpt
	$(call expect_failure,$(call spare_compare_clocking,$(SP_BAD)/late_insertion.rpt),$(SP_BAD)/insertion,+150 ps)
	awk -F'\t' '$$1 == "slow" && $$2 == "code*" { $$5 = sprintf("%.3f", $$5 + 0.150) } { print }' OFS='\t' $< \
	  > $(SP_BAD)/late_code.rpt
	$(call expect_failure,$(call spare_compare_clocking,$(SP_BAD)/late_code.rpt),$(SP_BAD)/code,+150 ps)
	awk -F'\t' '$$1 == "slow" && $$2 == "$(SP_AHB_OUTPUTS)" { $$4 = sprintf("%.3f", $$4 - 0.150) } { print }' OFS='\t' $< \
	  > $(SP_BAD)/early_ahb.rpt
	$(call expect_failure,$(call spare_compare_clocking,$(SP_BAD)/early_ahb.rpt),$(SP_BAD)/ahb,-150 ps)

# Each clock gate's place against the centroid of its registers, on both final layouts of the

# Layouts of releases 1.0 to 1.5, and release 1.5's netlist, which later releases must leave as
# they were. Their digests were recorded from a build at 8 threads (make release-digests writes
# the record), and routing differs at another thread count, so the check runs at 8 only.
RELEASE_LAYOUTS := $(BUILD)/txbf_tile/final/txbf_tile.def $(BUILD)/txbf_tile/final/txbf_tile.gds $(BUILD)/txbf_tile_150/final/txbf_tile.def $(BUILD)/txbf_tile_150/final/txbf_tile.gds $(BUILD)/txbf_tile_lp/final/txbf_tile.def $(BUILD)/txbf_tile_lp/final/txbf_tile.gds $(BUILD)/txbf_top/final/txbf_top.def $(BUILD)/txbf_top/final/txbf_top.gds $(BUILD)/txbf_top_150/final/txbf_top.def $(BUILD)/txbf_top_150/final/txbf_top.gds $(BUILD)/txbf_top_element_mask/final/txbf_top.def $(BUILD)/txbf_top_element_mask/final/txbf_top.gds $(BUILD)/txbf_top_lp/final/txbf_top.def $(BUILD)/txbf_top_lp/final/txbf_top.gds $(BUILD)/txbf_tile_spare/final/txbf_tile.def $(BUILD)/txbf_tile_spare/final/txbf_tile.gds $(BUILD)/txbf_top_spare/final/txbf_top.def $(BUILD)/txbf_top_spare/final/txbf_top.gds $(BUILD)/txbf_top_overrun/final/txbf_top.def $(BUILD)/txbf_top_overrun/final/txbf_top.gds $(BUILD)/txbf_top_overrun/final/txbf_top.v
RELEASE_DIGESTS := runs/release-digests.sha256
RELEASE_DIGEST_THREADS := 8

.PHONY: release-digests check-release-digests check-release-digests-bad
release-digests:
	sha256sum $(RELEASE_LAYOUTS) > $(RELEASE_DIGESTS)

check-release-digests:
	@if [ "$(THREADS)" != "$(RELEASE_DIGEST_THREADS)" ]; then \
	  echo "check-release-digests: FAIL  the digests hold at $(RELEASE_DIGEST_THREADS) threads, not $(THREADS)"; exit 1; fi
	sha256sum --strict -c $(RELEASE_DIGESTS)
	@echo "check-release-digests: PASS  releases 1.0 to 1.5 rebuilt byte for byte"

# Change one digit of the first digest
check-release-digests-bad:
	mkdir -p $(SP_BAD)
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' OFS='  ' $(RELEASE_DIGESTS) \
	  > $(SP_BAD)/release-digests.sha256
	$(call expect_failure,sha256sum --strict -c $(SP_BAD)/release-digests.sha256,$(SP_BAD)/digests,FAILED)

# Spare check of a layout against the plan of its level's settings: layout, the placed layout of
# the spare step, settings, report
SPARE_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
check_spares = python3 -B scripts/check_spares.py --def $(1) --base-def $(2) --settings $(3) \
  --cluster flow/spare_cluster.tcl --lef $(SPARE_LEF) --distance 200 --out $(4)
spare_tile_check = $(call check_spares,$(1),$(TILESP)/4_2_place.def,flow/txbf_tile_spare.cfg.tcl,$(2))
spare_top_check = $(call check_spares,$(1),$(TOPSP)/4_2_place.def,flow/txbf_top_spare.cfg.tcl,$(2))

.PHONY: spare-check-placed spare-check spare-check-bad

# The placed tile, in CI
spare-check-placed: $(TILESP)/4_2_place.odb
	mkdir -p $(SP_CHECKS)
	$(call spare_tile_check,$(TILESP)/4_2_place.def,$(SP_CHECKS)/spares_tile_placed.rpt)

# Both final layouts
spare-check: $(TILESP)/final/txbf_tile.def $(TOPSP)/final/txbf_top.def
	mkdir -p $(SP_CHECKS)
	$(call spare_tile_check,$(TILESP)/final/txbf_tile.def,$(SP_CHECKS)/spares_tile.rpt)
	$(call spare_top_check,$(TOPSP)/final/txbf_top.def,$(SP_CHECKS)/spares_top.rpt)

# A spare output on a net of the function, a cluster taken out, and a tie net of 9 loads
spare-check-bad: $(TILESP)/4_2_place.odb
	python3 -B scripts/spare_bad_inputs.py --def $(TILESP)/4_2_place.def --out $(SP_BAD)/spares
	$(call expect_failure,$(call spare_tile_check,$(SP_BAD)/spares/loaded_output.def,$(SP_BAD)/spares/loaded_output.rpt), \
	  $(SP_BAD)/spares/loaded_output,spare_r00_c00_inv_0 Y has a load on net)
	$(call expect_failure,$(call spare_tile_check,$(SP_BAD)/spares/missing_cluster.def,$(SP_BAD)/spares/missing_cluster.rpt), \
	  $(SP_BAD)/spares/missing_cluster,cluster spare_r00_c00 is missing)
	$(call expect_failure,$(call spare_tile_check,$(SP_BAD)/spares/tie_fanout.def,$(SP_BAD)/spares/tie_fanout.rpt), \
	  $(SP_BAD)/spares/tie_fanout,has 9 loads against a limit of 8)

# Spare listing of each level for the hand-off, and the cluster boxes for the pictures
SP_LISTINGS := $(SP_HANDOFF)/txbf_tile_spares.csv $(SP_HANDOFF)/txbf_top_spares.csv
spare-handoff: $(SP_LISTINGS)

$(SP_HANDOFF)/txbf_tile_spares.csv: $(TILESP)/final/txbf_tile.def flow/handoff_spares.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $@

$(SP_HANDOFF)/txbf_top_spares.csv: $(TOPSP)/final/txbf_top.def flow/handoff_spares.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $@

$(TILESP)/final/spare_marks.txt: $(TILESP)/final/txbf_tile.def flow/handoff_spares.py scripts/check_spares.py
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $(@D)/spares.csv --marks $@

$(TOPSP)/final/spare_marks.txt: $(TOPSP)/final/txbf_top.def flow/handoff_spares.py scripts/check_spares.py
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $(@D)/spares.csv --marks $@
.PHONY: spare-floorplan-bad spare-handoff-scan-bad spare-equiv

# Floorplan check on the placed spare tile with a spare register put on a chain
spare-floorplan-bad: $(TILESP)/4_2_place.odb
	FLOW_LEVEL=txbf_tile_spare FLOW_BUILD=$(TILESP) FLOW_THREADS=$(THREADS) \
	  CHECK_BAD_OUT=$(SP_BAD)/spare_on_chain/4_2_place.odb $(PNR_READ) scripts/spare_on_chain.tcl
	$(call expect_failure,FLOW_LEVEL=txbf_tile_spare FLOW_BUILD=$(SP_BAD)/spare_on_chain FLOW_THREADS=$(THREADS) \
	  CHECK_STAGE=4_2_place $(PNR_READ) scripts/check_floorplan.tcl,$(SP_BAD)/spare_on_chain/check,1 of them on a chain)

# Hand-off scan listing of the final spare tile with a spare register put on a chain
spare-handoff-scan-bad: $(TILESP)/final/txbf_tile.v
	python3 -B scripts/spare_on_chain.py $< $(SP_BAD)/txbf_tile_spare_on_chain.v
	$(call expect_failure,python3 -B flow/handoff_scan.py --top txbf_tile --netlist $(SP_BAD)/txbf_tile_spare_on_chain.v \
	  --out $(SP_BAD)/txbf_tile_scan.rpt,$(SP_BAD)/handoff_scan,is on the chain from scan_in)

# Equivalence of the placed netlists with the spares, against release 1.3's references as in
# lowpower-equiv
spare-equiv: place-tile-spare place-top-spare $(LP)/txbf_tile_lp.json $(LP_MASK_REF)/txbf_top_lp.json
	THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile_spare $(TILESP)/4_2_place.v $(LP)/txbf_tile_lp.json
	EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_spare $(TOPSP)/4_2_place.v \
	  $(LP_MASK_REF)/txbf_top_lp.json

