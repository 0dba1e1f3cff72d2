{
  "top": "mvdr",
  "files": [
    "rtl/mvdr_sync.sv",
    "rtl/mvdr_reset_sync.sv",
    "rtl/mvdr_clock_gate.sv",
    "rtl/mvdr_sram.sv",
    "rtl/mvdr_ahb.sv",
    "rtl/mvdr_config_sync.sv",
    "rtl/mvdr_carry_save.sv",
    "rtl/mvdr_lane.sv",
    "rtl/mvdr_reciprocal.sv",
    "rtl/mvdr_writeback.sv",
    "rtl/mvdr_registers.sv",
    "rtl/mvdr_fetch.sv",
    "rtl/mvdr_microcode.sv",
    "rtl/mvdr_sequencer.sv",
    "rtl/mvdr_mbist.sv",
    "rtl/mvdr_input.sv",
    "rtl/mvdr_output.sv",
    "rtl/mvdr.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.398,
      "target_ns": 7.398
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvdr_tb",
    "files": [
      "tb/mvdr_tb_ahb.sv",
      "tb/mvdr_tb_bins.sv",
      "tb/mvdr_tb_march.sv",
      "tb/mvdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=absent",
      "+test=resets_alone +seed=2",
      "+test=resets_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb +seed=4",
      "+test=stream +seed=5",
      "+test=omni +seed=6",
      "+test=inverse",
      "+test=pause +test_mode",
      "+test=scenes",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvdr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
