# Release 1.4: the low-power build with spare cells in the base layers of both levels
#
# Both levels are built from release 1.3's patched sources, synthesis and constraints by the
# level stages of the Makefile, with settings files that take the low-power build's and add a
# spare grid, into their own folders. The top of release 1.4 instantiates release 1.4's tile
# through that tile's views.

TILESP := $(BUILD)/txbf_tile_spare
TOPSP := $(BUILD)/txbf_top_spare
SP_TILE_CONFIG := signoff/txbf_tile_spare.toml
SP_TOP_CONFIG := signoff/txbf_top_spare.toml
empty :=
space := $(empty) $(empty)
# Files of the spare step, which only the settings of release 1.4 call
SPARE_FILES := flow/spares.tcl flow/spare_cluster.tcl

.PHONY: spare spare-tile spare-top synth-tile-spare global-tile-spare place-tile-spare cts-tile-spare \
  groute-tile-spare route-tile-spare gds-tile-spare abstract-tile-spare check-tile-spare synth-top-spare \
  global-top-spare place-top-spare cts-top-spare groute-top-spare route-top-spare gds-top-spare \
  abstract-top-spare check-top-spare

spare: spare-tile spare-top

# Level settings of release 1.4: release 1.3's sources, synthesis and constraints
txbf_tile_spare_DESIGN := designs/txbf_tile_spare.json
txbf_tile_spare_SDC := constraints/txbf_tile_lp.sdc
txbf_tile_spare_EXTRA := $(addprefix $(space),flow/txbf_tile_lp.cfg.tcl flow/txbf_tile_lp.floorplan.tcl flow/txbf_tile_lp.pdn.tcl $(SPARE_FILES))
txbf_tile_spare_CHECK_STAGE := 4_2_place
txbf_tile_spare_FILES := $(txbf_tile_lp_FILES)
txbf_tile_spare_RESETS := $(txbf_tile_RESETS)
txbf_tile_spare_BLACKBOXES :=
txbf_tile_spare_MACRO_LIBS :=
txbf_tile_spare_VIEWS :=
txbf_tile_spare_LEFS :=
txbf_tile_spare_GDS :=
txbf_tile_spare_PICTURE_WIDTH := 400
# The pictures mark the spare clusters
txbf_tile_spare_PICTURE_MARKS := $(TILESP)/final/spare_marks.txt
txbf_tile_spare_SYNTH_SCRIPT := tools/synth_lp.tcl
txbf_tile_spare_TILE := $(TILESP)

TILESP_VIEWS := $(TILESP)/views/txbf_tile.lef $(TILESP)/views/txbf_tile_slow.lib $(TILESP)/views/txbf_tile_typ.lib \
  $(TILESP)/views/txbf_tile_fast.lib
TOPSP_VIEWS := $(TOPSP)/views/txbf_top.lef $(TOPSP)/views/txbf_top_slow.lib $(TOPSP)/views/txbf_top_typ.lib \
  $(TOPSP)/views/txbf_top_fast.lib
txbf_top_spare_DESIGN := designs/txbf_top_spare.json
txbf_top_spare_SDC := constraints/txbf_top_lp.sdc
txbf_top_spare_EXTRA := $(addprefix $(space),flow/txbf_top_lp.cfg.tcl flow/txbf_top_lp.floorplan.tcl flow/txbf_top_lp.pdn.tcl $(SPARE_FILES))
txbf_top_spare_CHECK_STAGE := 4_2_place
txbf_top_spare_FILES := $(txbf_top_lp_FILES)
txbf_top_spare_RESETS := $(txbf_top_RESETS)
txbf_top_spare_BLACKBOXES := txbf_tile
# The top is synthesized against release 1.3's tile view, which gives release 1.3's netlist. Against
# release 1.4's, whose arcs differ, synthesis chose otherwise, and the placer
# then pulled eight registers of the fabric bridge and the feeder under the first tile.
txbf_top_spare_MACRO_LIBS := $(SRAM_LIBS) $(TILELP)/views/txbf_tile_slow.lib
txbf_top_spare_VIEWS := $(SRAM_VIEWS) $(TILESP_VIEWS)
txbf_top_spare_LEFS := $(foreach sram,$(SRAM_48) $(SRAM_32),$(call sram_view,lef/$(sram).lef)) $(TILESP)/views/txbf_tile.lef
txbf_top_spare_GDS := $(SRAM_GDS) $(TILESP)/final/txbf_tile.gds
txbf_top_spare_PICTURE_WIDTH := 1000
txbf_top_spare_PICTURE_MARKS := $(TOPSP)/final/spare_marks.txt
txbf_top_spare_SYNTH_SCRIPT := tools/synth_lp.tcl
txbf_top_spare_TILE := $(TILESP)
# The fabric bridge's outputs keep release 1.1's window of clock to output by a stage of their
# own between detailed routing and the change stage
txbf_top_spare_ROUTED := 5_3_window

