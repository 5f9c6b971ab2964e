# Release 1.5 checks and hand-off
#
# The checks that name spares apart read the change listing, so that the change's registers
# count as function registers and every other spare keeps release 1.4's rule.

OV_CHANGE ?= $(TOPOV)/final/change.json
OV_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txbf_top_overrun
OV_CHECKS ?= $(BUILD)/checks/overrun_15
OV_BAD := $(OV_CHECKS)/bad
OV_HANDOFF ?= $(BUILD)/handoff-1.5

.PHONY: overrun-checks overrun-check-floorplan overrun-spare-check overrun-handoff-listings overrun-checks-bad \
  overrun-spare-check-bad overrun-floorplan-bad overrun-handoff-scan-bad overrun-scan-bad overrun-flat-timing-bad

# Scan shift and flat timing of the changed top with release 1.4's tile: checks folder, listing.
# The stitching report stays release 1.4's, and the listing adds its registers to their chain.
ov_check_vars = CHECKS=$(1) CHECK_CHANGE=$(2) TILE_NETLIST=$(TILESP)/final/txbf_tile.v \
  TOP_NETLIST=$(TOPOV)/final/txbf_top.v TOP_DEF=$(TOPOV)/final/txbf_top.def \
  TILE_SPEF='$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' TOP_SPEF='$(OV_TOP_SIGNOFF)/parasitics/{corner}.spef' \
  TILE_VIEW='$(TILESP)/views/txbf_tile_{role}.lib' TILE_LEF=$(SP_TILE_LEF) \
  SCAN_REPORT_TILE=$(TILESP)/logs/4_1_global.log SCAN_REPORT_TOP=$(TOPSP)/logs/4_1_global.log \
  TILE_SDC=$(SP_TILE_SDC) TOP_SDC=$(SP_TOP_SDC)

overrun-checks: $(OV_CHANGE)
	$(MAKE) check-scan check-flat-timing $(call ov_check_vars,$(OV_CHECKS),$(OV_CHANGE))

# Floorplan and scan check of the changed top's final layout, with a listing
ov_floorplan = FLOW_LEVEL=txbf_top_spare FLOW_BUILD=$(TOPOV) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
  CHECK_STAGE=final/txbf_top CHECK_CHANGE=$(1) $(PNR_READ) scripts/check_floorplan.tcl

overrun-check-floorplan: $(TOPOV)/final/txbf_top.odb $(OV_CHANGE)
	mkdir -p $(OV_CHECKS)
	$(call ov_floorplan,$(OV_CHANGE)) 2>&1 | tee $(OV_CHECKS)/check_floorplan.rpt

# Spare check of the changed top: layout, report, listing
ov_spare_check = $(call check_spares,$(1),$(TOPSP)/4_2_place.def,flow/txbf_top_spare.cfg.tcl,$(2)) --change $(3)

overrun-spare-check: $(TOPOV)/final/txbf_top.def $(OV_CHANGE)
	mkdir -p $(OV_CHECKS)
	$(call ov_spare_check,$<,$(OV_CHECKS)/spares_top.rpt,$(OV_CHANGE))

# Hand-off listings of the spares and the scan chains, with the used spares marked. The mode
# constraints come from the hand-off's own rules.
overrun-handoff-listings: $(OV_HANDOFF)/txbf_top_spares.csv $(OV_HANDOFF)/txbf_top_scan.rpt

$(OV_HANDOFF)/txbf_top_spares.csv: $(TOPOV)/final/txbf_top.def $(OV_CHANGE) flow/handoff_spares.py \
  scripts/check_spares.py scripts/change_listing.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_spares.py --def $< --lef $(SPARE_LEF) --change $(OV_CHANGE) --out $@

$(OV_HANDOFF)/txbf_top_scan.rpt: $(TOPOV)/final/txbf_top.v $(OV_CHANGE) $(TOPSP)/logs/4_1_global.log \
  $(TILESP)/final/txbf_tile.v $(TILESP)/logs/4_1_global.log flow/handoff_scan.py scripts/change_listing.py \
  $(foreach mode,$(HANDOFF_MODES),$(OV_HANDOFF)/txbf_top_$(mode).sdc)
	@mkdir -p $(@D) $(TOPOV)/handoff
	python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(OV_HANDOFF)/txbf_top_$(mode).sdc) \
	  --top txbf_top --netlist $< --scan-report $(TOPSP)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILESP)/final/txbf_tile.v --block-scan-report $(TILESP)/logs/4_1_global.log \
	  --change $(OV_CHANGE) --out $@ 2>&1 | tee $(TOPOV)/handoff/txbf_top_scan.log

