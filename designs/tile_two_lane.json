{
  "top": "tersoff_tile",
  "files": [
    "rtl/tersoff_pkg.sv",
    "rtl/lanes2/lane_count_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/dsp_mac.sv",
    "rtl/pair_unit.sv",
    "rtl/triplet_lane.sv",
    "rtl/angular_table.sv",
    "rtl/register_sets.sv",
    "rtl/pair_vector_store.sv",
    "rtl/zeta_accumulator.sv",
    "rtl/bond_order_unit.sv",
    "rtl/force_accumulator.sv",
    "rtl/slice_control.sv",
    "rtl/force_slice.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x256.sv",
    "rtl/async_fifo.sv",
    "rtl/frame_gate.sv",
    "rtl/atom_port.sv",
    "rtl/frame_control.sv",
    "rtl/position_cache.sv",
    "rtl/neighbor_lists.sv",
    "rtl/distributor.sv",
    "rtl/reduction.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_reset.sv",
    "rtl/ring_station.sv",
    "rtl/tile_pll.sv",
    "rtl/tersoff_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_pclk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tersoff_tile_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/atom_source.sv",
      "tb/force_sink.sv",
      "tb/ring_traffic.sv",
      "tb/tersoff_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=clustered",
      "+test=stalls +seed=1",
      "+test=fabric_reset +seed=2",
      "+test=table_reset",
      "+test=core_reset +seed=3",
      "+test=apb",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tersoff.py",
  "macros": [
    "force_slice",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "tile_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc",
      "constraints/tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_atom",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
