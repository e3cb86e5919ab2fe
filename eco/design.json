{
  "top": "zuera_rg",
  "files": [
    "build/eco/src/rtl/zuera_rg_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/iso_clamp.sv",
    "build/eco/src/rtl/ram_1r1w_64x64.sv",
    "build/eco/src/rtl/ram_sp_256x64.sv",
    "build/eco/src/rtl/lane_queue.sv",
    "build/eco/src/rtl/drop_copy_lane.sv",
    "build/eco/src/rtl/crossbar_arbiter.sv",
    "build/eco/src/rtl/fill_crossbar.sv",
    "build/eco/src/rtl/bank_multiplier.sv",
    "build/eco/src/rtl/bank_fill_queue.sv",
    "build/eco/src/rtl/bank_sweep.sv",
    "build/eco/src/rtl/bank_slot_valid.sv",
    "build/eco/src/rtl/ledger_bank.sv",
    "build/eco/src/rtl/threshold_unit.sv",
    "build/eco/src/rtl/cancel_sequencer.sv",
    "build/eco/src/rtl/csr_bridge.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/power_controller.sv",
    "build/eco/src/rtl/zuera_rg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zuera_rg_tb",
    "files": [
      "build/eco/src/tb/reference_model.sv",
      "build/eco/src/tb/zuera_rg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=bank +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=power +seed=1",
      "+test=power +seed=2",
      "+test=errors +seed=1",
      "+test=registers +seed=1",
      "+test=sweep +seed=1",
      "+test=reserved +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