# Damaged copies of the listing: a used logic cell left out, a register's D given as its Q net,
# the second register left out, the chain named as its neighbour, and the registers of another
# cluster named in place of the change's
OV_BAD_LISTINGS := $(addprefix $(OV_BAD)/listings/,omitted_spare.json moved_pin.json omitted_register.json \
  wrong_chain.json unclocked_registers.json)

$(OV_BAD_LISTINGS) &: $(OV_CHANGE) scripts/change_bad_inputs.py scripts/change_listing.py
	python3 -B scripts/change_bad_inputs.py --change $< --out $(OV_BAD)/listings

overrun-checks-bad: overrun-spare-check-bad overrun-floorplan-bad overrun-handoff-scan-bad overrun-scan-bad \
  overrun-flat-timing-bad

overrun-spare-check-bad: $(OV_BAD_LISTINGS) $(TOPOV)/final/txbf_top.def
	$(call expect_failure,$(call ov_spare_check,$(TOPOV)/final/txbf_top.def,$(OV_BAD)/omitted_spare.rpt,$(OV_BAD)/listings/omitted_spare.json), \
	  $(OV_BAD)/omitted_spare,but the change listing omits it)
	$(call expect_failure,$(call ov_spare_check,$(TOPOV)/final/txbf_top.def,$(OV_BAD)/moved_pin.rpt,$(OV_BAD)/listings/moved_pin.json), \
	  $(OV_BAD)/moved_pin,the change listing gives)

overrun-floorplan-bad: $(OV_BAD_LISTINGS) $(TOPOV)/final/txbf_top.odb
	$(call expect_failure,$(call ov_floorplan,$(OV_BAD)/listings/omitted_register.json), \
	  $(OV_BAD)/floorplan_omitted_register,1 of them on a chain)
	$(call expect_failure,$(call ov_floorplan,$(OV_BAD)/listings/wrong_chain.json), \
	  $(OV_BAD)/floorplan_wrong_chain,FAIL  2 registers of the change on the chain from)

ov_handoff_scan = python3 -B flow/handoff_scan.py --top txbf_top --netlist $(TOPOV)/final/txbf_top.v \
  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
  --block-netlist $(TILESP)/final/txbf_tile.v --change $(1) --out $(2)

overrun-handoff-scan-bad: $(OV_BAD_LISTINGS) $(TOPOV)/final/txbf_top.v
	$(call expect_failure,$(call ov_handoff_scan,$(OV_BAD)/listings/omitted_register.json,$(OV_BAD)/omitted_register_scan.rpt), \
	  $(OV_BAD)/handoff_scan_omitted_register,is on the chain from)
	$(call expect_failure,$(call ov_handoff_scan,$(OV_BAD)/listings/wrong_chain.json,$(OV_BAD)/wrong_chain_scan.rpt), \
	  $(OV_BAD)/handoff_scan_wrong_chain,of the change is on the chain from)

