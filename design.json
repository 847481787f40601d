{
  "top": "dba_top",
  "files": [
    "rtl/dba_sync.sv",
    "rtl/dba_reset_sync.sv",
    "rtl/dba_clock_gate.sv",
    "rtl/dba_sram_1r1w_128x64.sv",
    "rtl/dba_sram_1p_256x64.sv",
    "rtl/dba_recip.sv",
    "rtl/dba_ingress.sv",
    "rtl/dba_merge.sv",
    "rtl/dba_recost.sv",
    "rtl/dba_place.sv",
    "rtl/dba_map_out.sv",
    "rtl/dba_channel.sv",
    "rtl/dba_regs.sv",
    "rtl/dba_frame_timer.sv",
    "rtl/dba_bridge.sv",
    "rtl/dba_ahb.sv",
    "rtl/dba_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dba_tb",
    "files": [
      "tb/dba_tb_pkg.sv",
      "tb/dba_tb_model.sv",
      "tb/dba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=closes",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=profiles3",
      "+test=recip +fabric_period_ns=2.0",
      "+test=full_maps +fabric_period_ns=1.5",
      "+test=cases +cases=merge,alternate,overfill",
      "+test=cases +cases=maxgrant,reciprocal,profiles",
      "+test=cases +cases=fullhalf,carried_order,empty"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dba_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/dba_func.sdc",
      "sdc/dba_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_placed_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
