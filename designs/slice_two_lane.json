{
  "top": "force_slice",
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
    "rtl/force_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tersoff_tile_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_2048x39.sv",
      "rtl/sram_256x256.sv",
      "rtl/async_fifo.sv",
      "rtl/frame_gate.sv",
      "rtl/frame_control.sv",
      "rtl/position_cache.sv",
      "rtl/neighbor_lists.sv",
      "rtl/distributor.sv",
      "rtl/reduction.sv",
      "rtl/apb_registers.sv",
      "rtl/clock_reset.sv",
      "rtl/ring_station.sv",
      "rtl/tile_pll.sv",
      "rtl/tersoff_tile.sv",
      "tb/apb_master.sv",
      "tb/atom_source.sv",
      "tb/force_sink.sv",
      "tb/ring_traffic.sv",
      "tb/tersoff_tile_tb.sv"
    ],
    "instance": "dut.u_slice_sw",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +clock=core_clk",
      "+test=cases +clock=core_clk",
      "+test=clustered +clock=core_clk",
      "+test=stalls +seed=1 +clock=core_clk",
      "+test=fabric_reset +seed=2 +clock=core_clk",
      "+test=table_reset +clock=core_clk",
      "+test=core_reset +seed=3 +clock=core_clk",
      "+test=apb +clock=core_clk",
      "+test=saturation +clock=core_clk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tersoff.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/slice_func.sdc",
      "constraints/slice_shift.sdc"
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
