# Release 1.2 checks and hand-off

GRADE_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_tile_150
GRADE_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_top_150
GRADE_TILE_SDC := constraints/txbf_tile_150.sdc
GRADE_TOP_SDC := constraints/txbf_top_150.sdc
GRADE_TILE_LEF := $(TILE150)/views/txbf_tile.lef
GRADE_REPORTS := $(GRADE_TILE_SIGNOFF)/report.json $(GRADE_TOP_SIGNOFF)/report.json
GRADE_CHECKS := $(BUILD)/checks/grade_150
GRADE_BAD := $(GRADE_CHECKS)/bad

.PHONY: grade-signoff-checks grade-checks grade-handoff grade-check-pins grade-check-clocking grade-check-period \
  grade-checks-bad grade-check-lef-bad grade-check-clocking-bad grade-check-period-bad

# Run after the grade's sign-off, when the period check requires both levels' reports
grade-signoff-checks:
	$(MAKE) grade-checks grade-handoff grade-check-pins grade-check-clocking grade-check-period \
	  GRADE_PERIOD_REPORTS='$(GRADE_REPORTS)'

# Run the project's checks on the grade. Each file is named on its own, because the folder
# variables TILE and TOP also place the released levels' rules, which a grade's folder would
# override.
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) TILE_NETLIST=$(TILE150)/final/txbf_tile.v \
  TOP_NETLIST=$(TOP150)/final/txbf_top.v TOP_DEF=$(TOP150)/final/txbf_top.def \
  TILE_SPEF='$(GRADE_TILE_SIGNOFF)/parasitics/{corner}.spef' TOP_SPEF='$(GRADE_TOP_SIGNOFF)/parasitics/{corner}.spef' \
  TILE_VIEW='$(TILE150)/views/txbf_tile_{role}.lib' TILE_LEF=$(GRADE_TILE_LEF) \
  SCAN_REPORT_TILE=$(TILE150)/logs/4_1_global.log SCAN_REPORT_TOP=$(TOP150)/logs/4_1_global.log \
  RESET_X_DESIGN=designs/txbf_top_150.json SIGNOFF_REPORTS='$(GRADE_REPORTS)' \
  TILE_SDC=$(GRADE_TILE_SDC) TOP_SDC=$(GRADE_TOP_SDC)

grade-checks: $(GRADE_SRC)/applied
	$(MAKE) check-scan check-reset-x check-flat-timing check-view-arcs check-targets $(GRADE_CHECK_VARS)

# Hand off release 1.2 into its own folder
GRADE_HANDOFF := $(BUILD)/handoff-1.2
GRADE_HANDOFF_LOGS := $(GRADE)/handoff
GRADE_HANDOFF_FILES := $(foreach module,txbf_tile txbf_top,$(GRADE_HANDOFF)/$(module).gds $(GRADE_HANDOFF)/$(module).lef \
  $(GRADE_HANDOFF)/$(module).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_HANDOFF)/$(module)_$(corner).lib $(GRADE_HANDOFF)/$(module)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(GRADE_HANDOFF)/$(module)_$(mode).sdc) \
  $(GRADE_HANDOFF)/$(module)_pins.csv $(GRADE_HANDOFF)/$(module)_scan.rpt) \
  $(GRADE_HANDOFF)/txbf_top_clocking.rpt

grade-handoff: $(GRADE_HANDOFF_FILES)

# Copy a level's views
define grade_handoff_copies
$(GRADE_HANDOFF)/$(2).gds: $(1)/final/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(GRADE_HANDOFF)/$(2).v: $(1)/final/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(GRADE_HANDOFF)/$(2).lef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2).lef $$@

$(GRADE_HANDOFF)/$(2)_%.lib: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.lib $$@

$(GRADE_HANDOFF)/$(2)_%.spef: $(1)/views/$(2)_slow.lib
	@mkdir -p $$(@D)
	cp $(1)/views/$(2)_$$*.spef $$@

