{
  "top": "txbf_top",
  "files": [
    "build/e8_16/src/rtl/common/txbf_clock_gate.sv",
    "build/e8_16/src/rtl/common/txbf_bit_sync.sv",
    "build/e8_16/src/rtl/common/txbf_reset_sync.sv",
    "build/e8_16/src/rtl/common/txbf_sram_256x48.sv",
    "build/e8_16/src/rtl/common/txbf_sram_256x32.sv",
    "build/e8_16/src/rtl/common/txbf_sram_512x32.sv",
    "build/e8_16/src/rtl/tile/txbf_tile_bus.sv",
    "build/e8_16/src/rtl/tile/txbf_tile_config.sv",
    "build/e8_16/src/rtl/tile/txbf_element_beam.sv",
    "build/e8_16/src/rtl/tile/txbf_beam_sum.sv",
    "build/e8_16/src/rtl/tile/txbf_quantizer.sv",
    "build/e8_16/src/rtl/tile/txbf_tile.sv",
    "build/e8_16/src/rtl/top/txbf_ahb_slave.sv",
    "build/e8_16/src/rtl/top/txbf_access.sv",
    "build/e8_16/src/rtl/top/txbf_registers.sv",
    "build/e8_16/src/rtl/top/txbf_sequencer.sv",
    "build/e8_16/src/rtl/top/txbf_schedule.sv",
    "build/e8_16/src/rtl/top/txbf_feeder.sv",
    "build/e8_16/src/rtl/top/txbf_top.sv",
    "lowpower/txbf_lp_tile_checker.sv",
    "lowpower/txbf_lp_top_checker.sv"
  ],
  "inc": [],
  "defines": {
    "TXBF_EVENTS_PER_TABLE": "8"
  },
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
      "build/e8_16/src/tb/ahb_master.sv",
      "build/e8_16/src/tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/e8_16/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/e8_16/src/tests/cases",
      "+test=delay_phases +cases=build/e8_16/src/tests/cases",
      "+test=quantizer_edges +cases=build/e8_16/src/tests/cases",
      "+test=back_to_back +cases=build/e8_16/src/tests/cases",
      "+test=pingpong,table_events +cases=build/e8_16/src/tests/cases",
      "+test=config_while_armed +cases=build/e8_16/src/tests/cases",
      "+test=ahb_access +cases=build/e8_16/src/tests/cases",
      "+test=sequencer,overrun +cases=build/e8_16/src/tests/cases",
      "+test=fire_access +cases=build/e8_16/src/tests/cases",
      "+test=reset_core +cases=build/e8_16/src/tests/cases",
      "+test=reset_fabric +cases=build/e8_16/src/tests/cases",
      "+test=element_mask +cases=build/e8_16/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/e8_16/src/model/txbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "txbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_top_e8.cfg.tcl",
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
