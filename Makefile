# Bracketfungus-TXBF build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGNS ?= designs
BUILD ?= build
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE := $(BUILD)/txbf_tile
TOP := $(BUILD)/txbf_top

# The SRAMs' empty placeholder cells have no layout; the merge numbers the second copy
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$[0-9]+)?

design_files = $(if $(wildcard $(DESIGNS)/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json))

# Rewrite a stage's stamp only when the content of its inputs or its settings change, so
# that the stage and all after it are redone on content, not on dates.
stamp = mkdir -p $(dir $(1)) && { echo '$(strip $(3))'; sha256sum $(2); } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage inputs changed: $(1)"; fi

KIT_VIEWS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CORNERS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLOW_COMMON := flow/settings.tcl flow/tracks.tcl flow/scan.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl) $(KIT_VIEWS) $(KIT_CORNERS)

SRAM_48 := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_32 := RM_IHPSG13_1P_256x32_c2_bm_bist
# A macro's layout views from the platform where it has them, else from the kit, and its
# Liberty from the kit, whose load limits the platform's copy lost
sram_view = $(firstword $(wildcard $(PLATFORM)/$(1)) $(SRAM_KIT)/$(1))
SRAM_LIBS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_CORNER_LIBS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(foreach corner,typ_1p20V_25C fast_1p32V_m55C,$(SRAM_KIT)/lib/$(sram)_$(corner).lib))
SRAM_VIEWS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,lef/$(sram).lef)) $(SRAM_LIBS) $(SRAM_CORNER_LIBS)
SRAM_GDS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,gds/$(sram).gds))

# Level settings
txbf_tile_FILES := $(call design_files,txbf_tile)
txbf_tile_RESETS := rst_n
txbf_tile_BLACKBOXES :=
txbf_tile_MACRO_LIBS :=
txbf_tile_VIEWS :=
txbf_tile_LEFS :=
txbf_tile_GDS :=
txbf_tile_PICTURE_WIDTH := 400
txbf_tile_SYNTH_SCRIPT := tools/synth.tcl
txbf_tile_TILE := $(TILE)

TILE_VIEWS := $(TILE)/views/txbf_tile.lef $(TILE)/views/txbf_tile_slow.lib $(TILE)/views/txbf_tile_typ.lib $(TILE)/views/txbf_tile_fast.lib
txbf_top_FILES := $(call design_files,txbf_top)
txbf_top_RESETS := rst_n ahb_hresetn
txbf_top_BLACKBOXES := txbf_tile
txbf_top_MACRO_LIBS := $(SRAM_LIBS) $(TILE)/views/txbf_tile_slow.lib
txbf_top_VIEWS := $(SRAM_VIEWS) $(TILE_VIEWS)
txbf_top_LEFS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,lef/$(sram).lef)) $(TILE)/views/txbf_tile.lef
txbf_top_GDS := $(SRAM_GDS) $(TILE)/final/txbf_tile.gds
txbf_top_PICTURE_WIDTH := 1000
txbf_top_SYNTH_SCRIPT := tools/synth.tcl
txbf_top_TILE := $(TILE)

.PHONY: all synth-tile global-tile place-tile cts-tile route-tile final-tile gds-tile abstract-tile check-tile \
  synth-top global-top place-top cts-top route-top final-top gds-top check-top signoff handoff handoff-layout clean-tile clean-top FORCE

all: $(if $(txbf_tile_FILES),gds-tile check-tile) $(if $(txbf_top_FILES),gds-top check-top) $(if $(txbf_top_FILES),handoff-layout) grade lowpower spare overrun e8

synth-tile: $(TILE)/synth/txbf_tile.v
global-tile: $(TILE)/4_1_global.odb
place-tile: $(TILE)/4_2_place.odb
cts-tile: $(TILE)/5_1_cts.odb
route-tile: $(TILE)/5_3_route.odb
final-tile: $(TILE)/final/txbf_tile.def
gds-tile: $(TILE)/final/txbf_tile.gds doc/images/txbf_tile.png
abstract-tile: $(TILE_VIEWS)
check-tile: $(TILE)/check_floorplan.rpt
synth-top: $(TOP)/synth/txbf_top.v
global-top: $(TOP)/4_1_global.odb
place-top: $(TOP)/4_2_place.odb
cts-top: $(TOP)/5_1_cts.odb
route-top: $(TOP)/5_3_route.odb
final-top: $(TOP)/final/txbf_top.def
gds-top: $(TOP)/final/txbf_top.gds doc/images/txbf_top.png
check-top: $(TOP)/check_floorplan.rpt

