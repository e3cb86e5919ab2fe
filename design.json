{
  "top": "zuera_rg",
  "files": [
    "rtl/zuera_rg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/iso_clamp.sv",
    "rtl/ram_1r1w_64x64.sv",
    "rtl/ram_sp_256x64.sv",
    "rtl/lane_queue.sv",
    "rtl/drop_copy_lane.sv",
    "rtl/crossbar_arbiter.sv",
    "rtl/fill_crossbar.sv",
    "rtl/bank_multiplier.sv",
    "rtl/bank_fill_queue.sv",
    "rtl/bank_sweep.sv",
    "rtl/bank_slot_valid.sv",
    "rtl/ledger_bank.sv",
    "rtl/threshold_unit.sv",
    "rtl/cancel_sequencer.sv",
    "rtl/csr_bridge.sv",
    "rtl/register_file.sv",
    "rtl/power_controller.sv",
    "rtl/zuera_rg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "files": ["tb/reference_model.sv", "tb/zuera_rg_tb.sv"],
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
      "+test=reserved +seed=1",
      "+test=crossbar +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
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
