{
  "top": "granule_manager",
  "files": [
    "build/deep_mend/src/rtl/common/sabarmati_pkg.sv",
    "build/deep_mend/src/rtl/common/clock_gate.sv",
    "build/deep_mend/src/rtl/common/register_file_128x64.sv",
    "build/deep_mend/src/rtl/common/register_file_64x64.sv",
    "build/deep_mend/src/rtl/common/reset_register.sv",
    "build/deep_mend/src/rtl/common/single_port_ram_256x32.sv",
    "build/deep_mend/src/rtl/common/single_port_ram_256x64.sv",
    "build/deep_mend/src/rtl/common/single_port_ram_512x64.sv",
    "build/deep_mend/src/rtl/granule/granule_free_list.sv",
    "build/deep_mend/src/rtl/granule/granule_grant_pipeline.sv",
    "build/deep_mend/src/rtl/granule/granule_lane_queue.sv",
    "build/deep_mend/src/rtl/granule/granule_link_banks.sv",
    "build/deep_mend/src/rtl/granule/granule_manager.sv",
    "build/deep_mend/src/rtl/granule/granule_registers.sv",
    "build/deep_mend/src/rtl/granule/granule_round_robin.sv",
    "build/deep_mend/src/rtl/granule/granule_splice_slot.sv"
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
      "build/deep_mend/src/rtl/slice/slice_pkg.sv",
      "build/deep_mend/src/rtl/top/config_registers.sv",
      "build/deep_mend/src/rtl/top/dispatcher.sv",
      "build/deep_mend/src/rtl/top/flow_hash.sv",
      "build/deep_mend/src/rtl/top/gated_register.sv",
      "build/deep_mend/src/rtl/top/ingress.sv",
      "build/deep_mend/src/rtl/top/sabarmati_ree.sv",
      "build/deep_mend/src/rtl/top/status_fifo.sv",
      "build/deep_mend/src/rtl/top/tick_counter.sv",
      "build/deep_mend/src/rtl/top/top_logic.sv",
      "build/deep_mend/src/rtl/top/victim_select.sv",
      "build/deep_mend/src/rtl/slice/context_pipeline.sv",
      "build/deep_mend/src/rtl/slice/context_slice.sv",
      "build/deep_mend/src/rtl/slice/descriptor_queue.sv",
      "build/deep_mend/src/rtl/slice/heap.sv",
      "build/deep_mend/src/rtl/slice/insert_queue.sv",
      "build/deep_mend/src/rtl/slice/link_stream.sv",
      "build/deep_mend/src/rtl/slice/track_fifo.sv",
      "build/deep_mend/src/rtl/slice/victim_unit.sv",
      "build/deep_mend/src/rtl/slice/word_buffer.sv",
      "build/deep_mend/src/tb/sabarmati_tb_pkg.sv",
      "build/deep_mend/src/tb/sabarmati_tb.sv"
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
      "+test=eviction +case_file=tests/cases/deep/eviction_ceiling.hex",
      "+test=freelist +case_file=tests/cases/deep/freelist_ceiling.hex",
      "+test=backpressure",
      "+test=reset",
      "+test=latency",
      "+test=workload",
      "+test=single_slice",
      "+test=random +seed=32 +second_seed=2 +third_seed=9",
      "+test=ceiling",
      "+test=capacity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/mend_deep.mk",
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