# Stages of one level: synthesis, floorplan with scan flops, power grid, global placement with
# scan chains, detailed placement, and the floorplan check. The level names the build folder
# and the settings (LEVEL, MODULE): a grade of a level builds the same module with its own.
define level_rules
# A level may share the design description and constraints of another, and name settings files
# that its own source (EXTRA, each with a leading space) and a floorplan check stage
$(1)_DESIGN ?= $(DESIGNS)/$(1).json
$(1)_SDC ?= constraints/$(1).sdc
$(1)_CHECK_STAGE ?= 4_1_global
$(BUILD)/$(1)/synth/inputs: FORCE $$(filter $(BUILD)/%,$$($(1)_MACRO_LIBS))
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call stamp,$$@,$$($(1)_DESIGN) $$($(1)_FILES) $$($(1)_SDC) $$($(1)_SYNTH_SCRIPT) tools/tools.mk $$(KIT_VIEWS) $$($(1)_MACRO_LIBS),$$($(1)_RESETS) $$($(1)_BLACKBOXES) $$($(1)_DEFINES))

$(BUILD)/$(1)/synth/$(2).v: $(BUILD)/$(1)/synth/inputs
	SYNTH_TOP=$(2) SYNTH_OUT=$$(@D) SYNTH_THREADS=$$(THREADS) SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_FILES="$$($(1)_FILES)" SYNTH_RESETS="$$($(1)_RESETS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_DEFINES="$$($(1)_DEFINES)" $$(SYNTH) $$($(1)_SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/synth/$(2).v FORCE $$(filter $(BUILD)/%,$$($(1)_VIEWS))
	@$$(call stamp,$$@,$$< flow/floorplan.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) flow/$(1).floorplan.tcl $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_STRICT_RUN) flow/floorplan.tcl 2>&1 | tee $$(@D)/logs/2_floorplan.log

$(BUILD)/$(1)/3_power.inputs: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@$$(call stamp,$$@,$$< flow/power.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) flow/$(1).pdn.tcl $$(FLOW_COMMON),)

$(BUILD)/$(1)/3_power.odb: $(BUILD)/$(1)/3_power.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/power.tcl 2>&1 | tee $$(@D)/logs/3_power.log

$(BUILD)/$(1)/4_1_global.inputs: $(BUILD)/$(1)/3_power.odb FORCE
	@$$(call stamp,$$@,$$< flow/place_global.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON),)

$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/4_1_global.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/place_global.tcl 2>&1 | tee $$(@D)/logs/4_1_global.log

$(BUILD)/$(1)/4_2_place.inputs: $(BUILD)/$(1)/4_1_global.odb FORCE
	@$$(call stamp,$$@,$$< flow/place_detail.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON),)

$(BUILD)/$(1)/4_2_place.odb: $(BUILD)/$(1)/4_2_place.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/place_detail.tcl 2>&1 | tee $$(@D)/logs/4_2_place.log

