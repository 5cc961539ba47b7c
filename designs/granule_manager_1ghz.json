{
  "top": "granule_manager",
  "files": [
    "rtl/common/sabarmati_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/register_file_32x46.sv",
    "rtl/common/register_file_64x64.sv",
    "rtl/common/reset_register.sv",
    "rtl/common/single_port_ram_256x32.sv",
    "rtl/common/single_port_ram_256x64.sv",
    "rtl/granule/granule_free_list.sv",
    "rtl/granule/granule_grant_pipeline.sv",
    "rtl/granule/granule_lane_queue.sv",
    "rtl/granule/granule_link_banks.sv",
    "rtl/granule/granule_manager.sv",
    "rtl/granule/granule_registers.sv",
    "rtl/granule/granule_round_robin.sv",
    "rtl/granule/granule_splice_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sabarmati_tb",
    "files": [
      "rtl/slice/slice_pkg.sv",
      "rtl/slice/context_pipeline.sv",
      "rtl/slice/context_slice.sv",
      "rtl/slice/descriptor_queue.sv",
      "rtl/slice/heap.sv",
      "rtl/slice/insert_queue.sv",
      "rtl/slice/link_stream.sv",
      "rtl/slice/track_fifo.sv",
      "rtl/slice/victim_unit.sv",
      "rtl/slice/word_buffer.sv",
      "rtl/top/config_registers.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/flow_hash.sv",
      "rtl/top/gated_register.sv",
      "rtl/top/ingress.sv",
      "rtl/top/sabarmati_ree.sv",
      "rtl/top/status_fifo.sv",
      "rtl/top/tick_counter.sv",
      "rtl/top/top_logic.sv",
      "rtl/top/victim_select.sv",
      "tb/sabarmati_tb_pkg.sv",
      "tb/sabarmati_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_granule",
    "plusargs": [
      "+test=basic",
      "+test=refusals",
      "+test=eviction",
      "+test=freelist",
      "+test=backpressure",
      "+test=reset",
      "+test=latency",
      "+test=workload",
      "+test=single_slice",
      "+test=random +seed=2",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/granule_manager_1ghz.func.sdc"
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
