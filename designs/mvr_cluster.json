{
  "top": "mvr_cluster",
  "files": [
    "rtl/mvr_assemble.sv",
    "rtl/mvr_attr_store.sv",
    "rtl/mvr_bist_ctrl.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_cluster.sv",
    "rtl/mvr_compact.sv",
    "rtl/mvr_config.sv",
    "rtl/mvr_distributor.sv",
    "rtl/mvr_fifo.sv",
    "rtl/mvr_first_set.sv",
    "rtl/mvr_order_queue.sv",
    "rtl/mvr_reset.sv",
    "rtl/mvr_return_buffer.sv",
    "rtl/mvr_skid.sv",
    "rtl/mvr_slice.sv",
    "rtl/mvr_slice_ctrl.sv",
    "rtl/mvr_spine.sv",
    "rtl/mvr_sram_128x64.sv",
    "rtl/mvr_sram_256x128.sv",
    "rtl/mvr_sync.sv",
    "rtl/mvr_tap.sv",
    "rtl/mvr_tri_store.sv",
    "rtl/mvr_unpack.sv",
    "rtl/mvr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_geo",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_cluster_tb",
    "files": [
      "model/mvr_model_pkg.sv",
      "tb/mvr_stimulus_pkg.sv",
      "tb/mvr_cluster_tb.sv",
      "tb/models/mvr_fault_pkg.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=cull +seed=3",
      "+test=triangles +seed=4",
      "+test=backpressure,port_stall +seed=5",
      "+test=malformed +seed=6",
      "+test=config +seed=7",
      "+test=reset +seed=8",
      "+test=tap_reset +seed=9",
      "+test=bist,bist_held +seed=10",
      "+test=bist_fault +seed=11",
      "+test=order +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "mvr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvr_cluster/setup.tcl",
    "sdc": [
      "constraints/mvr_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_meshlet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