$(BUILD)/$(1)/5_1_cts.inputs: $(BUILD)/$(1)/4_2_place.odb FORCE
	@$$(call stamp,$$@,$$< flow/cts.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/5_1_cts.odb: $(BUILD)/$(1)/5_1_cts.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/cts.tcl 2>&1 | tee $$(@D)/logs/5_1_cts.log

$(BUILD)/$(1)/5_2_groute.inputs: $(BUILD)/$(1)/5_1_cts.odb FORCE
	@$$(call stamp,$$@,$$< flow/route_global.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/5_2_groute.odb: $(BUILD)/$(1)/5_2_groute.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/route_global.tcl 2>&1 | tee $$(@D)/logs/5_2_groute.log

$(BUILD)/$(1)/5_3_route.inputs: $(BUILD)/$(1)/5_2_groute.odb FORCE
	@$$(call stamp,$$@,$$< flow/route_detail.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/5_3_route.odb: $(BUILD)/$(1)/5_3_route.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/route_detail.tcl 2>&1 | tee $$(@D)/logs/5_3_route.log

# The change stage repairs the routed design only where it misses, else keeps it as it is. It
# starts from detailed routing, or from a stage of the level's own behind it (ROUTED).
$(1)_ROUTED ?= 5_3_route
$(BUILD)/$(1)/5_4_eco.inputs: $(BUILD)/$(1)/$$($(1)_ROUTED).odb FORCE
	@$$(call stamp,$$@,$$< flow/eco.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/5_4_eco.inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) FLOW_ROUTED=$$($(1)_ROUTED) \
	  $$(PNR_RUN) flow/eco.tcl 2>&1 | tee $$(@D)/logs/5_4_eco.log

$(BUILD)/$(1)/final/inputs: $(BUILD)/$(1)/5_4_eco.odb FORCE
	@$$(call stamp,$$@,$$< flow/final.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) $$($(1)_SDC) $$(FLOW_COMMON) $$($(1)_VIEWS),)

$(BUILD)/$(1)/final/$(2).odb $(BUILD)/$(1)/final/$(2).def $(BUILD)/$(1)/final/$(2).v $(BUILD)/$(1)/final/$(2).spef &: $(BUILD)/$(1)/final/inputs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_final.log

# Stream out with the layouts of the cells, the SRAMs and the hardened blocks
$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/$(2).def flow/gds.py $$($(1)_LEFS) $$($(1)_GDS)
	klayout -zz -r flow/gds.py -rd lyt=$$(PLATFORM)/sg13g2.lyt -rd layer_map=$$(PLATFORM)/sg13g2.map \
	  -rd lefs="$$(PLATFORM)/lef/sg13g2_tech.lef $$(PLATFORM)/lef/sg13g2_stdcell.lef $$($(1)_LEFS)" \
	  -rd cell_gds="$$(PLATFORM)/gds/sg13g2_stdcell.gds $$($(1)_GDS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd def_file=$$< -rd out_file=$$@ 2>&1 | tee $(BUILD)/$(1)/logs/7_gds.log

doc/images/$(1).png: $(BUILD)/$(1)/final/$(2).gds flow/picture.py $$($(1)_PICTURE_MARKS)
	@mkdir -p $$(@D)
	klayout -zz -r flow/picture.py -rd gds_file=$$< -rd out_file=$$@ -rd width=$$($(1)_PICTURE_WIDTH) \
	  $$(if $$($(1)_PICTURE_MARKS),-rd marks=$$($(1)_PICTURE_MARKS))

$(BUILD)/$(1)/check_floorplan.rpt: $(BUILD)/$(1)/$$($(1)_CHECK_STAGE).odb scripts/check_floorplan.tcl flow/$(1).cfg.tcl$$($(1)_EXTRA) signoff/$(2).limits.toml
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) FLOW_TILE_VIEWS=$$($(1)_TILE)/views FLOW_THREADS=$$(THREADS) CHECK_STAGE=$$($(1)_CHECK_STAGE) $$(PNR_READ) scripts/check_floorplan.tcl 2>&1 | tee $$@.log
	mv $$@.log $$@

clean-$(subst txbf_,,$(1)):
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call level_rules,txbf_tile,txbf_tile))
$(eval $(call level_rules,txbf_top,txbf_top))

# Tile views for the top: a LEF abstract, and a timing model at each corner written in a
# session of its own from the routed and extracted tile, from constraints without drivers
$(TILE)/abstract.inputs: $(TILE)/final/txbf_tile.odb $(TILE)/final/txbf_tile.spef FORCE
	@$(call stamp,$@,$(TILE)/final/txbf_tile.odb $(TILE)/final/txbf_tile.spef flow/abstract.tcl flow/txbf_tile.cfg.tcl constraints/txbf_tile.sdc $(FLOW_COMMON),)

$(TILE)/views/txbf_tile.lef $(TILE)/views/txbf_tile_slow.lib $(TILE)/views/txbf_tile_typ.lib $(TILE)/views/txbf_tile_fast.lib &: $(TILE)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_$$corner.log; \
	done