overrun-scan-bad: $(OV_BAD_LISTINGS)
	$(call expect_failure,$(MAKE) check-scan $(call ov_check_vars,$(OV_BAD)/checks,$(OV_BAD)/listings/wrong_chain.json), \
	  $(OV_BAD)/scan_wrong_chain,FAIL scan_in[)

overrun-flat-timing-bad: $(OV_BAD_LISTINGS)
	$(call expect_failure,$(MAKE) check-flat-timing $(call ov_check_vars,$(OV_BAD)/checks,$(OV_BAD)/listings/unclocked_registers.json), \
	  $(OV_BAD)/flat_timing_unclocked,failed: no clock edge reaches)

# Mask comparison
MASKS_BASE_GDS ?= $(TOPSP)/final/txbf_top.gds
MASKS_BASE_DEF ?= $(TOPSP)/final/txbf_top.def
MASKS_CHECKS := $(BUILD)/checks/masks
MASKS_BAD := $(MASKS_CHECKS)/bad
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_NARROW := Metal1,Via1

# Compare a changed top with the base: changed GDS, changed DEF, report, then any further options
# (for example --allowed Metal1,Via1,Metal2). A changed top is compared as in
#   $(call compare_masks,$(TOPOV)/final/txbf_top.gds,$(TOPOV)/final/txbf_top.def,$(MASKS_CHECKS)/txbf_top.rpt)
compare_masks = $(MASKS_PYTHON) -B scripts/compare_masks.py $(MASKS_BASE_GDS) $(1) --top txbf_top \
  --def $(MASKS_BASE_DEF) --changed-def $(2) --out $(3) $(4)

.PHONY: masks-check-bad

# Compare the base with a cell moved one site, with a Metal2 wire added and a VDD stripe shortened in
# the DEF, and with a Metal2 wire and a Via1 cut added, once outside the allowed masks and once within
masks-check-bad: $(MASKS_BASE_GDS) $(MASKS_BASE_DEF) scripts/compare_masks.py scripts/compare_masks_bad.py
	$(MASKS_PYTHON) -B scripts/compare_masks_bad.py --gds $(MASKS_BASE_GDS) --def $(MASKS_BASE_DEF) --top txbf_top \
	  --out $(MASKS_BAD)
	$(call expect_failure,$(call compare_masks,$(MASKS_BAD)/moved.gds,$(MASKS_BASE_DEF),$(MASKS_BAD)/moved.rpt), \
	  $(MASKS_BAD)/moved,moved: $$(cat $(MASKS_BAD)/moved.txt))
	grep -qF 'differ: Activ.drawing 1/0, GatPoly.drawing 5/0' $(MASKS_BAD)/moved.log || \
	  { echo "$@: the moved cell's front-end masks are not named"; exit 1; }
	$(call expect_failure,$(call compare_masks,$(MASKS_BAD)/metal.gds,$(MASKS_BAD)/metal.def,$(MASKS_BAD)/metal.rpt), \
	  $(MASKS_BAD)/metal,FAIL  supply wiring differs)
	grep -qE '^Metal2.drawing +10/0 +differs' $(MASKS_BAD)/metal.rpt || \
	  { echo "$@: Metal2 is not listed as changed"; exit 1; }
	$(call expect_failure,$(call compare_masks,$(MASKS_BAD)/good.gds,$(MASKS_BASE_DEF),$(MASKS_BAD)/outside.rpt, \
	  --allowed $(MASKS_NARROW)),$(MASKS_BAD)/outside,masks that may not change differ: Metal2.drawing 10/0)
	$(call compare_masks,$(MASKS_BAD)/good.gds,$(MASKS_BASE_DEF),$(MASKS_BAD)/good.rpt)
	[ "$$(tail -n 1 $(MASKS_BAD)/good.rpt)" = "PASS  masks that change: Via1, Metal2" ] || \
	  { echo "$@: the metal-only copy did not pass with Via1 and Metal2"; exit 1; }
	@echo "$@: PASS  the comparison failed on every bad copy and passed the metal-only one"


# Run after release 1.5's sign-off, whose parasitics flat timing and the clocking report read
.PHONY: overrun-signoff-checks overrun-equiv overrun-check-goal overrun-check-masks overrun-handoff \
  overrun-check-pins overrun-check-clocking overrun-reset-x overrun-check-goal-bad

overrun-signoff-checks:
	$(MAKE) overrun-checks overrun-check-floorplan overrun-spare-check overrun-reset-x overrun-check-goal \
	  overrun-check-masks overrun-equiv overrun-handoff overrun-check-pins
	$(MAKE) overrun-check-clocking
	$(MAKE) overrun-checks-bad overrun-check-goal-bad masks-check-bad overrun-equiv-bad

# The changed netlist against the patched RTL, with release 1.1's element mask and mask copy as
# for release 1.4's proof, and the opened spare clock gates of the listing taken as buffers
OV_MASK_REF := $(OV)/mask_ref
OV_OPEN_GATES = $(shell python3 -c 'import json, sys; print(" ".join(s["instance"] for s in json.load(open(sys.argv[1]))["spares"] \
  if s["role"] == "clock_gate"))' $(OV_CHANGE))

$(OV_MASK_REF)/txbf_top_overrun.json: $(OV_SRC)/applied $(ECO_DESIGN) $(OV_DESIGN)
	rm -rf $(OV_MASK_REF)
	mkdir -p $(OV_MASK_REF)
	cp -r $(OV_SRC)/rtl $(OV_MASK_REF)/
	for file in $(LP_MASK_FILES); do cp $(ECO_SRC)/$$file $(OV_MASK_REF)/$$file; done
	python3 -B -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print("".join(part for part in re.split(r"(?m)^(?=--- a/)", text) if any(part.startswith("--- a/" + f) for f in sys.argv[2:])), end="")' \
	  $(OV_PATCH) $(LP_MASK_FILES) | patch -d $(OV_MASK_REF) -p1 --no-backup-if-mismatch --forward
	python3 -B -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"] if not f.startswith("lowpower/")]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(OV_DESIGN) $(OV_SRC)/ $(OV_MASK_REF)/ $@

overrun-equiv: $(TOPOV)/final/txbf_top.v $(TOPOV)/synth/txbf_top.v $(OV_MASK_REF)/txbf_top_overrun.json $(OV_CHANGE)
	EQUIV_OPEN_GATES='$(OV_OPEN_GATES)' EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) \
	  $(EQUIV_RUN) txbf_top_overrun $< $(OV_MASK_REF)/txbf_top_overrun.json

