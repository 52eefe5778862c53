Flat timing of the one-lane tile by interface
=============================================

We timed the routed one-lane tile of 8ec5bbe flat, as signed off: the top's final netlist with its four slices
linked to the routed slice netlist, and the extracted parasitics of both levels (the slice's read once for each
of the four instances). Both modes ran with the sign-off constraints, setup at SS and hold at FF. The SRAMs have
typical views only, so every figure here is an estimate.

The flat check (``make flat-timing``) now also writes ``build/checks/flat_paths_<mode>.rpt``, one line for each
interface group with its worst setup and hold slack and the start and end points of both paths. We ran it at
a6dc874 on CPU 14 with one thread, with ``BUILD`` set to a scratch folder so that the build's own reports stayed
as they were. Both modes took 97 s and at most 4.0 GB, and the groups add about a second to each mode. The
whole-tile lines below and both worst-path reports came out the same as the build's own flat check:

.. code-block:: text

   flat_timing: func ss worst setup slack 16.9 ps, worst hold slack 25.2 ps
   flat_timing: func ff worst setup slack 138.4 ps, worst hold slack 7.0 ps
   flat_timing: shift ss worst setup slack 145.9 ps, worst hold slack 25.2 ps
   flat_timing: shift ff worst setup slack 395.6 ps, worst hold slack 7.0 ps
   PASS  flat_timing: no negative slack in func at ss and ff
   PASS  flat_timing: no negative slack in shift at ss and ff

Interface groups
----------------

