{
  "top": "beam_partition",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/beam_partition.sv",
    "rtl/fetch_sequencer.sv",
    "rtl/sorted_beam.sv",
    "rtl/visited_set.sv",
    "rtl/neighbor_reader.sv",
    "rtl/distance_unit.sv",
    "rtl/response_buffer.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/mbist_collar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsu_tb",
    "files": [
      "rtl/gsu_top.sv",
      "rtl/read_fabric.sv",
      "rtl/query_distributor.sv",
      "rtl/expansion_dedupe.sv",
      "rtl/result_merge.sv",
      "rtl/register_ring.sv",
      "rtl/jtag_tap.sv",
      "rtl/mbist_controller.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_fanout.sv",
      "rtl/cdc_sync.sv",
      "rtl/clock_gate.sv",
      "tb/hbm_model.sv",
      "tb/port_checker.sv",
      "tb/gsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=ordered +seed=1",
      "+test=pipelined +seed=2",
      "+test=edge_cases +seed=3",
      "+test=collide +seed=4",
      "+test=resets +seed=5",
      "+test=reset_lengths +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +seed=8",
      "+test=tap +seed=9",
      "+test=bist_epoch +seed=10",
      "+test=bist_fault +seed=11 +sram_fault_bit=27 +sram_fault=u_partition_0.,u_partition_2.u_visited.u_way1,u_partition_3.u_reader.u_adjacency,u_partition_5.u_pool,u_partition_6.u_staging_hi,u_partition_7.u_staging_lo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsu_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "models/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "models/fakeram7_128x64.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beam_partition/config.mk",
    "sdc": [
      "constraints/beam_partition/func.sdc",
      "constraints/beam_partition/shift.sdc",
      "constraints/beam_partition/loc.sdc",
      "constraints/beam_partition/bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_distances_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
