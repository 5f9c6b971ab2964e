# Size of the top by unit

SIZE_OUT = $(BUILD)/size/txbf_top
SIZE_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: top-size

# Count the units in a synthesis that keeps the modules, and hold the sum to the netlist of the
# last synth-top. That netlist is not a prerequisite, so that counting never starts the flow.
top-size:
	@mkdir -p $(SIZE_OUT)
	SYNTH_TOP=txbf_top SYNTH_OUT=$(SIZE_OUT) SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/txbf_top.sdc \
	SYNTH_FILES="$(txbf_top_FILES)" SYNTH_RESETS="$(txbf_top_RESETS)" SYNTH_BLACKBOXES="$(txbf_top_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$(txbf_top_MACRO_LIBS)" $(SYNTH) tools/unit_size.tcl 2>&1 | tee $(SIZE_OUT)/synth.log
	python3 scripts/unit_size.py $(SIZE_OUT)/txbf_top.v $(TOP)/synth/txbf_top.v $(SIZE_LIBERTY) doc/top_units.inc
