{
  "top": "txbf_top",
  "files": [
    "rtl/common/txbf_clock_gate.sv",
    "rtl/common/txbf_bit_sync.sv",
    "rtl/common/txbf_reset_sync.sv",
    "rtl/common/txbf_sram_256x48.sv",
    "rtl/common/txbf_sram_256x32.sv",
    "rtl/tile/txbf_tile_bus.sv",
    "rtl/tile/txbf_tile_config.sv",
    "rtl/tile/txbf_element_beam.sv",
    "rtl/tile/txbf_beam_sum.sv",
    "rtl/tile/txbf_quantizer.sv",
    "rtl/tile/txbf_tile.sv",
    "rtl/top/txbf_ahb_slave.sv",
    "rtl/top/txbf_access.sv",
    "rtl/top/txbf_registers.sv",
    "rtl/top/txbf_sequencer.sv",
    "rtl/top/txbf_schedule.sv",
    "rtl/top/txbf_feeder.sv",
    "rtl/top/txbf_top.sv"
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
      "tb/ahb_master.sv",
      "tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_phases",
      "+test=quantizer_edges",
      "+test=back_to_back",
      "+test=pingpong",
      "+test=config_while_armed",
      "+test=ahb_access",
      "+test=sequencer",
      "+test=fire_access",
      "+test=reset_core",
      "+test=reset_fabric"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "txbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_top.cfg.tcl",
    "sdc": [
      "constraints/txbf_top.sdc"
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