# Views of the top for integration, written as the tile's are
TOP_VIEWS := $(TOP)/views/txbf_top.lef $(TOP)/views/txbf_top_slow.lib $(TOP)/views/txbf_top_typ.lib $(TOP)/views/txbf_top_fast.lib
$(TOP)/abstract.inputs: $(TOP)/final/txbf_top.odb $(TILE_VIEWS) FORCE
	@$(call stamp,$@,$(TOP)/final/txbf_top.odb $(TILE_VIEWS) flow/abstract.tcl flow/txbf_top.cfg.tcl constraints/txbf_top.sdc $(FLOW_COMMON) $(SRAM_VIEWS),)

$(TOP_VIEWS) &: $(TOP)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_top FLOW_BUILD=$(TOP) FLOW_TILE_VIEWS=$(TILE)/views FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract_$$corner.log; \
	done

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF at each corner, netlist, and the
# constraints of each mode written out on the routed layout
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LAYOUT_FILES := $(foreach level,txbf_tile txbf_top,$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc) \
  $(HANDOFF)/$(level)_pins.csv $(HANDOFF)/$(level)_scan.rpt)
# The clocking report times the block on the sign-off's parasitics, so it is written after
# sign-off, by make signoff or make handoff
HANDOFF_FILES := $(HANDOFF_LAYOUT_FILES) $(HANDOFF)/txbf_top_clocking.rpt

handoff: $(HANDOFF_FILES)
handoff-layout: $(HANDOFF_LAYOUT_FILES)

# Copies of a level's views; each corner's parasitics are written beside its timing model
define handoff_copies
$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(BUILD)/$(1)/final/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1)_$$*.spef $$@
endef
$(foreach level,txbf_tile txbf_top,$(eval $(call handoff_copies,$(level))))

define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: $(BUILD)/$(1)/views/$(1)_slow.lib constraints/$(1).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_TILE_VIEWS=$$(TILE)/views FLOW_THREADS=$$(THREADS) FLOW_SDC_MODE=$(2) \
	  FLOW_SDC_OUT=$$@ $$(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/$(1)/logs/handoff_$(2).log
endef
$(foreach level,txbf_tile txbf_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Pin lists from the final layouts. A tile pin on a long edge names the pin of the next tile
# that it meets.
$(HANDOFF)/txbf_tile_pins.csv: $(TILE)/final/txbf_tile.def flow/handoff_pins.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_pins.py --def $< --partner bus_in_=bus_out_ --partner code_out=code_in --out $@ \
	  2>&1 | tee $(TILE)/logs/handoff_pins.log

$(HANDOFF)/txbf_top_pins.csv: $(TOP)/final/txbf_top.def flow/handoff_pins.py
	@mkdir -p $(@D)
	python3 -B flow/handoff_pins.py --def $< --out $@ 2>&1 | tee $(TOP)/logs/handoff_pins.log

# Scan chains traced through the final netlists and held to the stitching report, with the
# clocks and fixed inputs of each mode from the written constraints
handoff_scan = python3 -B flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/$(1)_$(mode).sdc)

$(HANDOFF)/txbf_tile_scan.rpt: $(TILE)/final/txbf_tile.v $(TILE)/logs/4_1_global.log flow/handoff_scan.py \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/txbf_tile_$(mode).sdc)
	$(call handoff_scan,txbf_tile) --top txbf_tile --netlist $< --scan-report $(TILE)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(TILE)/logs/handoff_scan.log

$(HANDOFF)/txbf_top_scan.rpt: $(TOP)/final/txbf_top.v $(TOP)/logs/4_1_global.log $(TILE)/final/txbf_tile.v \
  $(TILE)/logs/4_1_global.log flow/handoff_scan.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/txbf_top_$(mode).sdc)
	$(call handoff_scan,txbf_top) --top txbf_top --netlist $< --scan-report $(TOP)/logs/4_1_global.log \
	  --scan-in scan_in,tile_scan_in --scan-out scan_out,tile_scan_out --block txbf_tile \
	  --block-netlist $(TILE)/final/txbf_tile.v --block-scan-report $(TILE)/logs/4_1_global.log \
	  --out $@ 2>&1 | tee $(TOP)/logs/handoff_scan.log

