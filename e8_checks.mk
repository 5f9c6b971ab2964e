# Release 1.6 checks and hand-off of the E8 derivative

E8_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_top_e8
E8_REPORTS := $(SP_TILE_SIGNOFF)/report.json $(E8_TOP_SIGNOFF)/report.json
E8_CHECKS ?= $(BUILD)/checks/e8_16
E8_BAD := $(E8_CHECKS)/bad
E8_HANDOFF ?= $(BUILD)/handoff-e8
E8_HANDOFF_LOGS := $(E8)/handoff

.PHONY: e8-signoff-checks e8-checks e8-check-floorplan e8-spare-check e8-equiv e8-equiv-at4 e8-handoff \
  e8-check-pins e8-check-clocking e8-power-table e8-checks-bad e8-floorplan-bad

# Run after the derivative's sign-off, whose parasitics flat timing and the clocking report read.
# The port clocking check comes last, since it reads the hand-off's clocking report.
e8-signoff-checks:
	$(MAKE) e8-checks e8-check-floorplan e8-spare-check e8-equiv e8-equiv-at4 e8-handoff e8-check-pins \
	  e8-power-table
	$(MAKE) e8-check-clocking
	$(MAKE) e8-checks-bad

# The project's checks on the derivative's top with release 1.4's tile, each file named on its own
E8_CHECK_VARS = CHECKS=$(E8_CHECKS) SRAM_NAMES='$(E8_SRAMS)' TILE_NETLIST=$(TILESP)/final/txbf_tile.v \
  TOP_NETLIST=$(TOPE8)/final/txbf_top.v TOP_DEF=$(TOPE8)/final/txbf_top.def \
  TILE_SPEF='$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' TOP_SPEF='$(E8_TOP_SIGNOFF)/parasitics/{corner}.spef' \
  TILE_VIEW='$(TILESP)/views/txbf_tile_{role}.lib' TILE_LEF=$(SP_TILE_LEF) \
  SCAN_REPORT_TILE=$(TILESP)/logs/4_1_global.log SCAN_REPORT_TOP=$(TOPE8)/logs/4_1_global.log \
  RESET_X_DESIGN=$(E8_DESIGN) SIGNOFF_REPORTS='$(E8_REPORTS)' TILE_SDC=$(SP_TILE_SDC) TOP_SDC=$(txbf_top_e8_SDC)

e8-checks: $(E8_SRC)/applied
	$(MAKE) check-scan check-reset-x check-flat-timing check-targets $(E8_CHECK_VARS)

# Floorplan and scan check of the final layout
e8_floorplan = FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(TOPE8) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
  CHECK_STAGE=final/txbf_top $(PNR_READ) scripts/check_floorplan.tcl

e8-check-floorplan: $(TOPE8)/final/txbf_top.odb
	mkdir -p $(E8_CHECKS)
	$(e8_floorplan) 2>&1 | tee $(E8_CHECKS)/check_floorplan.rpt

# Spare check of the final layout against the derivative's grid: layout, report
e8_spare_check = $(call check_spares,$(1),$(TOPE8)/4_2_place.def,flow/txbf_top_e8.cfg.tcl,$(2))

e8-spare-check: $(TOPE8)/final/txbf_top.def
	mkdir -p $(E8_CHECKS)
	$(call e8_spare_check,$<,$(E8_CHECKS)/spares_top.rpt)

$(TOPE8)/final/spare_marks.txt: $(TOPE8)/final/txbf_top.def flow/handoff_spares.py scripts/check_spares.py
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $(@D)/spares.csv --marks $@

# The placed and the final netlist against the derivative's RTL, the bound checks left out
E8_REFERENCE := $(E8)/reference/txbf_top_e8.json

$(E8_REFERENCE): $(E8_SRC)/applied $(E8_DESIGN)
	mkdir -p $(@D)
	python3 -B -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f for f in d["files"] if not f.startswith("lowpower/")]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(E8_DESIGN) $@