$(eval $(call level_rules,txbf_tile_spare,txbf_tile))
$(eval $(call level_rules,txbf_top_spare,txbf_top))

# The top's output window stage (flow/port_window.tcl) on the routed top
$(TOPSP)/5_3_window.inputs: $(TOPSP)/5_3_route.odb FORCE
	@$(call stamp,$@,$< flow/port_window.tcl flow/txbf_top_spare.cfg.tcl$(txbf_top_spare_EXTRA) $(txbf_top_spare_SDC) \
	  $(FLOW_COMMON) $(txbf_top_spare_VIEWS),)

$(TOPSP)/5_3_window.odb: $(TOPSP)/5_3_window.inputs
	FLOW_LEVEL=txbf_top_spare FLOW_BUILD=$(@D) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
	  $(PNR_RUN) flow/port_window.tcl 2>&1 | tee $(@D)/logs/5_3_window.log

# Synthesis of release 1.4 reads the low-power build's patched copy
$(TILESP)/synth/inputs $(TOPSP)/synth/inputs: $(LP_SRC)/applied

spare-tile: gds-tile-spare abstract-tile-spare check-tile-spare
spare-top: gds-top-spare check-top-spare
synth-tile-spare: $(TILESP)/synth/txbf_tile.v
global-tile-spare: $(TILESP)/4_1_global.odb
place-tile-spare: $(TILESP)/4_2_place.odb
cts-tile-spare: $(TILESP)/5_1_cts.odb
groute-tile-spare: $(TILESP)/5_2_groute.odb
route-tile-spare: $(TILESP)/5_3_route.odb
gds-tile-spare: $(TILESP)/final/txbf_tile.gds doc/images/txbf_tile_spare.png
abstract-tile-spare: $(TILESP_VIEWS)
check-tile-spare: $(TILESP)/check_floorplan.rpt
synth-top-spare: $(TOPSP)/synth/txbf_top.v
global-top-spare: $(TOPSP)/4_1_global.odb
place-top-spare: $(TOPSP)/4_2_place.odb
cts-top-spare: $(TOPSP)/5_1_cts.odb
groute-top-spare: $(TOPSP)/5_2_groute.odb
route-top-spare: $(TOPSP)/5_3_route.odb
gds-top-spare: $(TOPSP)/final/txbf_top.gds doc/images/txbf_top_spare.png
abstract-top-spare: $(TOPSP_VIEWS)
check-top-spare: $(TOPSP)/check_floorplan.rpt

# Views of release 1.4's tile for its top, each corner in a session of its own
$(TILESP)/abstract.inputs: $(TILESP)/final/txbf_tile.odb $(TILESP)/final/txbf_tile.spef FORCE
	@$(call stamp,$@,$(TILESP)/final/txbf_tile.odb $(TILESP)/final/txbf_tile.spef flow/abstract.tcl \
	  flow/txbf_tile_spare.cfg.tcl $(txbf_tile_spare_EXTRA) $(txbf_tile_spare_SDC) $(FLOW_COMMON),)

$(TILESP_VIEWS) &: $(TILESP)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_tile_spare FLOW_BUILD=$(TILESP) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TILESP)/logs/abstract_$$corner.log; \
	done

# Views of release 1.4's top for integration
$(TOPSP)/abstract.inputs: $(TOPSP)/final/txbf_top.odb $(TILESP_VIEWS) FORCE
	@$(call stamp,$@,$(TOPSP)/final/txbf_top.odb $(TILESP_VIEWS) flow/abstract.tcl flow/txbf_top_spare.cfg.tcl \
	  $(txbf_top_spare_EXTRA) $(txbf_top_spare_SDC) $(FLOW_COMMON) $(SRAM_VIEWS),)

$(TOPSP_VIEWS) &: $(TOPSP)/abstract.inputs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=txbf_top_spare FLOW_BUILD=$(TOPSP) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(THREADS) \
	  FLOW_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOPSP)/logs/abstract_$$corner.log; \
	done
