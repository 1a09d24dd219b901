{
  "top": "harpy_tfm",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/harpy_tfm.sv",
    "rtl/tfm_accum_lane.sv",
    "rtl/tfm_adder_tree.sv",
    "rtl/tfm_cdc.sv",
    "rtl/tfm_clock_gate.sv",
    "rtl/tfm_delay_fetch.sv",
    "rtl/tfm_gather_load.sv",
    "rtl/tfm_id_strap.sv",
    "rtl/tfm_isqrt_step2.sv",
    "rtl/tfm_ray_issue.sv",
    "rtl/tfm_regs.sv",
    "rtl/tfm_reset_sync.sv",
    "rtl/tfm_sequencer.sv",
    "rtl/tfm_solver_lane.sv",
    "rtl/tfm_sram_256x32.sv",
    "rtl/tfm_sram_512x32.sv",
    "rtl/tfm_sync.sv",
    "rtl/tfm_time_writer.sv",
    "rtl/tfm_voxel_drain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "harpy_tfm_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/axis_checker.sv",
      "tb/ahb_master.sv",
      "tb/ahb_checker.sv",
      "tb/harpy_tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=stalls +seed=31",
      "+test=registers +seed=5",
      "+test=abort +seed=7",
      "+test=errors +seed=11",
      "+test=reset_core +seed=13",
      "+test=reset_fabric +seed=17",
      "+test=reset_both +seed=19 +verilator+rand+reset+2",
      "+test=handshake +seed=23",
      "+test=done_handshake +seed=29"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