e8-equiv: $(TOPE8)/4_2_place.odb $(TOPE8)/final/txbf_top.v $(E8_REFERENCE)
	EQUIV_WORK=$(realpath $(BUILD))/txbf_top_e8/equiv_place EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) \
	  $(EQUIV_RUN) txbf_top_e8 $(TOPE8)/4_2_place.v $(E8_REFERENCE)
	EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_e8 $(TOPE8)/final/txbf_top.v $(E8_REFERENCE)

# The patched RTL at four events against release 1.5's patched RTL, so that the patch changes
# nothing but the derivative: the patched RTL is synthesized without the define, by release
# 1.5's settings, and proven against release 1.5's reference of its equivalence run. The tables
# stand in a generate block that picks their wrapper, so their paths (g_tables.u_table0 and
# g_tables.u_table1) are mapped to release 1.5's.
E8_AT4 := $(E8)/at4
E8_AT4_FILES = $(filter-out lowpower/%,$(call design_files,txbf_top_e8))

$(E8_AT4)/synth/txbf_top.v: $(E8_SRC)/applied $(txbf_top_spare_SDC) $(txbf_top_spare_SYNTH_SCRIPT) \
  $(filter $(BUILD)/%,$(txbf_top_spare_MACRO_LIBS))
	mkdir -p $(E8_AT4)/logs
	SYNTH_TOP=txbf_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(txbf_top_spare_SDC) \
	SYNTH_FILES="$(E8_AT4_FILES)" SYNTH_RESETS="$(txbf_top_spare_RESETS)" \
	SYNTH_BLACKBOXES="$(txbf_top_spare_BLACKBOXES)" SYNTH_MACRO_LIBS="$(txbf_top_spare_MACRO_LIBS)" \
	  $(SYNTH) $(txbf_top_spare_SYNTH_SCRIPT) 2>&1 | tee $(E8_AT4)/logs/1_synth.log

e8-equiv-at4: $(E8_AT4)/synth/txbf_top.v $(OV_MASK_REF)/txbf_top_overrun.json
	EQUIV_WORK=$(realpath $(BUILD))/e8_16/at4/equiv EQUIV_HINTS=$(realpath $(E8_AT4))/synth/hints \
	  EQUIV_RENAME=g_tables.u_table=u_table \
	  EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) \
	  $(EQUIV_RUN) txbf_top_overrun $< $(OV_MASK_REF)/txbf_top_overrun.json

# Hand-off of the derivative: GDS, netlist, LEF, timing views and parasitics at each corner, the
# constraints of each mode, pin list, spare and scan listings, and the clocking report
E8_HANDOFF_FILES := $(E8_HANDOFF)/txbf_top.gds $(E8_HANDOFF)/txbf_top.lef $(E8_HANDOFF)/txbf_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(E8_HANDOFF)/txbf_top_$(corner).lib $(E8_HANDOFF)/txbf_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(E8_HANDOFF)/txbf_top_$(mode).sdc) \
  $(E8_HANDOFF)/txbf_top_pins.csv $(E8_HANDOFF)/txbf_top_spares.csv $(E8_HANDOFF)/txbf_top_scan.rpt \
  $(E8_HANDOFF)/txbf_top_clocking.rpt

e8-handoff: $(E8_HANDOFF_FILES)

$(E8_HANDOFF)/txbf_top.gds: $(TOPE8)/final/txbf_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(E8_HANDOFF)/txbf_top.v: $(TOPE8)/final/txbf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(E8_HANDOFF)/txbf_top.lef: $(TOPE8)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(TOPE8)/views/txbf_top.lef $@

$(E8_HANDOFF)/txbf_top_%.lib: $(TOPE8)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(TOPE8)/views/txbf_top_$*.lib $@

$(E8_HANDOFF)/txbf_top_%.spef: $(TOPE8)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(TOPE8)/views/txbf_top_$*.spef $@

