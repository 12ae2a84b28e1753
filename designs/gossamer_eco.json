{
  "top": "gossamer",
  "files": [
    "build/eco/rtl/gossamer_pkg.sv",
    "build/eco/rtl/bank_channel.sv",
    "build/eco/rtl/bank_group.sv",
    "build/eco/rtl/bank_lane_mask.sv",
    "build/eco/rtl/bank_read_port.sv",
    "build/eco/rtl/bank_rotate.sv",
    "build/eco/rtl/bank_write_port.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/desc_store.sv",
    "build/eco/rtl/fabric_port.sv",
    "build/eco/rtl/gossamer.sv",
    "build/eco/rtl/late_select.sv",
    "build/eco/rtl/regfile_64x64.sv",
    "build/eco/rtl/request_path.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/return_buffer.sv",
    "build/eco/rtl/return_path.sv",
    "build/eco/rtl/return_slot.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/round_robin_picker.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/stream_context.sv",
    "build/eco/rtl/stream_scheduler.sv",
    "build/eco/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gossamer_tb",
    "files": [
      "build/eco/tb/gossamer_model.sv",
      "build/eco/tb/gossamer_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=reset_main +seed=1",
      "+test=reset_ring +seed=2",
      "+test=stall +seed=3",
      "+test=fabric +seed=4",
      "+test=ring",
      "+test=links +seed=5",
      "+test=illegal",
      "+test=elements +seed=6",
      "+test=random +seed=7"
    ]
  },
  "spec": "build/eco/doc/interface.rst",
  "model": "build/eco/tb/gossamer_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/eco/rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "build/eco/rtl/models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/rtl/models/fakeregfile_64x64.sv"
    },
    {
      "name": "bank_group",
      "model": "build/eco/rtl/bank_group.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gossamer/config.mk",
    "sdc": [
      "constraints/gossamer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PPMC: A Programmable Pattern based Memory Controller (Hussain, Shafiq, Pericas, Navarro, Ayguade)"
    ]
  }
}