# Four-state reset simulation of the patched RTL and of the changed netlist
overrun-reset-x: $(OV_SRC)/applied $(TOPOV)/final/txbf_top.v
	$(MAKE) check-reset-x CHECKS=$(OV_CHECKS) RESET_X_DESIGN=$(OV_DESIGN) TOP_NETLIST=$(TOPOV)/final/txbf_top.v \
	  TILE_NETLIST=$(TILESP)/final/txbf_tile.v

# Release 1.4's final top, which lacks the flag, against the same reference, and an unused spare
# gate, whose enable is tied low, taken as opened
overrun-equiv-bad: $(OV_MASK_REF)/txbf_top_overrun.json $(TOPSP)/final/txbf_top.v $(TOPOV)/final/txbf_top.v
	mkdir -p $(OV_BAD)
	$(call expect_failure,EQUIV_WORK=$(realpath $(BUILD))/txbf_top_overrun/equiv_bad EQUIV_TILE_VIEWS=$(TILESP)/views \
	  THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_overrun $(TOPSP)/final/txbf_top.v $(OV_MASK_REF)/txbf_top_overrun.json, \
	  $(OV_BAD)/equiv_release_1.4,equiv: FAIL)
	$(call expect_failure,EQUIV_OPEN_GATES=spare_r00_c00_clkgate_0 EQUIV_WORK=$(realpath $(BUILD))/txbf_top_overrun/equiv_bad \
	  EQUIV_TILE_VIEWS=$(TILESP)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_overrun $(TOPOV)/final/txbf_top.v \
	  $(OV_MASK_REF)/txbf_top_overrun.json,$(OV_BAD)/equiv_closed_gate,is not on a tie-high net)

# The rerouted nets' goal of the sign-off configuration equals the listing's touched nets
overrun-check-goal: $(OV_CHANGE)
	python3 -B scripts/check_rerouted_goal.py --config $(OV_CONFIG) --change $(OV_CHANGE)

# Take one net off the listing
overrun-check-goal-bad: $(OV_CHANGE)
	mkdir -p $(OV_BAD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["nets"] = d["nets"][1:]; \
	  json.dump(d, open(sys.argv[2], "w"))' $(OV_CHANGE) $(OV_BAD)/short_nets.json
	$(call expect_failure,python3 -B scripts/check_rerouted_goal.py --config $(OV_CONFIG) \
	  --change $(OV_BAD)/short_nets.json,$(OV_BAD)/goal,nets_rerouted goal 27, change listing 26)

# Release 1.5's masks against release 1.4's; only signal metal and via layers may differ
overrun-check-masks: $(OV_HANDOFF)/txbf_top_masks.rpt

$(OV_HANDOFF)/txbf_top_masks.rpt: $(TOPOV)/final/txbf_top.gds $(TOPOV)/final/txbf_top.def $(MASKS_BASE_GDS) \
  $(MASKS_BASE_DEF) scripts/compare_masks.py
	@mkdir -p $(@D)
	$(call compare_masks,$(TOPOV)/final/txbf_top.gds,$(TOPOV)/final/txbf_top.def,$@)

# Hand-off of release 1.5: the top's GDS, netlist, SPEF and SDC, the LEF and pin lists, the
# spare listing with the used spares marked, the change listing and the changed mask layers
OV_VIEWS := $(TOPOV)/views/txbf_top.lef $(TOPOV)/views/txbf_top_slow.lib $(TOPOV)/views/txbf_top_typ.lib \
  $(TOPOV)/views/txbf_top_fast.lib
OV_HANDOFF_FILES := $(OV_HANDOFF)/txbf_top.gds $(OV_HANDOFF)/txbf_top.v $(OV_HANDOFF)/txbf_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(OV_HANDOFF)/txbf_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(OV_HANDOFF)/txbf_top_$(mode).sdc) \
  $(OV_HANDOFF)/txbf_tile.lef $(OV_HANDOFF)/txbf_tile_pins.csv $(OV_HANDOFF)/txbf_top_pins.csv \
  $(OV_HANDOFF)/txbf_top_spares.csv $(OV_HANDOFF)/txbf_top_scan.rpt $(OV_HANDOFF)/txbf_top_change.json \
  $(OV_HANDOFF)/txbf_top_change.txt $(OV_HANDOFF)/txbf_top_masks.rpt

