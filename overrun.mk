# Release 1.5: the overrun flag as a metal-only change on release 1.4's top
#
# The RTL, model and bench change is a patch on a copy of release 1.4's sources (the low-power
# build's patched copy). The layout is release 1.4's final top, changed by the stages below in
# metal and vias alone; synthesis of the patched RTL gives the reference for equivalence.

OV := $(BUILD)/overrun_15
OV_SRC := $(OV)/src
OV_PATCH := eco/overrun.patch
OV_COPIED := rtl model tb tests designs
OV_DESIGN := designs/txbf_top_overrun.json
OV_CONFIG := signoff/txbf_top_overrun.toml
TOPOV := $(BUILD)/txbf_top_overrun
OV_BASE := $(TOPSP)/final
# The stages repeat exactly at one thread count
OV_THREADS := 4
OV_ENV = FLOW_LEVEL=txbf_top_spare FLOW_BUILD=$(TOPOV) FLOW_TILE_VIEWS=$(TILESP)/views FLOW_THREADS=$(OV_THREADS)
OV_COMMON := flow/txbf_top_spare.cfg.tcl $(txbf_top_spare_EXTRA) $(txbf_top_spare_SDC) $(FLOW_COMMON) \
  $(txbf_top_spare_VIEWS)
OV_FILES := $(TOPOV)/final/txbf_top.odb $(TOPOV)/final/txbf_top.def $(TOPOV)/final/txbf_top.v \
  $(TOPOV)/final/txbf_top.spef
OV_TYP_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: overrun overrun-src overrun-synth overrun-layout

overrun: $(OV_SRC)/applied $(TOPOV)/synth/txbf_top.v $(TOPOV)/final/txbf_top.gds $(TOPOV)/final/change.json $(TOPOV)/final/overrun_paths_corners.rpt \
  doc/images/txbf_top_overrun.png

# Patched copy: release 1.4's sources, then the overrun patch on rtl/, model/, tb/ and tests/
overrun-src: $(OV_SRC)/applied

$(OV_SRC)/inputs: $(LP_SRC)/applied FORCE
	@mkdir -p $(OV_SRC)
	@$(call stamp,$@,$(LP_SRC)/inputs $(LP_SRC)/applied $(OV_PATCH),$(OV_COPIED))

$(OV_SRC)/applied: $(OV_SRC)/inputs
	rm -rf $(addprefix $(OV_SRC)/,$(OV_COPIED))
	cp -r $(addprefix $(LP_SRC)/,$(OV_COPIED)) $(OV_SRC)/
	@outside=$$(grep -E '^(\+\+\+|---) ' $(OV_PATCH) | grep -vE '^(\+\+\+|---) ([ab]/(rtl|model|tb|tests)/|/dev/null)' || true); \
	  if [ -n "$$outside" ]; then echo "overrun-src: FAIL  the overrun patch touches other files:"; \
	  echo "$$outside"; exit 1; fi
	patch -d $(OV_SRC) -p1 --no-backup-if-mismatch --forward < $(OV_PATCH)
	{ grep -E '^\+\+\+ b/' $(OV_PATCH) || true; } | sed -E 's/^\+\+\+ b\///; s/\t.*//' | sort -u > $@

# Synthesis of the patched RTL with release 1.4's settings, the reference of equivalence
OV_SYNTH_FILES = $(filter-out lowpower/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(OV_DESIGN)))
overrun-synth: $(TOPOV)/synth/txbf_top.v

$(TOPOV)/synth/inputs: $(OV_SRC)/applied FORCE $(filter $(BUILD)/%,$(txbf_top_spare_MACRO_LIBS))
	@mkdir -p $(TOPOV)/logs
	@$(call stamp,$@,$(OV_DESIGN) $(OV_SYNTH_FILES) $(txbf_top_spare_SDC) $(txbf_top_spare_SYNTH_SCRIPT) tools/tools.mk \
	  $(KIT_VIEWS) $(txbf_top_spare_MACRO_LIBS),$(txbf_top_spare_RESETS) $(txbf_top_spare_BLACKBOXES))

$(TOPOV)/synth/txbf_top.v: $(TOPOV)/synth/inputs
	SYNTH_TOP=txbf_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(txbf_top_spare_SDC) \
	SYNTH_FILES="$(OV_SYNTH_FILES)" SYNTH_RESETS="$(txbf_top_spare_RESETS)" \
	SYNTH_BLACKBOXES="$(txbf_top_spare_BLACKBOXES)" SYNTH_MACRO_LIBS="$(txbf_top_spare_MACRO_LIBS)" \
	  $(SYNTH) $(txbf_top_spare_SYNTH_SCRIPT) 2>&1 | tee $(TOPOV)/logs/1_synth.log

# The change's nets and spares, found by function in release 1.4's final netlist
overrun-layout: $(OV_FILES)

