# Release 1.3: the low-power build of both levels, built anew from synthesis
#
# The low-power build's sources are release 1.1's (the element mask's patched copy) with the
# low-power patch applied on rtl/ alone. Both levels are built by the level stages of the
# Makefile into their own folders, with settings files beside the released ones; the top of
# the low-power build instantiates its own tile through that tile's views.

LP := $(BUILD)/lowpower_13
LP_SRC := $(LP)/src
LP_PATCH := lowpower/low_power_13.patch
LP_COPIED := rtl model tb tests designs
TILELP := $(BUILD)/txbf_tile_lp
TOPLP := $(BUILD)/txbf_top_lp
LP_TILE_CONFIG := signoff/txbf_tile_lp.toml
LP_TOP_CONFIG := signoff/txbf_top_lp.toml

.PHONY: lowpower lowpower-src lowpower-tile lowpower-top synth-tile-lp global-tile-lp place-tile-lp cts-tile-lp \
  route-tile-lp gds-tile-lp abstract-tile-lp check-tile-lp synth-top-lp global-top-lp place-top-lp cts-top-lp \
  route-top-lp gds-top-lp abstract-top-lp check-top-lp

lowpower: lowpower-tile lowpower-top

# Patched copy: release 1.1's sources, then the low-power patch, which may touch rtl/ alone. A
# file that the patch adds or deletes names /dev/null on its other side.
lowpower-src: $(LP_SRC)/applied

$(LP_SRC)/inputs: $(ECO_DESIGN) FORCE
	@mkdir -p $(LP_SRC)
	@$(call stamp,$@,$(ECO_SRC)/inputs $(LP_PATCH),$(LP_COPIED))

$(LP_SRC)/applied: $(LP_SRC)/inputs
	rm -rf $(addprefix $(LP_SRC)/,$(LP_COPIED))
	cp -r $(addprefix $(ECO_SRC)/,$(LP_COPIED)) $(LP_SRC)/
	@outside=$$(grep -E '^(\+\+\+|---) ' $(LP_PATCH) | grep -vE '^(\+\+\+|---) ([ab]/rtl/|/dev/null)' || true); \
	  if [ -n "$$outside" ]; then echo "lowpower-src: FAIL  the low-power patch touches files outside rtl/:"; \
	  echo "$$outside"; exit 1; fi
	if [ -s $(LP_PATCH) ]; then patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward < $(LP_PATCH); fi
	{ grep -E '^(\+\+\+|---) [ab]/rtl/' $(LP_PATCH) || true; } | sed -E 's/^(\+\+\+|---) [ab]\///; s/\t.*//' | sort -u > $@

# Level settings of the low-power build
# The checks of the low-power build bind into its RTL for the bench and are not synthesized
txbf_tile_lp_FILES := $(filter-out lowpower/%,$(call design_files,txbf_tile_lp))
txbf_tile_lp_RESETS := $(txbf_tile_RESETS)
txbf_tile_lp_BLACKBOXES :=
txbf_tile_lp_MACRO_LIBS :=
txbf_tile_lp_VIEWS :=
txbf_tile_lp_LEFS :=
txbf_tile_lp_GDS :=
txbf_tile_lp_PICTURE_WIDTH := 400
txbf_tile_lp_SYNTH_SCRIPT := tools/synth_lp.tcl
txbf_tile_lp_TILE := $(TILELP)

TILELP_VIEWS := $(TILELP)/views/txbf_tile.lef $(TILELP)/views/txbf_tile_slow.lib $(TILELP)/views/txbf_tile_typ.lib \
  $(TILELP)/views/txbf_tile_fast.lib
TOPLP_VIEWS := $(TOPLP)/views/txbf_top.lef $(TOPLP)/views/txbf_top_slow.lib $(TOPLP)/views/txbf_top_typ.lib \
  $(TOPLP)/views/txbf_top_fast.lib
txbf_top_lp_FILES := $(filter-out lowpower/%,$(call design_files,txbf_top_lp))
txbf_top_lp_RESETS := $(txbf_top_RESETS)
txbf_top_lp_BLACKBOXES := txbf_tile
txbf_top_lp_MACRO_LIBS := $(SRAM_LIBS) $(TILELP)/views/txbf_tile_slow.lib
txbf_top_lp_VIEWS := $(SRAM_VIEWS) $(TILELP_VIEWS)
txbf_top_lp_LEFS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,lef/$(sram).lef)) $(TILELP)/views/txbf_tile.lef
txbf_top_lp_GDS := $(SRAM_GDS) $(TILELP)/final/txbf_tile.gds
txbf_top_lp_PICTURE_WIDTH := 1000
txbf_top_lp_SYNTH_SCRIPT := tools/synth_lp.tcl
txbf_top_lp_TILE := $(TILELP)

$(eval $(call level_rules,txbf_tile_lp,txbf_tile))
$(eval $(call level_rules,txbf_top_lp,txbf_top))

# Synthesis of the low-power build reads the patched copy
$(TILELP)/synth/inputs $(TOPLP)/synth/inputs: $(LP_SRC)/applied

