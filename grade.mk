# Release 1.2: the 150 MHz grade of both levels, built anew from synthesis
#
# The grade's sources are release 1.1's (the element mask's patched copy) with the grade's
# patch applied on rtl/ alone. Both levels are built by the level stages of the Makefile into
# their own folders, with the grade's settings files beside the released ones; the top of the
# grade instantiates the grade's tile through its own views.

GRADE := $(BUILD)/grade_150
GRADE_SRC := $(GRADE)/src
GRADE_PATCH := grade/speed_150.patch
GRADE_COPIED := rtl model tb tests designs
TILE150 := $(BUILD)/txbf_tile_150
TOP150 := $(BUILD)/txbf_top_150
GRADE_TILE_CONFIG := signoff/txbf_tile_150.toml
GRADE_TOP_CONFIG := signoff/txbf_top_150.toml

.PHONY: grade grade-src grade-tile grade-top synth-tile-150 global-tile-150 place-tile-150 cts-tile-150 \
  route-tile-150 gds-tile-150 abstract-tile-150 check-tile-150 synth-top-150 global-top-150 place-top-150 \
  cts-top-150 route-top-150 gds-top-150 check-top-150

grade: grade-tile grade-top

# Patched copy: release 1.1's sources, then the grade's patch, which may touch rtl/ alone
grade-src: $(GRADE_SRC)/applied

$(GRADE_SRC)/inputs: $(ECO_DESIGN) FORCE
	@mkdir -p $(GRADE_SRC)
	@$(call stamp,$@,$(ECO_SRC)/inputs $(GRADE_PATCH),$(GRADE_COPIED))

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs
	rm -rf $(addprefix $(GRADE_SRC)/,$(GRADE_COPIED))
	cp -r $(addprefix $(ECO_SRC)/,$(GRADE_COPIED)) $(GRADE_SRC)/
	@outside=$$(grep -E '^(\+\+\+|---) ' $(GRADE_PATCH) | grep -vE '^(\+\+\+|---) [ab]/rtl/' || true); \
	  if [ -n "$$outside" ]; then echo "grade-src: FAIL  the grade's patch touches files outside rtl/:"; \
	  echo "$$outside"; exit 1; fi
	if [ -s $(GRADE_PATCH) ]; then patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward < $(GRADE_PATCH); fi
	{ grep -E '^\+\+\+ ' $(GRADE_PATCH) || true; } | sed 's/^+++ b\///; s/\t.*//' > $@

# Level settings of the grade
txbf_tile_150_FILES := $(call design_files,txbf_tile_150)
txbf_tile_150_RESETS := $(txbf_tile_RESETS)
txbf_tile_150_BLACKBOXES :=
txbf_tile_150_MACRO_LIBS :=
txbf_tile_150_VIEWS :=
txbf_tile_150_LEFS :=
txbf_tile_150_GDS :=
txbf_tile_150_PICTURE_WIDTH := 400
txbf_tile_150_SYNTH_SCRIPT := tools/synth.tcl
txbf_tile_150_TILE := $(TILE150)

TILE150_VIEWS := $(TILE150)/views/txbf_tile.lef $(TILE150)/views/txbf_tile_slow.lib $(TILE150)/views/txbf_tile_typ.lib \
  $(TILE150)/views/txbf_tile_fast.lib
txbf_top_150_FILES := $(call design_files,txbf_top_150)
txbf_top_150_RESETS := $(txbf_top_RESETS)
txbf_top_150_BLACKBOXES := txbf_tile
txbf_top_150_MACRO_LIBS := $(SRAM_LIBS) $(TILE150)/views/txbf_tile_slow.lib
txbf_top_150_VIEWS := $(SRAM_VIEWS) $(TILE150_VIEWS)
txbf_top_150_LEFS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,lef/$(sram).lef)) $(TILE150)/views/txbf_tile.lef
txbf_top_150_GDS := $(SRAM_GDS) $(TILE150)/final/txbf_tile.gds
txbf_top_150_PICTURE_WIDTH := 1000
txbf_top_150_SYNTH_SCRIPT := tools/synth.tcl
txbf_top_150_TILE := $(TILE150)

