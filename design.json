{
  "top": "gsu_top",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/beam_partition.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/distance_unit.sv",
    "rtl/expansion_dedupe.sv",
    "rtl/fetch_sequencer.sv",
    "rtl/gsu_top.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/neighbor_reader.sv",
    "rtl/query_distributor.sv",
    "rtl/read_fabric.sv",
    "rtl/register_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_fanout.sv",
    "rtl/response_buffer.sv",
    "rtl/result_merge.sv",
    "rtl/sorted_beam.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/visited_set.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
      "tb/hbm_model.sv",
      "tb/port_checker.sv",
      "tb/gsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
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
      "name": "beam_partition"
    },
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
    "config": "flow/gsu_top/config.mk",
    "sdc": [
      "constraints/gsu_top/func.sdc",
      "constraints/gsu_top/shift.sdc",
      "constraints/gsu_top/loc.sdc",
      "constraints/gsu_top/bist.sdc"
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