The path groups are searched as ``report_checks`` searches them. The worst path of ``slice_sw_in`` at SS
matched ``report_checks -through`` on the same pins (+97.73 ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - ``slice_<corner>_in``
     - through ``feed_valid``, ``feed_data`` and ``partial_ready`` of ``u_slice_<corner>``
   * - ``slice_<corner>_out``
     - through ``feed_ready``, ``partial_valid`` and ``partial_data`` of ``u_slice_<corner>``
   * - ``ring_in``
     - from ``ring_in_valid`` and ``ring_in_data`` to ``u_ring_north``
   * - ``ring_north_south``
     - from ``u_ring_north`` to ``u_ring_south``
   * - ``ring_out``
     - from ``u_ring_south`` to ``ring_out_valid`` and ``ring_out_data``
   * - ``atom_in``
     - from ``atom_in_valid`` and ``atom_in_data`` to ``u_atom_fifo``
   * - ``atom_in_ready``
     - to ``atom_in_ready``
   * - ``force_out``
     - from ``u_force_fifo`` to ``force_out_valid`` and ``force_out_data``
   * - ``force_out_ready``
     - from ``force_out_ready``
   * - ``clock_slice_<corner>``
     - rising clock arrival at the loads of the slice's ``core_clk`` inside it
   * - ``clock_top_registers``
     - rising clock arrival at the top's register clock pins, the slices and the PLL left out

The core clock is ``core_clk`` from ``u_pll/clk_out`` in func, and ``ref_clk`` from ``pll_ref_clk``
through the bypass mux in shift. A clock line gives the latest arrival over both corners and the earliest.
``report_arrival`` for each corner put these at SS (late) and FF (early), on the southwest slice's clock pin in
func and on its clock load in shift. In the tables below, the clock rows give these latencies in place of slack.

A slice's clock is taken at its root buffer, because the timer gives the hierarchical pin
``u_slice_sw/core_clk`` the arrival at the top driver's output (264.8 ps at SS in func, against 282.4 ps at
``u_slice_sw/clkbuf_0_core_clk/A``). That clock net carries both levels' extraction across the boundary. Its
wire capacitance reads 19.508 fF, the tile's 18.787 fF plus the slice's 0.721 fF.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, ps
     - Hold at FF, ps
     - Worst setup path
     - Worst hold path
   * - ``slice_sw_in``
     - +97.7
     - +66.6
     - ``u_distributor.feed_data[74]$_DFF_P_/QN`` to ``u_slice_sw/in_record[74]$_DFF_P_/D``
     - ``u_distributor.feed_data[127]$_DFF_P_/QN`` to ``u_slice_sw/in_record[84]$_DFF_P_/D``
   * - ``slice_sw_out``
     - +273.4
     - +26.5
     - ``u_slice_sw/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[0]$_SDFF_PP0_/D``
     - ``u_slice_sw/u_force.partial_data[118]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[118]$_DFF_P_/D``
   * - ``slice_nw_in``
     - +54.9
     - +60.1
     - ``u_distributor.feed_data[165]$_DFF_P_/QN`` to ``u_slice_nw/in_record[37]$_DFF_P_/D``
     - ``u_distributor.feed_data[195]$_DFF_P_/QN`` to ``u_slice_nw/in_record[67]$_DFF_P_/D``
   * - ``slice_nw_out``
     - +220.5
     - +20.7
     - ``u_slice_nw/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[1]$_SDFF_PP0_/D``
     - ``u_slice_nw/u_force.partial_data[118]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[263]$_DFF_P_/D``
   * - ``slice_se_in``
     - +76.3
     - +70.8
     - ``u_distributor.feed_data[329]$_DFF_P_/QN`` to ``u_slice_se/in_record[73]$_DFF_P_/D``
     - ``u_distributor.feed_data[383]$_DFF_P_/QN`` to ``u_slice_se/in_record[84]$_DFF_P_/D``
   * - ``slice_se_out``
     - +236.6
     - +34.6
     - ``u_slice_se/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[2]$_SDFF_PP0_/D``
     - ``u_slice_se/u_force.partial_data[140]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[430]$_DFF_P_/D``
   * - ``slice_ne_in``
     - +73.8
     - +76.8
     - ``u_distributor.feed_data[386]$_DFF_P_/QN`` to ``u_slice_ne/in_record[2]$_DFF_P_/D``
     - ``u_distributor.feed_data[420]$_DFF_P_/QN`` to ``u_slice_ne/in_record[36]$_DFF_P_/D``
   * - ``slice_ne_out``
     - +190.1
     - +30.0
     - ``u_slice_ne/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[3]$_SDFF_PP0_/D``
     - ``u_slice_ne/u_force.partial_data[131]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[566]$_DFF_P_/D``
   * - ``ring_in``
     - +99.5
     - +36.8
     - ``ring_in_data[445]`` to ``u_ring_north.out_data[445]$_DFF_P_/D``
     - ``ring_in_data[505]`` to ``u_ring_north.out_data[505]$_DFF_P_/D``
   * - ``ring_north_south``
     - +65.7
     - +84.7
     - ``u_ring_north.out_data[131]$_DFF_P_/QN`` to ``u_ring_south.out_data[131]$_DFF_P_/D``
     - ``u_ring_north.out_data[379]$_DFF_P_/QN`` to ``u_ring_south.out_data[379]$_DFF_P_/D``
   * - ``ring_out``
     - +85.0
     - +37.1
     - ``u_ring_south.out_data[417]$_DFF_P_/QN`` to ``ring_out_data[417]``
     - ``u_ring_south.out_data[148]$_DFF_P_/QN`` to ``ring_out_data[148]``
   * - ``atom_in``
     - +60.4
     - +31.1
     - ``atom_in_valid`` to ``u_atom_fifo.storage[3][109]$_DFFE_PP_/D``
     - ``atom_in_data[113]`` to ``u_atom_fifo.storage[2][113]$_DFFE_PP_/D``
   * - ``atom_in_ready``
     - +131.6
     - +123.4
     - ``u_atom_fifo.wr_ready$_SDFF_PP0_/QN`` to ``atom_in_ready``
     - ``u_atom_fifo.wr_ready$_SDFF_PP0_/QN`` to ``atom_in_ready``
   * - ``force_out``
     - +69.4
     - +47.9
     - ``u_force_fifo.rd_valid$_SDFFE_PP0P_/QN`` to ``force_out_valid``
     - ``u_force_fifo.rd_data[34]$_DFFE_PP_/QN`` to ``force_out_data[34]``
   * - ``force_out_ready``
     - +71.4
     - +44.5
     - ``force_out_ready`` to ``u_force_fifo.rd_data[146]$_DFFE_PP_/D``
     - ``force_out_ready`` to ``u_force_fifo.rd_valid$_SDFFE_PP0P_/D``
   * - ``clock_slice_sw``
     - latency 282.4
     - latency 177.7
     - ``u_pll/clk_out`` to ``u_slice_sw/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_nw``
     - latency 283.2
     - latency 178.4
     - ``u_pll/clk_out`` to ``u_slice_nw/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_se``
     - latency 283.8
     - latency 178.8
     - ``u_pll/clk_out`` to ``u_slice_se/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_ne``
     - latency 281.0
     - latency 176.3
     - ``u_pll/clk_out`` to ``u_slice_ne/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_top_registers``
     - latency 568.0
     - latency 307.0
     - ``u_pll/clk_out`` to ``u_apb_registers.answer_data[7]$_SDFFE_PP0P_/CLK``
     - ``u_pll/clk_out`` to ``u_reduction.out_beat[103]$_DFFE_PP_/CLK``

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, ps
     - Hold at FF, ps
     - Worst setup path
     - Worst hold path
   * - ``slice_sw_in``
     - +9105.2
     - +66.6
     - ``u_distributor.feed_data[74]$_DFF_P_/QN`` to ``u_slice_sw/in_record[74]$_DFF_P_/D``
     - ``u_distributor.feed_data[127]$_DFF_P_/QN`` to ``u_slice_sw/in_record[84]$_DFF_P_/D``
   * - ``slice_sw_out``
     - +9280.9
     - +26.5
     - ``u_slice_sw/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[0]$_SDFF_PP0_/D``
     - ``u_slice_sw/u_force.partial_data[118]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[118]$_DFF_P_/D``
   * - ``slice_nw_in``
     - +9062.4
     - +60.1
     - ``u_distributor.feed_data[165]$_DFF_P_/QN`` to ``u_slice_nw/in_record[37]$_DFF_P_/D``
     - ``u_distributor.feed_data[195]$_DFF_P_/QN`` to ``u_slice_nw/in_record[67]$_DFF_P_/D``
   * - ``slice_nw_out``
     - +9228.0
     - +20.7
     - ``u_slice_nw/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[1]$_SDFF_PP0_/D``
     - ``u_slice_nw/u_force.partial_data[118]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[263]$_DFF_P_/D``
   * - ``slice_se_in``
     - +9083.8
     - +70.8
     - ``u_distributor.feed_data[329]$_DFF_P_/QN`` to ``u_slice_se/in_record[73]$_DFF_P_/D``
     - ``u_distributor.feed_data[383]$_DFF_P_/QN`` to ``u_slice_se/in_record[84]$_DFF_P_/D``
   * - ``slice_se_out``
     - +9244.1
     - +34.6
     - ``u_slice_se/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[2]$_SDFF_PP0_/D``
     - ``u_slice_se/u_force.partial_data[140]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[430]$_DFF_P_/D``
   * - ``slice_ne_in``
     - +9081.3
     - +76.8
     - ``u_distributor.feed_data[386]$_DFF_P_/QN`` to ``u_slice_ne/in_record[2]$_DFF_P_/D``
     - ``u_distributor.feed_data[420]$_DFF_P_/QN`` to ``u_slice_ne/in_record[36]$_DFF_P_/D``
   * - ``slice_ne_out``
     - +9197.6
     - +30.0
     - ``u_slice_ne/feed_ready$_DFF_P_/QN`` to ``u_distributor.ready_seen[3]$_SDFF_PP0_/D``
     - ``u_slice_ne/u_force.partial_data[131]$_DFFE_PP_/QN`` to ``u_reduction.input_entry[566]$_DFF_P_/D``
   * - ``ring_in``
     - +5423.5
     - +36.8
     - ``ring_in_data[445]`` to ``u_ring_north.out_data[445]$_DFF_P_/D``
     - ``ring_in_data[505]`` to ``u_ring_north.out_data[505]$_DFF_P_/D``
   * - ``ring_north_south``
     - +8989.7
     - +84.7
     - ``u_ring_north.out_data[131]$_DFF_P_/QN`` to ``u_ring_south.out_data[131]$_DFF_P_/D``
     - ``u_ring_north.out_data[379]$_DFF_P_/QN`` to ``u_ring_south.out_data[379]$_DFF_P_/D``
   * - ``ring_out``
     - +5409.0
     - +37.1
     - ``u_ring_south.out_data[417]$_DFF_P_/QN`` to ``ring_out_data[417]``
     - ``u_ring_south.out_data[148]$_DFF_P_/QN`` to ``ring_out_data[148]``
   * - ``atom_in``
     - +5344.4
     - +31.1
     - ``atom_in_valid`` to ``u_atom_fifo.storage[3][109]$_DFFE_PP_/D``
     - ``atom_in_data[113]`` to ``u_atom_fifo.storage[2][113]$_DFFE_PP_/D``
   * - ``atom_in_ready``
     - +5375.6
     - +123.4
     - ``u_atom_fifo.wr_ready$_SDFF_PP0_/QN`` to ``atom_in_ready``
     - ``u_atom_fifo.wr_ready$_SDFF_PP0_/QN`` to ``atom_in_ready``
   * - ``force_out``
     - +5313.4
     - +47.9
     - ``u_force_fifo.rd_valid$_SDFFE_PP0P_/QN`` to ``force_out_valid``
     - ``u_force_fifo.rd_data[34]$_DFFE_PP_/QN`` to ``force_out_data[34]``
   * - ``force_out_ready``
     - +5355.4
     - +44.5
     - ``force_out_ready`` to ``u_force_fifo.rd_data[146]$_DFFE_PP_/D``
     - ``force_out_ready`` to ``u_force_fifo.rd_valid$_SDFFE_PP0P_/D``
   * - ``clock_slice_sw``
     - latency 320.7
     - latency 199.7
     - ``pll_ref_clk`` to ``u_slice_sw/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_nw``
     - latency 321.5
     - latency 200.3
     - ``pll_ref_clk`` to ``u_slice_nw/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_se``
     - latency 322.1
     - latency 200.7
     - ``pll_ref_clk`` to ``u_slice_se/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_slice_ne``
     - latency 319.3
     - latency 198.3
     - ``pll_ref_clk`` to ``u_slice_ne/clkbuf_0_core_clk/A``
     - same pin
   * - ``clock_top_registers``
     - latency 606.3
     - latency 329.0
     - ``pll_ref_clk`` to ``u_apb_registers.answer_data[7]$_SDFFE_PP0P_/CLK``
     - ``pll_ref_clk`` to ``u_reduction.out_beat[103]$_DFFE_PP_/CLK``