lowpower-tile: gds-tile-lp abstract-tile-lp check-tile-lp
lowpower-top: gds-top-lp check-top-lp
synth-tile-lp: $(TILELP)/synth/txbf_tile.v
global-tile-lp: $(TILELP)/4_1_global.odb
place-tile-lp: $(TILELP)/4_2_place.odb
cts-tile-lp: $(TILELP)/5_1_cts.odb
route-tile-lp: $(TILELP)/5_3_route.odb
gds-tile-lp: $(TILELP)/final/txbf_tile.gds doc/images/txbf_tile_lp.png
abstract-tile-lp: $(TILELP_VIEWS)
check-tile-lp: $(TILELP)/check_floorplan.rpt
synth-top-lp: $(TOPLP)/synth/txbf_top.v
global-top-lp: $(TOPLP)/4_1_global.odb
place-top-lp: $(TOPLP)/4_2_place.odb
cts-top-lp: $(TOPLP)/5_1_cts.odb
route-top-lp: $(TOPLP)/5_3_route.odb
gds-top-lp: $(TOPLP)/final/txbf_top.gds doc/images/txbf_top_lp.png
abstract-top-lp: $(TOPLP_VIEWS)
check-top-lp: $(TOPLP)/check_floorplan.rpt

# Views of the low-power tile for the low-power top, each corner in a session of its own, as
# the released tile's
$(TILELP)/abstract.inputs: $(TILELP)/final/txbf_tile.odb $(TILELP)/final/txbf_tile.spef FORCE
	@$(call stamp,$@,$(TILELP)/final/txbf_tile.odb $(TILELP)/final/txbf_tile.spef flow/abstract.tcl \
	  flow/txbf_tile_lp.cfg.tcl constraints/txbf_tile_lp.sdc $(FLOW_COMMON),)

$(TILELP_VIEWS) &: $(TILELP)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_tile_lp FLOW_BUILD=$(TILELP) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TILELP)/logs/abstract_$$corner.log; \
	done

# Views of the low-power top for integration
$(TOPLP)/abstract.inputs: $(TOPLP)/final/txbf_top.odb $(TILELP_VIEWS) FORCE
	@$(call stamp,$@,$(TOPLP)/final/txbf_top.odb $(TILELP_VIEWS) flow/abstract.tcl flow/txbf_top_lp.cfg.tcl \
	  constraints/txbf_top_lp.sdc $(FLOW_COMMON) $(SRAM_VIEWS),)

$(TOPLP_VIEWS) &: $(TOPLP)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_top_lp FLOW_BUILD=$(TOPLP) FLOW_TILE_VIEWS=$(TILELP)/views FLOW_THREADS=$(THREADS) \
	  FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOPLP)/logs/abstract_$$corner.log; \
	done

# Equivalence of the placed netlists. The tile is proven against its own RTL, which holds the
# enables that synthesis turns into gates. The top is proven against its own RTL with release
# 1.1's element mask and mask copy, the two files that the patch changes for nothing else, so
# that the gates on the mask registers are proven against release 1.1's feedback multiplexers.
# The registers that now hold in unread cycles differ from release 1.1's by design and are
# covered by the bound checks.
LP_MASK_REF := $(LP)/mask_ref
LP_MASK_FILES := rtl/top/txbf_registers.sv rtl/top/txbf_top.sv

# Design description of a copy, with the paths of the patched copy moved and the checks left out
lowpower_reference_design = python3 -B -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"] if not f.startswith("lowpower/")]; \
  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(1) $(LP_SRC)/ $(2)/ $(3)

$(LP_MASK_REF)/txbf_top_lp.json: $(LP_SRC)/applied designs/txbf_top_lp.json
	rm -rf $(LP_MASK_REF)
	mkdir -p $(LP_MASK_REF)
	cp -r $(LP_SRC)/rtl $(LP_MASK_REF)/
	for file in $(LP_MASK_FILES); do cp $(ECO_SRC)/$$file $(LP_MASK_REF)/$$file; done
	$(call lowpower_reference_design,designs/txbf_top_lp.json,$(LP_MASK_REF),$@)

$(LP)/txbf_tile_lp.json: $(LP_SRC)/applied designs/txbf_tile_lp.json
	$(call lowpower_reference_design,designs/txbf_tile_lp.json,$(LP_SRC),$@)

.PHONY: lowpower-equiv lowpower-equiv-bad
lowpower-equiv: global-tile-lp global-top-lp $(LP)/txbf_tile_lp.json $(LP_MASK_REF)/txbf_top_lp.json
	THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile_lp $(TILELP)/4_1_global.v $(LP)/txbf_tile_lp.json
	EQUIV_TILE_VIEWS=$(TILELP)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_lp $(TOPLP)/4_1_global.v \
	  $(LP_MASK_REF)/txbf_top_lp.json

# The low-power tile against release 1.1's tile RTL must fail on the registers that now hold
lowpower-equiv-bad: global-tile-lp
	mkdir -p $(BUILD)/checks/lowpower_13/bad
	$(call expect_failure,THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile_lp $(TILELP)/4_1_global.v designs/txbf_tile.json, \
	  $(BUILD)/checks/lowpower_13/bad/equiv,equiv: FAIL)
