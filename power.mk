# Power tables by group and unit

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
TILE ?= $(BUILD)/txbf_tile
ECO ?= $(BUILD)/txbf_top_element_mask
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifndef expect_failure
include scripts/checks.mk
endif

POWER_OUT := $(BUILD)/checks/power
POWER_BAD := $(POWER_OUT)/bad

# Liberty gives the pin directions, registers and clock gates. The typical corner is the power
# corner, though any corner would do.
POWER_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBERTY = $(foreach sram,$(SRAM_NAMES),$(SRAM_KIT)/lib/$(sram)_typ_1p20V_25C.lib) $(TILE)/views/txbf_tile_typ.lib

# Table of one level: sign-off folder, netlist, register record, clocks, options, output name
power_table = python3 -B scripts/power_table.py --signoff $(1) --netlist $(2) --registers $(3) \
  --liberty $(POWER_LIBERTY) $(addprefix --macro-liberty ,$(POWER_MACRO_LIBERTY)) $(addprefix --clock ,$(4)) $(5) \
  --csv $(6).csv --rst $(6).rst --hold-csv $(6)_hold.csv

# Any level: make power-table POWER_SIGNOFF=... POWER_NETLIST=... POWER_RECORD=... POWER_NAME=...
# A tile takes POWER_FLAGS=--row-level. A top takes POWER_CLOCKS='clk ahb_hclk' and
# POWER_FLAGS='--block-report txbf_tile=TILE_SIGNOFF/report.json', as its tiles count with
# their own runs' power.
POWER_CLOCKS ?= clk
POWER_FLAGS ?=
POWER_TITLE ?= Power of $(POWER_NAME)

.PHONY: power-table power-table-1.1 power-table-1.3 power-table-1.4 power-table-bad

power-table:
	@test -n "$(POWER_SIGNOFF)" -a -n "$(POWER_NETLIST)" -a -n "$(POWER_RECORD)" -a -n "$(POWER_NAME)" || \
	  { echo "power-table: set POWER_SIGNOFF, POWER_NETLIST, POWER_RECORD and POWER_NAME"; exit 1; }
	mkdir -p $(POWER_OUT)
	$(call power_table,$(POWER_SIGNOFF),$(POWER_NETLIST),$(POWER_RECORD),$(POWER_CLOCKS),$(POWER_FLAGS) \
	  --title '$(POWER_TITLE)',$(POWER_OUT)/$(POWER_NAME))

# Release 1.1: the tile and the top with the element mask
power-table-1.1:
	mkdir -p $(POWER_OUT)
	$(call power_table,$(SIGNOFF_OUT)/txbf_tile,$(TILE)/final/txbf_tile.v,$(TILE)/synth/registers.tsv,clk, \
	  --row-level --title 'Power of the tile in release 1.1',$(POWER_OUT)/release_1.1_tile)
	$(call power_table,$(SIGNOFF_OUT)/txbf_top_element_mask,$(ECO)/final/txbf_top.v,$(ECO)/synth/registers.tsv, \
	  clk ahb_hclk,--block-report txbf_tile=$(SIGNOFF_OUT)/txbf_tile/report.json \
	  --title 'Power of the top in release 1.1',$(POWER_OUT)/release_1.1_top)

# Release 1.3: the low-power tile and top, from their own sign-off folders. The tile's pins are
# release 1.0's, so its view of release 1.0 gives the top's table the directions of its pins.
power-table-1.3:
	mkdir -p $(POWER_OUT)
	$(call power_table,$(SIGNOFF_OUT)/txbf_tile_lp,$(BUILD)/txbf_tile_lp/final/txbf_tile.v, \
	  $(BUILD)/txbf_tile_lp/synth/registers.tsv,clk,--row-level --title 'Power of the tile in release 1.3', \
	  $(POWER_OUT)/release_1.3_tile)
	$(call power_table,$(SIGNOFF_OUT)/txbf_top_lp,$(BUILD)/txbf_top_lp/final/txbf_top.v, \
	  $(BUILD)/txbf_top_lp/synth/registers.tsv,clk ahb_hclk, \
	  --block-report txbf_tile=$(SIGNOFF_OUT)/txbf_tile_lp/report.json --title 'Power of the top in release 1.3', \
	  $(POWER_OUT)/release_1.3_top)

# Release 1.4: the tile and top with spares, from their own sign-off folders
power-table-1.4:
	mkdir -p $(POWER_OUT)
	$(call power_table,$(SIGNOFF_OUT)/txbf_tile_spare,$(BUILD)/txbf_tile_spare/final/txbf_tile.v, \
	  $(BUILD)/txbf_tile_spare/synth/registers.tsv,clk,--row-level --title 'Power of the tile in release 1.4', \
	  $(POWER_OUT)/release_1.4_tile)
	$(call power_table,$(SIGNOFF_OUT)/txbf_top_spare,$(BUILD)/txbf_top_spare/final/txbf_top.v, \
	  $(BUILD)/txbf_top_spare/synth/registers.tsv,clk ahb_hclk, \
	  --block-report txbf_tile=$(SIGNOFF_OUT)/txbf_tile_spare/report.json --title 'Power of the top in release 1.4', \
	  $(POWER_OUT)/release_1.4_top)

# The tile's table must fail without the row of its strongest clock buffer, and with that
# row's power taken out
POWER_BAD_ROW := clkbuf_leaf_12_clk
power-table-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/missing/power $(POWER_BAD)/zero/power
	cp $(SIGNOFF_OUT)/txbf_tile/report.json $(POWER_BAD)/missing/report.json
	cp $(SIGNOFF_OUT)/txbf_tile/report.json $(POWER_BAD)/zero/report.json
	awk -F '\t' '$$1 != "$(POWER_BAD_ROW)"' $(SIGNOFF_OUT)/txbf_tile/power/instances.tsv \
	  > $(POWER_BAD)/missing/power/instances.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "$(POWER_BAD_ROW)" { $$3 = $$4 = $$5 = $$6 = 0 } { print }' \
	  $(SIGNOFF_OUT)/txbf_tile/power/instances.tsv > $(POWER_BAD)/zero/power/instances.tsv
	$(call expect_failure,$(call power_table,$(POWER_BAD)/missing,$(TILE)/final/txbf_tile.v,$(TILE)/synth/registers.tsv, \
	  clk,--row-level,$(POWER_BAD)/missing/table),$(POWER_BAD)/missing,without a power row: 1 ($(POWER_BAD_ROW)))
	$(call expect_failure,$(call power_table,$(POWER_BAD)/zero,$(TILE)/final/txbf_tile.v,$(TILE)/synth/registers.tsv, \
	  clk,--row-level,$(POWER_BAD)/zero/table),$(POWER_BAD)/zero,clock_power_mw: the instances sum to)
