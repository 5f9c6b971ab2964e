{
  "top": "txbf_top",
  "files": [
    "build/lowpower_13/src/rtl/common/txbf_clock_gate.sv",
    "build/lowpower_13/src/rtl/common/txbf_bit_sync.sv",
    "build/lowpower_13/src/rtl/common/txbf_reset_sync.sv",
    "build/lowpower_13/src/rtl/common/txbf_sram_256x48.sv",
    "build/lowpower_13/src/rtl/common/txbf_sram_256x32.sv",
    "build/lowpower_13/src/rtl/tile/txbf_tile_bus.sv",
    "build/lowpower_13/src/rtl/tile/txbf_tile_config.sv",
    "build/lowpower_13/src/rtl/tile/txbf_element_beam.sv",
    "build/lowpower_13/src/rtl/tile/txbf_beam_sum.sv",
    "build/lowpower_13/src/rtl/tile/txbf_quantizer.sv",
    "build/lowpower_13/src/rtl/tile/txbf_tile.sv",
    "build/lowpower_13/src/rtl/top/txbf_ahb_slave.sv",
    "build/lowpower_13/src/rtl/top/txbf_access.sv",
    "build/lowpower_13/src/rtl/top/txbf_registers.sv",
    "build/lowpower_13/src/rtl/top/txbf_sequencer.sv",
    "build/lowpower_13/src/rtl/top/txbf_schedule.sv",
    "build/lowpower_13/src/rtl/top/txbf_feeder.sv",
    "build/lowpower_13/src/rtl/top/txbf_top.sv",
    "lowpower/txbf_lp_tile_checker.sv",
    "lowpower/txbf_lp_top_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txbf_tb",
    "files": [
      "build/lowpower_13/src/tb/ahb_master.sv",
      "build/lowpower_13/src/tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lowpower_13/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lowpower_13/src/tests/cases",
      "+test=delay_phases +cases=build/lowpower_13/src/tests/cases",
      "+test=quantizer_edges +cases=build/lowpower_13/src/tests/cases",
      "+test=back_to_back +cases=build/lowpower_13/src/tests/cases",
      "+test=pingpong +cases=build/lowpower_13/src/tests/cases",
      "+test=config_while_armed +cases=build/lowpower_13/src/tests/cases",
      "+test=ahb_access +cases=build/lowpower_13/src/tests/cases",
      "+test=sequencer +cases=build/lowpower_13/src/tests/cases",
      "+test=fire_access +cases=build/lowpower_13/src/tests/cases",
      "+test=reset_core +cases=build/lowpower_13/src/tests/cases",
      "+test=reset_fabric +cases=build/lowpower_13/src/tests/cases",
      "+test=element_mask +cases=build/lowpower_13/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lowpower_13/src/model/txbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "txbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_top_spare.cfg.tcl",
    "sdc": [
      "constraints/txbf_top_lp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