# Write each mode's constraints on the routed layout
$(foreach mode,$(HANDOFF_MODES),$(GRADE_HANDOFF)/$(2)_$(mode).sdc): $(GRADE_HANDOFF)/$(2)_%.sdc: \
  $(1)/views/$(2)_slow.lib constraints/$(3).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(GRADE_HANDOFF_LOGS)
	FLOW_LEVEL=$(3) FLOW_BUILD=$(1) FLOW_TILE_VIEWS=$(TILE150)/views FLOW_THREADS=$$(THREADS) FLOW_SDC_MODE=$$* \
	  FLOW_SDC_OUT=$$@ $$(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(GRADE_HANDOFF_LOGS)/$(2)_$$*.log
endef
$(eval $(call grade_handoff_copies,$(TILE150),txbf_tile,txbf_tile_150))
$(eval $(call grade_handoff_copies,$(TOP150),txbf_top,txbf_top_150))

# Write the pin lists
$(GRADE_HANDOFF)/txbf_tile_pins.csv: $(TILE150)/final/txbf_tile.def flow/handoff_pins.py
	@mkdir -p $(@D) $(GRADE_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --partner bus_in_=bus_out_ --partner code_out=code_in --out $@ \
	  2>&1 | tee $(GRADE_HANDOFF_LOGS)/txbf_tile_pins.log

$(GRADE_HANDOFF)/txbf_top_pins.csv: $(TOP150)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D) $(GRADE_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(GRADE_HANDOFF_LOGS)/txbf_top_pins.log

# Trace the scan chains
grade_handoff_scan = python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(GRADE_HANDOFF)/$(1)_$(mode).sdc)

$(GRADE_HANDOFF)/txbf_tile_scan.rpt: $(TILE150)/final/txbf_tile.v $(TILE150)/logs/4_1_global.log flow/handoff_scan.py \
  $(foreach mode,$(HANDOFF_MODES),$(GRADE_HANDOFF)/txbf_tile_$(mode).sdc)
	$(call grade_handoff_scan,txbf_tile) --top txbf_tile --netlist $< --scan-report $(TILE150)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(GRADE_HANDOFF_LOGS)/txbf_tile_scan.log

$(GRADE_HANDOFF)/txbf_top_scan.rpt: $(TOP150)/final/txbf_top.v $(TOP150)/logs/4_1_global.log $(TILE150)/final/txbf_tile.v \
  $(TILE150)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(GRADE_HANDOFF)/txbf_top_$(mode).sdc)
	$(call grade_handoff_scan,txbf_top) --top txbf_top --netlist $< --scan-report $(TOP150)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILE150)/final/txbf_tile.v --block-scan-report $(TILE150)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(GRADE_HANDOFF_LOGS)/txbf_top_scan.log