# Clock insertion and code bus timing of the block, flat across the tiles, on the sign-off's
# extracted parasitics. The report fails where these are missing, after a clean build that has
# not been signed off.
$(HANDOFF)/txbf_top_clocking.rpt: $(TOP)/final/txbf_top.v $(TILE)/final/txbf_tile.v constraints/txbf_top.sdc \
  flow/handoff_clocking.py flow/handoff_clocking.tcl scripts/timing_session.tcl scripts/corners.py \
  $(wildcard $(BUILD)/signoff/txbf_tile/parasitics/*.spef $(BUILD)/signoff/txbf_top/parasitics/*.spef)
	@mkdir -p $(@D)
	python3 -B flow/handoff_clocking.py --timer "$(PNR_READ)" --threads $(THREADS) --top txbf_top --block txbf_tile \
	  --sdc constraints/txbf_top.sdc --top-netlist $(TOP)/final/txbf_top.v --block-netlist $(TILE)/final/txbf_tile.v \
	  --top-spef '$(BUILD)/signoff/txbf_top/parasitics/{corner}.spef' \
	  --block-spef '$(BUILD)/signoff/txbf_tile/parasitics/{corner}.spef' \
	  --work $(TOP)/handoff_clocking --out $@ 2>&1 | tee $(TOP)/logs/handoff_clocking.log

# Sign-off of the tile, the top, the top with the element mask change, both levels of the
# 150 MHz grade, of the low-power build and of the build with spare cells, the top with the
# overrun flag and the E8 derivative's top, then the project's own checks and the hand-off of
# every release. The sign-off runs go two at a time, each on 7
# threads, since the levels are built by then; a top's run waits for its tile's.
SIGNOFF_OUT := $(BUILD)/signoff
# Extra flags of the sign-off command, such as --record to write runs/signoff.csv, which runs one
# at a time (SIGNOFF_JOBS=1)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 7

# Configuration and output folder of each sign-off run
SIGNOFF_RUNS := txbf_tile txbf_tile_lp txbf_tile_spare txbf_tile_150 txbf_top txbf_top_element_mask txbf_top_lp \
  txbf_top_spare txbf_top_150 txbf_top_overrun txbf_top_e8
signoff_config = $(or $(filter %/$(1).toml,$(ECO_CONFIG) $(GRADE_TILE_CONFIG) $(GRADE_TOP_CONFIG) $(LP_TILE_CONFIG) \
  $(LP_TOP_CONFIG) $(SP_TILE_CONFIG) $(SP_TOP_CONFIG) $(OV_CONFIG) $(E8_CONFIG)),signoff/$(1).toml)
signoff_out = $(if $(filter txbf_top_element_mask,$(1)),$(ECO_SIGNOFF),$(SIGNOFF_OUT)/$(1))

.PHONY: signoff-runs $(addprefix signoff-run-,$(SIGNOFF_RUNS))
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# A top counts each tile with its own run's power, so a tile's run must have passed first
signoff-run-txbf_top signoff-run-txbf_top_element_mask: signoff-run-txbf_tile
signoff-run-txbf_top_150: signoff-run-txbf_tile_150
signoff-run-txbf_top_lp: signoff-run-txbf_tile_lp
signoff-run-txbf_top_spare signoff-run-txbf_top_overrun signoff-run-txbf_top_e8: signoff-run-txbf_tile_spare

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	time $(SIGNOFF) run $(call signoff_config,$*) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(call signoff_out,$*)

signoff: $(TILE)/final/txbf_tile.gds $(TILE_VIEWS) $(TOP)/final/txbf_top.gds eco grade lowpower spare overrun e8
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff-runs
	$(MAKE) checks handoff eco-checks eco-handoff grade-signoff-checks grade-equiv lowpower-signoff-checks \
	  lowpower-equiv lowpower-faults lowpower-gate-centroid power-table-1.1 power-table-1.3 \
	  spare-equiv spare-check power-table-1.4 check-release-digests spare-signoff-checks overrun-signoff-checks \
	  e8-signoff-checks

-include scripts/checks.mk
include tools/size.mk

FORCE:
include ci.mk
include eco.mk
include grade.mk
include lowpower.mk
include spare.mk
include grade_checks.mk
include lowpower_checks.mk
include lowpower_faults.mk
include spare_checks.mk
include overrun.mk
include overrun_checks.mk
include e8.mk
include e8_checks.mk
include power.mk
include estimate.mk
