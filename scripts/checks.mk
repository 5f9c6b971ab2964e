# Project checks beside the sign-off

BUILD ?= build
TILE ?= $(BUILD)/txbf_tile
TOP ?= $(BUILD)/txbf_top
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifndef PNR_READ
include tools/tools.mk
endif

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
TIMER = $(PNR_READ)
SIMULATOR := tools/simulate.sh

# Inputs of each level at a stage of the flow (final, or one such as 4_2_place). At the final
# stage the parasitics are the sign-off's, a file a corner, and before it they are estimated
# from the placement. In the paths {corner} stands for the kit's corner name and {role} for
# slow, typ or fast.
CHECK_STAGE ?= final
TILE_STAGE ?= $(CHECK_STAGE)
TOP_STAGE ?= $(CHECK_STAGE)
stage_file = $(if $(filter final,$(2)),$(BUILD)/$(1)/final/$(1).$(3),$(BUILD)/$(1)/$(2).$(3))
stage_spef = $(if $(filter final,$(2)),$(BUILD)/signoff/$(1)/parasitics/{corner}.spef,$(CHECKS)/estimated/$(1)_$(2).spef)
TILE_NETLIST ?= $(call stage_file,txbf_tile,$(TILE_STAGE),v)
TOP_NETLIST ?= $(call stage_file,txbf_top,$(TOP_STAGE),v)
TOP_DEF ?= $(call stage_file,txbf_top,$(TOP_STAGE),def)
TILE_SPEF ?= $(call stage_spef,txbf_tile,$(TILE_STAGE))
TOP_SPEF ?= $(call stage_spef,txbf_top,$(TOP_STAGE))
TILE_VIEW ?= $(TILE)/views/txbf_tile_{role}.lib
TILE_LEF ?= $(TILE)/views/txbf_tile.lef
# Change listing of a metal-only change, whose spares the top's checks count as function cells
CHECK_CHANGE ?=
change_option = $(if $(CHECK_CHANGE), --change $(CHECK_CHANGE))
# Clocks are ideal until the tree is built, and estimated parasitics miss some nets
CHECK_CLOCKS ?= $(if $(filter 2_% 3_% 4_%,$(TOP_STAGE) $(TILE_STAGE)),ideal,propagated)
ANNOTATION = $(if $(filter $(CHECKS)/estimated/%,$(1)),,--full-annotation)
SCAN_REPORT_TILE ?= $(TILE)/logs/4_1_global.log
SCAN_REPORT_TOP ?= $(TOP)/logs/4_1_global.log
SIGNOFF_REPORTS ?= $(BUILD)/signoff/txbf_tile/report.json $(BUILD)/signoff/txbf_top/report.json
TILE_SDC ?= constraints/txbf_tile.sdc
TOP_SDC ?= constraints/txbf_top.sdc

# SRAM macros of the level checked, which the timing sessions read too
SRAM_NAMES ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export CHECK_SRAMS = $(SRAM_NAMES)
SRAM_LEFS := $(foreach sram,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(sram).lef)
SRAM_MODELS := $(addprefix $(SRAM_KIT)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(SRAM_NAMES)))
CELL_MODELS := $(CHECKS)/cells/sg13g2_stdcell.v scripts/sg13g2_slgcp_1.v

# Run a check that must fail on a bad input with the given words in its report
expect_failure = if $(1) > $(2).log 2>&1; then cat $(2).log; echo "$@: the check passed on a bad input"; exit 1; fi; \
  cat $(2).log; grep -qF -- "$(3)" $(2).log || { echo "$@: the check failed, but without: $(3)"; exit 1; }; \
  echo "$@: the check failed on the bad input with: $(3)"

.PHONY: checks check-scan check-reset-x check-flat-timing check-view-arcs check-targets \
  check-scan-bad check-reset-x-bad check-flat-timing-bad check-flat-timing-memory-bad check-view-arcs-bad \
  check-targets-bad \
  worst-paths worst-paths-bad handoff-pins-bad handoff-scan-bad handoff-clocking-bad

