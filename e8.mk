# Release 1.6: the E8 derivative, eight events per delay table on 512x32 SRAMs
#
# The RTL, model and bench change is a patch on a copy of release 1.5's patched sources. The top
# is built anew from synthesis in release 1.0's die with release 1.0's pins, by the level stages
# of the Makefile and release 1.4's spare step and window stage, and instantiates release 1.4's
# tile through its views.

E8 := $(BUILD)/e8_16
E8_SRC := $(E8)/src
E8_PATCH := e8/txbf_e8.patch
E8_COPIED := rtl model tb tests
E8_DESIGN := designs/txbf_top_e8.json
E8_CONFIG := signoff/txbf_top_e8.toml
TOPE8 := $(BUILD)/txbf_top_e8
E8_TABLE := RM_IHPSG13_1P_512x32_c2_bm_bist
E8_SRAMS := $(SRAM_48) $(E8_TABLE)
E8_SRAM_LIBS := $(foreach sram,$(E8_SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
E8_SRAM_CORNER_LIBS := $(foreach sram,$(E8_SRAMS),$(foreach corner,typ_1p20V_25C fast_1p32V_m55C,$(SRAM_KIT)/lib/$(sram)_$(corner).lib))
E8_SRAM_VIEWS := $(foreach sram,$(E8_SRAMS),$(call sram_view,lef/$(sram).lef)) $(E8_SRAM_LIBS) $(E8_SRAM_CORNER_LIBS)
# The output registers and port buffers of the AHB-Lite outputs and the code bus stand where
# release 1.4's final top has them
E8_HELD_DEF := $(TOPSP)/final/txbf_top.def
E8_HELD_PORTS := ahb_hreadyout ahb_hresp ahb_hrdata* code*
E8_HELD_PLACES := $(TOPE8)/held_places.tsv

.PHONY: e8 e8-src e8-model synth-top-e8 global-top-e8 place-top-e8 cts-top-e8 groute-top-e8 route-top-e8 \
  gds-top-e8 abstract-top-e8 check-top-e8

e8: $(E8_SRC)/applied gds-top-e8 abstract-top-e8 check-top-e8

# Patched copy: release 1.5's sources, then the derivative's patch on rtl/, model/, tb/ and tests/
e8-src: $(E8_SRC)/applied

$(E8_SRC)/inputs: $(OV_SRC)/applied FORCE
	@mkdir -p $(E8_SRC)
	@$(call stamp,$@,$(OV_SRC)/inputs $(OV_SRC)/applied $(E8_PATCH),$(E8_COPIED))

$(E8_SRC)/applied: $(E8_SRC)/inputs
	rm -rf $(addprefix $(E8_SRC)/,$(E8_COPIED))
	cp -r $(addprefix $(OV_SRC)/,$(E8_COPIED)) $(E8_SRC)/
	@outside=$$(grep -E '^(\+\+\+|---) ' $(E8_PATCH) | grep -vE '^(\+\+\+|---) ([ab]/(rtl|model|tb|tests)/|/dev/null)' || true); \
	  if [ -n "$$outside" ]; then echo "e8-src: FAIL  the derivative's patch touches other files:"; \
	  echo "$$outside"; exit 1; fi
	patch -d $(E8_SRC) -p1 --no-backup-if-mismatch --forward < $(E8_PATCH)
	{ grep -E '^\+\+\+ b/' $(E8_PATCH) || true; } | sed -E 's/^\+\+\+ b\///; s/\t.*//' | sort -u > $@

# Level settings of the derivative: release 1.4's top settings with the 512x32 tables
txbf_top_e8_DESIGN := $(E8_DESIGN)
txbf_top_e8_SDC := constraints/txbf_top_lp.sdc
txbf_top_e8_EXTRA := $(addprefix $(space),flow/txbf_top_spare.cfg.tcl flow/txbf_top_lp.cfg.tcl flow/txbf_top_lp.pdn.tcl \
  flow/held_cells.tcl $(SPARE_FILES))
txbf_top_e8_CHECK_STAGE := 4_2_place
txbf_top_e8_FILES = $(filter-out lowpower/%,$(call design_files,txbf_top_e8))
txbf_top_e8_RESETS := $(txbf_top_RESETS)
txbf_top_e8_BLACKBOXES := txbf_tile
txbf_top_e8_DEFINES := TXBF_EVENTS_PER_TABLE=8
# Synthesized against release 1.3's tile view, as release 1.4's top was
txbf_top_e8_MACRO_LIBS := $(E8_SRAM_LIBS) $(TILELP)/views/txbf_tile_slow.lib
txbf_top_e8_VIEWS := $(E8_SRAM_VIEWS) $(TILESP_VIEWS) $(E8_HELD_PLACES)
txbf_top_e8_LEFS := $(foreach sram,$(E8_SRAMS),$(call sram_view,lef/$(sram).lef)) $(TILESP)/views/txbf_tile.lef
txbf_top_e8_GDS := $(foreach sram,$(E8_SRAMS),$(call sram_view,gds/$(sram).gds)) $(TILESP)/final/txbf_tile.gds
txbf_top_e8_PICTURE_WIDTH := 1000
txbf_top_e8_PICTURE_MARKS := $(TOPE8)/final/spare_marks.txt
txbf_top_e8_SYNTH_SCRIPT := tools/synth_lp.tcl
txbf_top_e8_TILE := $(TILESP)
txbf_top_e8_ROUTED := 5_3_window

$(eval $(call level_rules,txbf_top_e8,txbf_top))

# Synthesis reads the patched copy
$(TOPE8)/synth/inputs: $(E8_SRC)/applied

# Places of the held registers and port buffers in release 1.4's final top
$(E8_HELD_PLACES): $(E8_HELD_DEF) flow/held_places.py
	@mkdir -p $(@D)
	python3 -B flow/held_places.py --def $< --ports $(foreach port,$(E8_HELD_PORTS),'$(port)') --out $@

$(TOPE8)/2_floorplan.odb $(TOPE8)/4_1_global.odb: export FLOW_HELD_PLACES := $(E8_HELD_PLACES)

# The top's output window stage on the routed top
$(TOPE8)/5_3_window.inputs: $(TOPE8)/5_3_route.odb FORCE
	@$(call stamp,$@,$< flow/port_window.tcl flow/txbf_top_e8.cfg.tcl$(txbf_top_e8_EXTRA) $(txbf_top_e8_SDC) \
	  $(FLOW_COMMON) $(txbf_top_e8_VIEWS),)

$(TOPE8)/5_3_window.odb: $(TOPE8)/5_3_window.inputs
	FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(@D) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
	  $(PNR_RUN) flow/port_window.tcl 2>&1 | tee $(@D)/logs/5_3_window.log

synth-top-e8: $(TOPE8)/synth/txbf_top.v
global-top-e8: $(TOPE8)/4_1_global.odb
place-top-e8: $(TOPE8)/4_2_place.odb
cts-top-e8: $(TOPE8)/5_1_cts.odb
groute-top-e8: $(TOPE8)/5_2_groute.odb
route-top-e8: $(TOPE8)/5_3_route.odb
gds-top-e8: $(TOPE8)/final/txbf_top.gds doc/images/txbf_top_e8.png
check-top-e8: $(TOPE8)/check_floorplan.rpt

# Views of the derivative's top for integration, each corner in a session of its own
TOPE8_VIEWS := $(TOPE8)/views/txbf_top.lef $(TOPE8)/views/txbf_top_slow.lib $(TOPE8)/views/txbf_top_typ.lib \
  $(TOPE8)/views/txbf_top_fast.lib
abstract-top-e8: $(TOPE8_VIEWS)

$(TOPE8)/abstract.inputs: $(TOPE8)/final/txbf_top.odb $(TILESP_VIEWS) FORCE
	@$(call stamp,$@,$(TOPE8)/final/txbf_top.odb $(TILESP_VIEWS) flow/abstract.tcl flow/txbf_top_e8.cfg.tcl \
	  $(txbf_top_e8_EXTRA) $(txbf_top_e8_SDC) $(FLOW_COMMON) $(E8_SRAM_VIEWS),)

$(TOPE8_VIEWS) &: $(TOPE8)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_top_e8 FLOW_BUILD=$(TOPE8) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
	  FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOPE8)/logs/abstract_$$corner.log; \
	done

# Model tests of the patched copy, and its cases equal to what its generator writes
e8-model: $(E8_SRC)/applied
	cd $(E8_SRC) && python3 -B -m pytest -q -p no:cacheprovider model/test_model.py
	rm -rf $(E8)/cases_committed
	cp -r $(E8_SRC)/tests/cases $(E8)/cases_committed
	cd $(E8_SRC) && python3 -B model/gen_cases.py
	diff -r $(E8)/cases_committed $(E8_SRC)/tests/cases