# Time the clocks and the code bus on the sign-off's parasitics
$(GRADE_HANDOFF)/txbf_top_clocking.rpt: $(TOP150)/final/txbf_top.v $(TILE150)/final/txbf_tile.v $(GRADE_TOP_SDC) \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(GRADE_TILE_SIGNOFF)/parasitics/*.spef $(GRADE_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(GRADE_HANDOFF_LOGS)
	python3 -B flow/handoff_clocking.py --timer "$(PNR_READ)" --threads $(THREADS) --top txbf_top --block txbf_tile \
	  --sdc $(GRADE_TOP_SDC) --top-netlist $< --block-netlist $(TILE150)/final/txbf_tile.v \
	  --top-spef '$(GRADE_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(GRADE_TILE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(GRADE_HANDOFF_LOGS)/clocking --out $@ 2>&1 | tee $(GRADE_HANDOFF_LOGS)/txbf_top_clocking.log

# Release 1.0's and 1.1's hand-offs are the baselines of the comparisons below. They are read
# as they were handed over and are no prerequisites, so that a check of the grade never
# rebuilds an earlier release.
BASE_TILE_LEF := $(TILE)/views/txbf_tile.lef
BASE_TOP_LEF := $(TOP)/views/txbf_top.lef
BASE_CLOCKING := $(ECO_HANDOFF)/txbf_top_clocking.rpt

# Compare the pins with release 1.0
compare_lef = python3 -B scripts/compare_lef.py --macro $(3) --base $(1) --changed $(2)

grade-check-pins: $(GRADE_HANDOFF)/txbf_tile_pins.csv $(GRADE_HANDOFF)/txbf_top_pins.csv $(GRADE_TILE_LEF) \
  $(TOP150)/views/txbf_top.lef scripts/compare_lef.py
	@echo "grade-check-pins: tile pin list against $(HANDOFF)/txbf_tile_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_tile_pins.csv,$(GRADE_HANDOFF)/txbf_tile_pins.csv)
	@echo "grade-check-pins: top pin list against $(HANDOFF)/txbf_top_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(GRADE_HANDOFF)/txbf_top_pins.csv)
	$(call compare_lef,$(BASE_TILE_LEF),$(GRADE_TILE_LEF),txbf_tile)
	$(call compare_lef,$(BASE_TOP_LEF),$(TOP150)/views/txbf_top.lef,txbf_top)
	@echo "grade-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's"

# The grade keeps the code register's place and early clock, so the pulser interface sees the
# code bus's clock to output of release 1.1 within 0.1 ns at every corner
GRADE_CLOCKING_LIMIT_NS := 0.1

grade_compare_clocking = python3 -B scripts/compare_clocking.py --base $(BASE_CLOCKING) --changed $(1) \
  --limit $(GRADE_CLOCKING_LIMIT_NS)

grade-check-clocking: $(GRADE_HANDOFF)/txbf_top_clocking.rpt
	$(call grade_compare_clocking,$<)

# Check the grade's period everywhere it is set. The lock holds only the specification's
# 7.27 ns, which a slower grade would still meet.
GRADE_PERIOD_NS := 6.666
# Read the sign-off reports that exist so far
GRADE_PERIOD_REPORTS ?= $(wildcard $(GRADE_REPORTS))
grade_period = python3 -B scripts/grade_period.py --period $(GRADE_PERIOD_NS) \
  --design designs/txbf_tile_150.json designs/txbf_top_150.json --config $(GRADE_TILE_CONFIG) $(GRADE_TOP_CONFIG) \
  $(if $(GRADE_PERIOD_REPORTS),--report $(GRADE_PERIOD_REPORTS))

grade-check-period:
	$(grade_period) --sdc $(GRADE_TILE_SDC) $(GRADE_TOP_SDC)

# Bad inputs of the grade's checks, and of the project's checks on the grade
grade-checks-bad: grade-check-lef-bad grade-check-clocking-bad grade-check-period-bad
	$(MAKE) check-scan-bad check-flat-timing-bad check-view-arcs-bad check-targets-bad $(GRADE_CHECK_VARS)

# Move code_out[0] one track north
grade-check-lef-bad:
	mkdir -p $(GRADE_BAD)
	awk '/^  PIN code_out\[0\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 4.62; $$5 += 4.62; moved = 0 } { print }' \
	  $(BASE_TILE_LEF) > $(GRADE_BAD)/txbf_tile_moved_pin.lef
	$(call expect_failure,$(call compare_lef,$(BASE_TILE_LEF),$(GRADE_BAD)/txbf_tile_moved_pin.lef,txbf_tile),$(GRADE_BAD)/lef,code_out[0]: shapes differ)

# Delay the latest code output at the slow corner by 150 ps
grade-check-clocking-bad:
	mkdir -p $(GRADE_BAD)
	awk -F'\t' '$$1 == "slow" && $$2 == "code*" { $$5 = sprintf("%.3f", $$5 + 0.150) } { print }' OFS='\t' \
	  $(BASE_CLOCKING) > $(GRADE_BAD)/late_code.rpt
	$(call expect_failure,$(call grade_compare_clocking,$(GRADE_BAD)/late_code.rpt),$(GRADE_BAD)/clocking,differs by more than the limit)

# Set the top's functional period to 6.8 ns
grade-check-period-bad:
	mkdir -p $(GRADE_BAD)
	sed 's/? 40.0 : 6.666}/? 40.0 : 6.8}/' $(GRADE_TOP_SDC) > $(GRADE_BAD)/txbf_top_150.sdc
	$(call expect_failure,$(grade_period) --sdc $(GRADE_TILE_SDC) $(GRADE_BAD)/txbf_top_150.sdc,$(GRADE_BAD)/period,clk_period is 6.8 ns)
