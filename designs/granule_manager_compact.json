{
  "top": "granule_manager",
  "files": [
    "build/compact/metal/rtl/rtl/common/sabarmati_pkg.sv",
    "build/compact/metal/rtl/rtl/common/clock_gate.sv",
    "build/compact/metal/rtl/rtl/common/register_file_32x46.sv",
    "build/compact/metal/rtl/rtl/common/register_file_64x64.sv",
    "build/compact/metal/rtl/rtl/common/reset_register.sv",
    "build/compact/metal/rtl/rtl/common/single_port_ram_256x32.sv",
    "build/compact/metal/rtl/rtl/common/single_port_ram_256x64.sv",
    "build/compact/metal/rtl/rtl/granule/granule_free_list.sv",
    "build/compact/metal/rtl/rtl/granule/granule_grant_pipeline.sv",
    "build/compact/metal/rtl/rtl/granule/granule_lane_queue.sv",
    "build/compact/metal/rtl/rtl/granule/granule_link_banks.sv",
    "build/compact/metal/rtl/rtl/granule/granule_manager.sv",
    "build/compact/metal/rtl/rtl/granule/granule_registers.sv",
    "build/compact/metal/rtl/rtl/granule/granule_round_robin.sv",
    "build/compact/metal/rtl/rtl/granule/granule_splice_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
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
      "build/compact/metal/rtl/rtl/slice/slice_pkg.sv",
      "build/compact/metal/rtl/rtl/slice/context_pipeline.sv",
      "build/compact/metal/rtl/rtl/slice/context_slice.sv",
      "build/compact/metal/rtl/rtl/slice/descriptor_queue.sv",
      "build/compact/metal/rtl/rtl/slice/heap.sv",
      "build/compact/metal/rtl/rtl/slice/insert_queue.sv",
      "build/compact/metal/rtl/rtl/slice/link_stream.sv",
      "build/compact/metal/rtl/rtl/slice/track_fifo.sv",
      "build/compact/metal/rtl/rtl/slice/victim_unit.sv",
      "build/compact/metal/rtl/rtl/slice/word_buffer.sv",
      "build/compact/metal/rtl/rtl/top/config_registers.sv",
      "build/compact/metal/rtl/rtl/top/dispatcher.sv",
      "build/compact/metal/rtl/rtl/top/flow_hash.sv",
      "build/compact/metal/rtl/rtl/top/gated_register.sv",
      "build/compact/metal/rtl/rtl/top/ingress.sv",
      "build/compact/metal/rtl/rtl/top/sabarmati_ree.sv",
      "build/compact/metal/rtl/rtl/top/status_fifo.sv",
      "build/compact/metal/rtl/rtl/top/tick_counter.sv",
      "build/compact/metal/rtl/rtl/top/top_logic.sv",
      "build/compact/metal/rtl/rtl/top/victim_select.sv",
      "build/compact/metal/bench/tb/sabarmati_tb_pkg.sv",
      "build/compact/metal/bench/tb/sabarmati_tb.sv"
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
      "+test=eviction +case_file=tests/cases/eviction_ceiling.hex",
      "+test=freelist +case_file=tests/cases/freelist_ceiling.hex",
      "+test=backpressure",
      "+test=reset",
      "+test=latency",
      "+test=workload",
      "+test=single_slice",
      "+test=random +seed=2",
      "+test=random +seed=9",
      "+test=ceiling"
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
    "config": "mk/compact.mk",
    "sdc": [
      "constraints/granule_manager.func.sdc"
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