checks: check-scan check-reset-x check-flat-timing check-view-arcs check-targets

# Cell models for the simulator, written from the kit's Liberty functions. Liberty gives no
# function for the clock gate, whose model is written by hand.
$(CHECKS)/cells/sg13g2_stdcell.v: $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Estimated parasitics of a placed stage
$(CHECKS)/estimated/txbf_tile_%.spef: $(TILE)/%.odb scripts/estimated_spef.tcl
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$< CHECK_OUT=$@ CHECK_LEFS= $(TIMER) scripts/estimated_spef.tcl

$(CHECKS)/estimated/txbf_top_%.spef: $(TOP)/%.odb scripts/estimated_spef.tcl $(TILE_LEF)
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$< CHECK_OUT=$@ CHECK_LEFS="$(SRAM_LEFS) $(TILE_LEF)" \
	  $(TIMER) scripts/estimated_spef.tcl

estimated_spefs = $(filter $(CHECKS)/estimated/%,$(TILE_SPEF) $(TOP_SPEF))

# Scan shift through every chain of the tile, and of the top with its tiles
scan_tile = python3 -B scripts/scan_shift.py --top txbf_tile --netlist $(1) --scan-report $(SCAN_REPORT_TILE) \
  --models $(CELL_MODELS) --work $(2) --simulator $(SIMULATOR)
scan_top = SIM_DEFINES=FUNCTIONAL python3 -B scripts/scan_shift.py --top txbf_top --netlist $(TOP_NETLIST) \
  --scan-report $(SCAN_REPORT_TOP) --block txbf_tile --block-netlist $(TILE_NETLIST) \
  --block-scan-report $(SCAN_REPORT_TILE) --models $(CELL_MODELS) $(SRAM_MODELS) --work $(1) --simulator $(SIMULATOR)$(change_option)

check-scan: $(CELL_MODELS)
	$(call scan_tile,$(TILE_NETLIST),$(CHECKS)/scan_txbf_tile)
	$(call scan_top,$(CHECKS)/scan_txbf_top)

# Cut a tile chain by tying the scan input of the netlist's first scan flop low
check-scan-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(TILE_NETLIST) > $(CHECKS)/bad/txbf_tile_cut_chain.v
	$(call expect_failure,$(call scan_tile,$(CHECKS)/bad/txbf_tile_cut_chain.v,$(CHECKS)/bad/scan),$(CHECKS)/bad/scan,no pattern seen)

# Outputs after reset, in the RTL and in the routed netlists
reset_x = SIM_DEFINES=FUNCTIONAL python3 -B scripts/reset_x.py --bench scripts/reset_x_tb.sv --simulator $(SIMULATOR)

RESET_X_DESIGN ?= designs/txbf_top.json