overrun-handoff: $(OV_HANDOFF_FILES)

# Views of the changed top, each corner in a session of its own
$(TOPOV)/abstract.inputs: $(TOPOV)/final/txbf_top.odb $(TILESP_VIEWS) FORCE
	@$(call stamp,$@,$(TOPOV)/final/txbf_top.odb $(TILESP_VIEWS) flow/abstract.tcl $(OV_COMMON),)

$(OV_VIEWS) &: $(TOPOV)/abstract.inputs
	for corner in slow typ fast; do \
	  $(OV_ENV) FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOPOV)/logs/abstract_$$corner.log; \
	done

$(OV_HANDOFF)/txbf_top.gds: $(TOPOV)/final/txbf_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(OV_HANDOFF)/txbf_top.v: $(TOPOV)/final/txbf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(OV_HANDOFF)/txbf_top.lef: $(TOPOV)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(TOPOV)/views/txbf_top.lef $@

$(OV_HANDOFF)/txbf_top_%.spef: $(TOPOV)/views/txbf_top_slow.lib
	@mkdir -p $(@D)
	cp $(TOPOV)/views/txbf_top_$*.spef $@

$(foreach mode,$(HANDOFF_MODES),$(OV_HANDOFF)/txbf_top_$(mode).sdc): $(OV_HANDOFF)/txbf_top_%.sdc: \
  $(TOPOV)/views/txbf_top_slow.lib $(txbf_top_spare_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(TOPOV)/handoff
	$(OV_ENV) FLOW_SDC_MODE=$* FLOW_SDC_OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(TOPOV)/handoff/txbf_top_$*.log

# The tile is release 1.4's
$(OV_HANDOFF)/txbf_tile.lef $(OV_HANDOFF)/txbf_tile_pins.csv: $(OV_HANDOFF)/%: $(SP_HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

$(OV_HANDOFF)/txbf_top_pins.csv: $(TOPOV)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D) $(TOPOV)/handoff
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(TOPOV)/handoff/txbf_top_pins.log

$(OV_HANDOFF)/txbf_top_change.json $(OV_HANDOFF)/txbf_top_change.txt: $(OV_HANDOFF)/txbf_top_change.%: $(TOPOV)/final/change.%
	@mkdir -p $(@D)
	cp $< $@

# Pins and LEF of the changed top against release 1.0's
overrun-check-pins: $(OV_HANDOFF)/txbf_top_pins.csv $(OV_HANDOFF)/txbf_tile_pins.csv $(OV_HANDOFF)/txbf_top.lef \
  scripts/compare_lef.py
	$(call compare_pins,$(HANDOFF)/txbf_tile_pins.csv,$(OV_HANDOFF)/txbf_tile_pins.csv)
	$(call compare_pins,$(HANDOFF)/txbf_top_pins.csv,$(OV_HANDOFF)/txbf_top_pins.csv)
	$(call compare_lef,$(BASE_TILE_LEF),$(OV_HANDOFF)/txbf_tile.lef,txbf_tile)
	$(call compare_lef,$(BASE_TOP_LEF),$(OV_HANDOFF)/txbf_top.lef,txbf_top)
	@echo "overrun-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's"

# Clock insertion, code bus and AHB-Lite outputs of the changed top on its sign-off's parasitics,
# within 0.1 ns of release 1.1's at every corner
$(OV_HANDOFF)/txbf_top_clocking.rpt: $(TOPOV)/final/txbf_top.v $(TILESP)/final/txbf_tile.v $(txbf_top_spare_SDC) \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(SP_TILE_SIGNOFF)/parasitics/*.spef $(OV_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(TOPOV)/handoff
	$(spare_clocking) --sdc $(txbf_top_spare_SDC) --top-netlist $< --block-netlist $(TILESP)/final/txbf_tile.v \
	  --top-spef '$(OV_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(SP_TILE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(TOPOV)/handoff/clocking --out $@ 2>&1 | tee $(TOPOV)/handoff/txbf_top_clocking.log

overrun-check-clocking: $(OV_HANDOFF)/txbf_top_clocking.rpt $(SP_BASE_CLOCKING)
	$(call spare_compare_clocking,$<)
