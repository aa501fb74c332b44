{
  "top": "tfe_partition",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/lib/tfe_clock_gate.sv",
    "rtl/lib/tfe_regfile_128x64.sv",
    "rtl/lib/tfe_reset_sync.sv",
    "rtl/lib/tfe_sram_2048x39.sv",
    "rtl/lib/tfe_sram_256x128.sv",
    "rtl/lib/tfe_sram_256x64.sv",
    "rtl/lib/tfe_sync.sv",
    "rtl/partition/tfe_part_arbiter.sv",
    "rtl/partition/tfe_part_config.sv",
    "rtl/partition/tfe_part_drain.sv",
    "rtl/partition/tfe_part_egress.sv",
    "rtl/partition/tfe_part_flags.sv",
    "rtl/partition/tfe_part_list.sv",
    "rtl/partition/tfe_part_lists.sv",
    "rtl/partition/tfe_part_march.sv",
    "rtl/partition/tfe_part_mode.sv",
    "rtl/partition/tfe_part_order.sv",
    "rtl/partition/tfe_part_regfile_port.sv",
    "rtl/partition/tfe_part_sram_port.sv",
    "rtl/partition/tfe_part_store.sv",
    "rtl/partition/tfe_part_tick.sv",
    "rtl/partition/tfe_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfe_engine_tb",
    "files": [
      "rtl/top/tfe_ecc_pkg.sv",
      "rtl/top/tfe_apb_slave.sv",
      "rtl/top/tfe_cfg_sequencer.sv",
      "rtl/top/tfe_core_crossing.sv",
      "rtl/top/tfe_core_registers.sv",
      "rtl/top/tfe_counters.sv",
      "rtl/top/tfe_directory.sv",
      "rtl/top/tfe_directory_march.sv",
      "rtl/top/tfe_engine.sv",
      "rtl/top/tfe_feed_register.sv",
      "rtl/top/tfe_hash.sv",
      "rtl/top/tfe_hsiao_decode.sv",
      "rtl/top/tfe_hsiao_encode.sv",
      "rtl/top/tfe_lookup_select.sv",
      "rtl/top/tfe_mode_sequencer.sv",
      "rtl/top/tfe_pair_station.sv",
      "rtl/top/tfe_stash.sv",
      "tb/tfe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_stalled",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=drain_peak",
      "+test=egress_stall",
      "+test=ord_burst",
      "+test=churn",
      "+test=hot_bank",
      "+test=directory",
      "+test=config_races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tfe_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