$(TOPOV)/change_plan.json $(TOPOV)/change_plan.connections &: $(OV_BASE)/txbf_top.v $(OV_BASE)/txbf_top.def \
  flow/overrun_nets.py scripts/liberty.py $(OV_TYP_LIB)
	@mkdir -p $(TOPOV)/logs
	python3 -B flow/overrun_nets.py --netlist $(OV_BASE)/txbf_top.v --def $(OV_BASE)/txbf_top.def \
	  --liberty $(OV_TYP_LIB) --out $(TOPOV)/change_plan.json --connections $(TOPOV)/change_plan.connections \
	  2>&1 | tee $(TOPOV)/logs/overrun_nets.log

# Spare connections on release 1.4's final database, the touched nets unwired
$(TOPOV)/overrun_connect.inputs: $(TOPOV)/change_plan.connections $(OV_BASE)/txbf_top.odb FORCE
	@$(call stamp,$@,$(TOPOV)/change_plan.connections $(OV_BASE)/txbf_top.odb flow/overrun_connect.tcl $(OV_COMMON),)

$(TOPOV)/overrun_connect.def $(TOPOV)/overrun_connect.nets &: $(TOPOV)/overrun_connect.inputs
	FLOW_BASE=$(OV_BASE)/txbf_top.odb FLOW_CONNECTIONS=$(TOPOV)/change_plan.connections $(OV_ENV) \
	  $(PNR_RUN) flow/overrun_connect.tcl 2>&1 | tee $(TOPOV)/logs/overrun_connect.log

# Routing of the touched nets with every other net held, spliced into the change's DEF
$(TOPOV)/overrun_route.inputs: $(TOPOV)/overrun_connect.def FORCE
	@$(call stamp,$@,$(TOPOV)/overrun_connect.def $(TOPOV)/overrun_connect.nets flow/overrun_route.tcl $(OV_COMMON),)

$(TOPOV)/overrun_route.def: $(TOPOV)/overrun_route.inputs
	$(OV_ENV) $(PNR_RUN) flow/overrun_route.tcl 2>&1 | tee $(TOPOV)/logs/overrun_route.log

$(TOPOV)/overrun_routed.def: $(TOPOV)/overrun_route.def flow/overrun_splice.py
	python3 -B flow/overrun_splice.py --into $(TOPOV)/overrun_connect.def --routed $< \
	  --nets $(TOPOV)/overrun_connect.nets --out $@ 2>&1 | tee $(TOPOV)/logs/overrun_splice.log

# Final views, extraction and timing
$(TOPOV)/final/inputs: $(TOPOV)/overrun_routed.def FORCE
	@$(call stamp,$@,$(TOPOV)/overrun_routed.def flow/overrun_final.tcl $(OV_COMMON),)

$(OV_FILES) &: $(TOPOV)/final/inputs
	$(OV_ENV) $(PNR_RUN) flow/overrun_final.tcl 2>&1 | tee $(TOPOV)/logs/overrun_final.log

$(TOPOV)/final/txbf_top.gds: $(TOPOV)/final/txbf_top.def flow/gds.py $(txbf_top_spare_LEFS) $(txbf_top_spare_GDS)
	klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(txbf_top_spare_LEFS)" \
	  -rd cell_gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(txbf_top_spare_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd def_file=$< -rd out_file=$@ 2>&1 | tee $(TOPOV)/logs/7_gds.log

# Setup and hold of the new paths, the scan paths into the new registers included, by corner and mode
$(TOPOV)/final/overrun_paths_corners.rpt: $(OV_FILES) flow/overrun_paths.tcl
	$(OV_ENV) $(PNR_RUN) flow/overrun_paths.tcl 2>&1 | tee $(TOPOV)/logs/overrun_paths.log

# The change listing, held to the final layout
$(TOPOV)/final/change.json $(TOPOV)/final/change.txt &: $(TOPOV)/change_plan.json $(TOPOV)/overrun_connect.nets \
  $(TOPOV)/final/txbf_top.def flow/overrun_listing.py
	python3 -B flow/overrun_listing.py --plan $(TOPOV)/change_plan.json --touched $(TOPOV)/overrun_connect.nets \
	  --def $(TOPOV)/final/txbf_top.def --base-def $(OV_BASE)/txbf_top.def --out $(TOPOV)/final/change.json \
	  --text $(TOPOV)/final/change.txt 2>&1 | tee $(TOPOV)/logs/overrun_listing.log

# The whole top with the change framed, and the change alone: used spares and touched nets marked
doc/images/txbf_top_overrun.png doc/images/txbf_top_overrun_change.png &: $(TOPOV)/final/txbf_top.gds $(TOPOV)/final/change.json flow/overrun_picture.py
	klayout -zz -r flow/overrun_picture.py -rd gds_file=$< -rd change=$(TOPOV)/final/change.json \
	  -rd def_file=$(TOPOV)/final/txbf_top.def -rd out_file=doc/images/txbf_top_overrun.png -rd width=1000

# Model tests of the patched copy, and its cases equal to what its generator writes
.PHONY: overrun-model
overrun-model: $(OV_SRC)/applied
	cd $(OV_SRC) && python3 -B -m pytest -q -p no:cacheprovider model/test_model.py
	rm -rf $(OV)/cases_committed
	cp -r $(OV_SRC)/tests/cases $(OV)/cases_committed
	cd $(OV_SRC) && python3 -B model/gen_cases.py
	diff -r $(OV)/cases_committed $(OV_SRC)/tests/cases
