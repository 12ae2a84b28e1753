{
  "top": "bank_group",
  "files": [
    "rtl/gossamer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_group.sv",
    "rtl/bank_channel.sv",
    "rtl/bank_read_port.sv",
    "rtl/bank_write_port.sv",
    "rtl/bank_rotate.sv",
    "rtl/bank_lane_mask.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gossamer_tb",
    "files": [
      "rtl/desc_store.sv",
      "rtl/fabric_port.sv",
      "rtl/gossamer.sv",
      "rtl/late_select.sv",
      "rtl/regfile_64x64.sv",
      "rtl/request_path.sv",
      "rtl/reset_sync.sv",
      "rtl/return_buffer.sv",
      "rtl/return_path.sv",
      "rtl/return_slot.sv",
      "rtl/ring_node.sv",
      "rtl/round_robin_picker.sv",
      "rtl/sram_64x256.sv",
      "rtl/stream_context.sv",
      "rtl/stream_scheduler.sv",
      "rtl/sync_2ff.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/gossamer_model.sv",
      "tb/gossamer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_bank_group_0",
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
  "spec": "doc/interface.rst",
  "model": "tb/gossamer_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank_group/config.mk",
    "sdc": [
      "constraints/bank_group_func.sdc"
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