# Write each mode's constraints on the routed layout
$(foreach mode,$(HANDOFF_MODES),$(E8_HANDOFF)/txbf_top_$(mode).sdc): $(E8_HANDOFF)/txbf_top_%.sdc: \
  $(TOPE8)/views/txbf_top_slow.lib $(txbf_top_e8_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(E8_HANDOFF_LOGS)
	FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(TOPE8) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) FLOW_SDC_MODE=$* \
	  FLOW_SDC_OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(E8_HANDOFF_LOGS)/txbf_top_$*.log

$(E8_HANDOFF)/txbf_top_pins.csv: $(TOPE8)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D) $(E8_HANDOFF_LOGS)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(E8_HANDOFF_LOGS)/txbf_top_pins.log

$(E8_HANDOFF)/txbf_top_spares.csv: $(TOPE8)/final/txbf_top.def flow/handoff_spares.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --out $@

$(E8_HANDOFF)/txbf_top_scan.rpt: $(TOPE8)/final/txbf_top.v $(TOPE8)/logs/4_1_global.log $(TILESP)/final/txbf_tile.v \
  $(TILESP)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(E8_HANDOFF)/txbf_top_$(mode).sdc)
	@mkdir -p $(@D) $(E8_HANDOFF_LOGS)
	python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(E8_HANDOFF)/txbf_top_$(mode).sdc) \
	  --top txbf_top --netlist $< --scan-report $(TOPE8)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILESP)/final/txbf_tile.v --block-scan-report $(TILESP)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(E8_HANDOFF_LOGS)/txbf_top_scan.log