check-reset-x: $(CELL_MODELS)
	$(reset_x) --name rtl --design $(RESET_X_DESIGN) --models scripts/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  --work $(CHECKS)/reset_x_rtl
	$(reset_x) --name netlist --netlist $(TOP_NETLIST) $(TILE_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
	  --work $(CHECKS)/reset_x_netlist

# Take the reset off the code register
check-reset-x-bad:
	mkdir -p $(CHECKS)/bad
	sed 's/code_q <= IDLE_CODE;/code_q <= code_q;/' rtl/top/txbf_top.sv > $(CHECKS)/bad/txbf_top.sv
	$(call expect_failure,$(reset_x) --name rtl --design designs/txbf_top.json \
	  --replace rtl/top/txbf_top.sv=$(CHECKS)/bad/txbf_top.sv --models scripts/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  --work $(CHECKS)/bad/reset_x,$(CHECKS)/bad/reset_x,code unknown)

# Flat timing across the hierarchy against the top's timing on the tile views
flat_timing = python3 -B scripts/flat_timing.py --timer "$(TIMER)" --threads $(CHECK_THREADS) --top txbf_top \
  --block txbf_tile --clocks $(CHECK_CLOCKS) --sdc $(TOP_SDC) --top-netlist $(TOP_NETLIST) \
  --top-spef "$(TOP_SPEF)" --block-netlist $(TILE_NETLIST) --block-spef "$(TILE_SPEF)" \
  $(call ANNOTATION,$(TOP_SPEF) $(TILE_SPEF))$(change_option)

check-flat-timing: $(estimated_spefs)
	$(flat_timing) --block-lib "$(TILE_VIEW)" --work $(CHECKS)/flat_timing

# Time the top on tile views whose delay arcs are 200 ps too fast
check-flat-timing-bad: $(estimated_spefs)
	mkdir -p $(CHECKS)/bad
	for role in slow fast; do \
	  python3 -B scripts/bad_view.py $(subst {role},$$role,$(TILE_VIEW)) $(CHECKS)/bad/txbf_tile_$$role.lib; \
	done
	$(call expect_failure,$(flat_timing) --block-lib "$(CHECKS)/bad/txbf_tile_{role}.lib" \
	  --work $(CHECKS)/bad/flat_timing,$(CHECKS)/bad/flat_timing,flat and view slack differ)

# Time the top with the clock wire of one SRAM 300 times more resistive, which makes the SRAM the
# latest sink of the core domain
check-flat-timing-memory-bad: $(estimated_spefs)
	mkdir -p $(CHECKS)/bad
	for role in slow fast; do \
	  spef=$$(python3 -B -c "import sys; sys.path.insert(0, 'scripts'); import corners; print(corners.expand('$(TOP_SPEF)', '$$role'))"); \
	  python3 -B scripts/resistive_clock.py --spef $$spef --instance u_template0.u_sram --factor 300 \
	    --out $(CHECKS)/bad/txbf_top_late_memory_$$role.spef || exit 1; \
	done
	$(call expect_failure,$(subst $(TOP_SPEF),$(CHECKS)/bad/txbf_top_late_memory_{role}.spef,$(flat_timing)) \
	  --block-lib "$(TILE_VIEW)" --work $(CHECKS)/bad/flat_timing_memory,$(CHECKS)/bad/flat_timing_memory,ns at slow over 0.6)

# Boundary arcs of the tile views against the extracted tile. The views are written in the
# implementation mode, and the top derates their delays by the constraints' 5%.
view_arcs = python3 -B scripts/view_arcs.py --timer "$(TIMER)" --threads $(CHECK_THREADS) --block txbf_tile \
  --clocks $(CHECK_CLOCKS) --sdc $(TILE_SDC) --mode implement --derate 0.05 \
  --netlist $(TILE_NETLIST) --spef "$(TILE_SPEF)" $(call ANNOTATION,$(TILE_SPEF))

check-view-arcs: $(filter $(CHECKS)/estimated/%,$(TILE_SPEF))
	$(view_arcs) --lib "$(TILE_VIEW)" --work $(CHECKS)/view_arcs

check-view-arcs-bad: $(filter $(CHECKS)/estimated/%,$(TILE_SPEF))
	mkdir -p $(CHECKS)/bad
	python3 -B scripts/bad_view.py $(subst {role},slow,$(TILE_VIEW)) $(CHECKS)/bad/txbf_tile_slow.lib
	$(call expect_failure,$(view_arcs) --lib "$(CHECKS)/bad/txbf_tile_{role}.lib" --corners slow \
	  --work $(CHECKS)/bad/view_arcs,$(CHECKS)/bad/view_arcs,more points over 60 ps)

# Tile row and the static drop of both levels
targets = python3 -B scripts/targets.py --block txbf_tile --lef $(TILE_LEF) $(SRAM_LEFS) --report $(SIGNOFF_REPORTS)

check-targets:
	$(targets) --top-def $(TOP_DEF)

# Move tile 3 30 um east, which opens a channel over the specification's 20 um
check-targets-bad:
	mkdir -p $(CHECKS)/bad
	awk '$$2 == "u_tile3" && $$3 == "txbf_tile" { $$7 += 30000 } { print }' $(TOP_DEF) > $(CHECKS)/bad/txbf_top.def
	$(call expect_failure,$(targets) --top-def $(CHECKS)/bad/txbf_top.def,$(CHECKS)/bad/targets,channel u_tile2 to u_tile3 is 30.00 um)

# Worst paths of each level's sign-off, as tables for the run records
worst_paths = python3 -B scripts/worst_paths.py
WORST_PATHS_BAD := $(CHECKS)/bad/worst_paths/txbf_tile

worst-paths:
	$(worst_paths) $(BUILD)/signoff/txbf_tile --out $(CHECKS)/worst_paths_txbf_tile.rst
	$(worst_paths) $(BUILD)/signoff/txbf_top --out $(CHECKS)/worst_paths_txbf_top.rst

# Cut the tile's functional setup report in the middle of a path
worst-paths-bad:
	rm -rf $(WORST_PATHS_BAD)
	mkdir -p $(WORST_PATHS_BAD)
	cp -r $(BUILD)/signoff/txbf_tile/timing $(BUILD)/signoff/txbf_tile/crossings $(WORST_PATHS_BAD)
	head -n 400 $(BUILD)/signoff/txbf_tile/timing/func/slow_1p08V_125C/setup.rpt \
	  > $(WORST_PATHS_BAD)/timing/func/slow_1p08V_125C/setup.rpt
	$(call expect_failure,$(worst_paths) $(WORST_PATHS_BAD),$(CHECKS)/bad/worst_paths,report ends inside the path)

# Hand-off generators on bad inputs

# Move the tile's bus_out_word[0] one slot north, off the height of bus_in_word[0]
handoff-pins-bad:
	mkdir -p $(CHECKS)/bad
	awk '/^    - bus_out_word\[0\] / { moved = 1 } moved && /FIXED/ { $$5 += 4620; moved = 0 } { print }' \
	  $(TILE)/final/txbf_tile.def > $(CHECKS)/bad/txbf_tile_moved_pin.def
	$(call expect_failure,python3 -B flow/handoff_pins.py --def $(CHECKS)/bad/txbf_tile_moved_pin.def \
	  --partner bus_in_=bus_out_ --partner code_out=code_in --out $(CHECKS)/bad/txbf_tile_pins.csv,$(CHECKS)/bad/pins,does not face)

# Cut a tile chain by tying the scan input of the netlist's first scan flop low
handoff-scan-bad:
	mkdir -p $(CHECKS)/bad
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(TILE_NETLIST) > $(CHECKS)/bad/txbf_tile_cut_chain.v
	$(call expect_failure,python3 -B flow/handoff_scan.py --top txbf_tile --netlist $(CHECKS)/bad/txbf_tile_cut_chain.v \
	  --out $(CHECKS)/bad/txbf_tile_scan.rpt,$(CHECKS)/bad/handoff_scan,0 scan successors)

# Take the top's parasitics from a folder that holds none
handoff-clocking-bad:
	mkdir -p $(CHECKS)/bad/no_parasitics
	$(call expect_failure,python3 -B flow/handoff_clocking.py --timer "$(TIMER)" --threads 2 --top txbf_top \
	  --block txbf_tile --sdc $(TOP_SDC) --top-netlist $(TOP_NETLIST) --block-netlist $(TILE_NETLIST) \
	  --top-spef '$(CHECKS)/bad/no_parasitics/{corner}.spef' --block-spef '$(TILE_SPEF)' \
	  --work $(CHECKS)/bad/clocking --out $(CHECKS)/bad/txbf_top_clocking.rpt,$(CHECKS)/bad/clocking,missing input)