Notes on the figures
--------------------

- In func, the thinnest interface setup is ``slice_nw_in`` at +54.9 ps, feed data into the northwest slice,
  then ``atom_in`` at +60.4 ps, from ``atom_in_valid`` into the FIFO storage. The thinnest interface hold is
  ``slice_nw_out`` at +20.7 ps, partial data into the reduction. The tile's worst paths (+16.9 ps setup,
  +7.0 ps hold) lie outside these groups.
- Every group's hold slack is the same in both modes. Setup in shift has at least 5.3 ns in hand on the
  10 ns clocks.
- The slices' clock loads sit at 281.0 to 283.8 ps at SS in func, and the latest top register at 568.0 ps. The
  integration notes (Clocks) give 281.4 to 284.2 ps at the slice pins, measured through the slice's abstract,
  and 568.3 ps of core insertion.

Failing inputs
--------------

``make flat-timing-bad`` fails on both of its inputs. The two-flop slice with its slow net still fails on
negative slack. The summary now also fails every group there, since that tile has none of the interface pins
(``FAIL  flat_paths: slice_sw_in finds no pins named u_slice_sw/feed_valid``). The second input is a small tile
in ``tests/cases/checks_bad/flat_paths`` that meets timing but has its ``ring_out`` pins tied low, away from
the south station:

.. code-block:: text

   FAIL  flat_paths: ring_out matches no setup path
   FAIL  flat_paths: ring_out matches no hold path
   FAIL  flat_timing: no path in func for ring_out

The same tile with buffers from the south station in place of the ties passed, with all 20 groups.

Not checked
-----------

- We did not rebuild the databases. We took the routed build of 8ec5bbe as it stands, and its whole-tile figures
  match those of the one-lane build of both levels.
- Each group gives its worst path alone, so the spread across a bus is not shown. Clock lines follow the rising
  edge only.
- ``report_parasitic_annotation`` finds 1,466 drivers without parasitics. All are SRAM read outputs and cell
  outputs that drive no load, none on a slice boundary.
- The sign-off's own flat timing was not compared with these figures.