# Time the clocks, the code bus and the AHB-Lite outputs on the sign-off's parasitics, with the
# derivative's SRAMs
$(E8_HANDOFF)/txbf_top_clocking.rpt: $(TOPE8)/final/txbf_top.v $(TILESP)/final/txbf_tile.v $(txbf_top_e8_SDC) \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(SP_TILE_SIGNOFF)/parasitics/*.spef $(E8_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(E8_HANDOFF_LOGS)
	CHECK_SRAMS='$(E8_SRAMS)' $(spare_clocking) --sdc $(txbf_top_e8_SDC) --top-netlist $< \
	  --block-netlist $(TILESP)/final/txbf_tile.v --top-spef '$(E8_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(E8_HANDOFF_LOGS)/clocking --out $@ 2>&1 | tee $(E8_HANDOFF_LOGS)/txbf_top_clocking.log

# Pins and LEF of the top against release 1.0's
e8-check-pins: $(E8_HANDOFF)/txbf_top_pins.csv $(TOPE8)/views/txbf_top.lef scripts/compare_lef.py
	@echo "e8-check-pins: top pin list against $(HANDOFF)/txbf_top_pins.csv"
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(E8_HANDOFF)/txbf_top_pins.csv)
	$(call compare_lef,$(BASE_TOP_LEF),$(TOPE8)/views/txbf_top.lef,txbf_top)
	@echo "e8-check-pins: PASS  the top's pin list, pins and outline equal release 1.0's"

# Clock insertion, the code bus and the AHB-Lite outputs within 0.1 ns of release 1.1's at every
# corner, as for release 1.4
e8-check-clocking: $(E8_HANDOFF)/txbf_top_clocking.rpt $(SP_BASE_CLOCKING)
	$(call spare_compare_clocking,$<)

# Power of the top by group and unit, with the tiles at their own run's power, the derivative's
# SRAMs and release 1.4's tile view
e8-power-table: SRAM_NAMES := $(E8_SRAMS)
e8-power-table: TILE := $(TILESP)
e8-power-table:
	mkdir -p $(POWER_OUT)
	$(call power_table,$(E8_TOP_SIGNOFF),$(TOPE8)/final/txbf_top.v,$(TOPE8)/synth/registers.tsv,clk ahb_hclk, \
	  --block-report txbf_tile=$(SP_TILE_SIGNOFF)/report.json --title 'Power of the top of the E8 derivative', \
	  $(POWER_OUT)/release_1.6_e8_top)

# Bad inputs of the project's checks on the derivative
e8-checks-bad: e8-floorplan-bad
	$(MAKE) check-scan-bad check-flat-timing-bad check-flat-timing-memory-bad check-targets-bad $(E8_CHECK_VARS)

# The floorplan stops when the column does not fit: tables 60 um taller than the 512x32
e8-floorplan-bad: $(TOPE8)/synth/txbf_top.v
	mkdir -p $(E8_BAD)/floorplan
	$(call expect_failure,FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(E8_BAD)/floorplan FLOW_TILE_VIEWS=$(TILESP)/views \
	  FLOW_THREADS=$(THREADS) FLOW_HELD_PLACES=$(E8_HELD_PLACES) CHECK_TABLE_GROWTH=60 CHECK_NETLIST=$< \
	  $(PNR_RUN) scripts/e8_floorplan_bad.tcl,$(E8_BAD)/floorplan/run,is smaller than the)

# The derivative's bench with the memory checks of its own copy bound into its wrappers
.PHONY: e8-bench e8-bench-bad
e8-bench: $(E8_SRC)/applied
	BENCH_DESIGN=$(E8_DESIGN) BENCH_WORK=$(E8_CHECKS)/bench $(BENCH_RUN)

# The bound capture check stops a table wrapper that captures one edge after the read
E8_BENCH_BAD := $(E8_BAD)/bench
comma := ,
e8-bench-bad: $(E8_SRC)/applied
	rm -rf $(E8_BENCH_BAD)
	mkdir -p $(E8_BENCH_BAD)/src
	cp -r $(E8_SRC)/rtl $(E8_SRC)/tb $(E8_SRC)/tests $(E8_BENCH_BAD)/src/
	sed -i 's/capture_q <= read_edge_q;/capture_q <= read_q;/' $(E8_BENCH_BAD)/src/rtl/common/txbf_sram_512x32.sv
	grep -q 'capture_q <= read_q;' $(E8_BENCH_BAD)/src/rtl/common/txbf_sram_512x32.sv
	python3 -B scripts/moved_design.py --design $(E8_DESIGN) --source build/e8_16/src --target $(E8_BENCH_BAD)/src \
	  --out $(E8_BENCH_BAD)/design.json
	$(call expect_failure,BENCH_DESIGN=$(E8_BENCH_BAD)/design.json BENCH_WORK=$(E8_BENCH_BAD)/work $(BENCH_RUN) \
	  '+test=pingpong$(comma)table_events +cases=$(E8_BENCH_BAD)/src/tests/cases',$(E8_BENCH_BAD)/run,u_table0.u_checks.capture_timing: capture not exactly two cycles after a read)

# Clock to output of the ports at the first placement, ideal clocks and estimated wires, against
# release 1.4's placement, for the run record
E8_PLACED_PORTS := $(E8_CHECKS)/placed_ports_txbf_top_e8.tsv $(E8_CHECKS)/placed_ports_txbf_top_spare.tsv
.PHONY: e8-placed-ports
e8-placed-ports: $(TOPE8)/4_2_place.odb $(TOPSP)/4_2_place.odb scripts/placed_ports.tcl
	mkdir -p $(E8_CHECKS)
	FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(TOPE8) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(CHECK_THREADS) \
	  FLOW_HELD_PLACES=$(E8_HELD_PLACES) CHECK_STAGE=4_2_place CHECK_OUT=$(E8_CHECKS)/placed_ports_txbf_top_e8.tsv \
	  $(PNR_READ) scripts/placed_ports.tcl
	FLOW_LEVEL=txbf_top_spare FLOW_BUILD=$(TOPSP) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(CHECK_THREADS) \
	  CHECK_STAGE=4_2_place CHECK_OUT=$(E8_CHECKS)/placed_ports_txbf_top_spare.tsv $(PNR_READ) scripts/placed_ports.tcl
