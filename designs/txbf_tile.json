{
  "top": "txbf_tile",
  "files": [
    "rtl/common/txbf_clock_gate.sv",
    "rtl/tile/txbf_tile_bus.sv",
    "rtl/tile/txbf_tile_config.sv",
    "rtl/tile/txbf_element_beam.sv",
    "rtl/tile/txbf_beam_sum.sv",
    "rtl/tile/txbf_quantizer.sv",
    "rtl/tile/txbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "txbf_tb",
    "files": [
      "rtl/common/txbf_bit_sync.sv",
      "rtl/common/txbf_reset_sync.sv",
      "rtl/common/txbf_sram_256x48.sv",
      "rtl/common/txbf_sram_256x32.sv",
      "rtl/top/txbf_ahb_slave.sv",
      "rtl/top/txbf_access.sv",
      "rtl/top/txbf_registers.sv",
      "rtl/top/txbf_sequencer.sv",
      "rtl/top/txbf_schedule.sv",
      "rtl/top/txbf_feeder.sv",
      "rtl/top/txbf_top.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_tile.cfg.tcl",
    "sdc": [
      "constraints/txbf_tile.sdc"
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