$(eval $(call level_rules,txbf_tile_150,txbf_tile))
$(eval $(call level_rules,txbf_top_150,txbf_top))

# Synthesis of the grade reads the patched copy
$(TILE150)/synth/inputs $(TOP150)/synth/inputs: $(GRADE_SRC)/applied

grade-tile: gds-tile-150 abstract-tile-150 check-tile-150
grade-top: gds-top-150 check-top-150
synth-tile-150: $(TILE150)/synth/txbf_tile.v
global-tile-150: $(TILE150)/4_1_global.odb
place-tile-150: $(TILE150)/4_2_place.odb
cts-tile-150: $(TILE150)/5_1_cts.odb
route-tile-150: $(TILE150)/5_3_route.odb
gds-tile-150: $(TILE150)/final/txbf_tile.gds doc/images/txbf_tile_150.png
abstract-tile-150: $(TILE150_VIEWS)
check-tile-150: $(TILE150)/check_floorplan.rpt
synth-top-150: $(TOP150)/synth/txbf_top.v
global-top-150: $(TOP150)/4_1_global.odb
place-top-150: $(TOP150)/4_2_place.odb
cts-top-150: $(TOP150)/5_1_cts.odb
route-top-150: $(TOP150)/5_3_route.odb
gds-top-150: $(TOP150)/final/txbf_top.gds doc/images/txbf_top_150.png
check-top-150: $(TOP150)/check_floorplan.rpt

# Views of the grade's tile for the grade's top, each corner in a session of its own, as the
# released tile's
$(TILE150)/abstract.inputs: $(TILE150)/final/txbf_tile.odb $(TILE150)/final/txbf_tile.spef FORCE
	@$(call stamp,$@,$(TILE150)/final/txbf_tile.odb $(TILE150)/final/txbf_tile.spef flow/abstract.tcl \
	  flow/txbf_tile_150.cfg.tcl constraints/txbf_tile_150.sdc $(FLOW_COMMON),)

$(TILE150_VIEWS) &: $(TILE150)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_tile_150 FLOW_BUILD=$(TILE150) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TILE150)/logs/abstract_$$corner.log; \
	done

# Views of the grade's top for integration
TOP150_VIEWS := $(TOP150)/views/txbf_top.lef $(TOP150)/views/txbf_top_slow.lib $(TOP150)/views/txbf_top_typ.lib \
  $(TOP150)/views/txbf_top_fast.lib
$(TOP150)/abstract.inputs: $(TOP150)/final/txbf_top.odb $(TILE150_VIEWS) FORCE
	@$(call stamp,$@,$(TOP150)/final/txbf_top.odb $(TILE150_VIEWS) flow/abstract.tcl flow/txbf_top_150.cfg.tcl \
	  constraints/txbf_top_150.sdc $(FLOW_COMMON) $(SRAM_VIEWS),)

$(TOP150_VIEWS) &: $(TOP150)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_top_150 FLOW_BUILD=$(TOP150) FLOW_TILE_VIEWS=$(TILE150)/views FLOW_THREADS=$(THREADS) \
	  FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOP150)/logs/abstract_$$corner.log; \
	done

# Equivalence of the grade's placed netlists with release 1.1's RTL: the tile's, and the top's
# with the element mask
.PHONY: grade-equiv
grade-equiv: global-tile-150 global-top-150 $(ECO_DESIGN)
	THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile_150 $(TILE150)/4_1_global.v designs/txbf_tile.json
	EQUIV_TILE_VIEWS=$(TILE150)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_150 $(TOP150)/4_1_global.v $(ECO_DESIGN)

# The grade's top against release 1.0's RTL, which lacks the element mask, must fail
.PHONY: grade-equiv-bad
grade-equiv-bad: global-top-150
	mkdir -p $(BUILD)/checks/grade_150/bad
	$(call expect_failure,EQUIV_TILE_VIEWS=$(TILE150)/views THREADS=$(THREADS) $(EQUIV_RUN) txbf_top_150 \
	  $(TOP150)/4_1_global.v designs/txbf_top.json,$(BUILD)/checks/grade_150/bad/equiv,equiv: FAIL)
