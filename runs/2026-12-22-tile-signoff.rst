First whole sign-off of the tile
================================

We ran ``make signoff`` at be73012 (RTL as at 87d0282). After the slice's run it ran ``signoff run
signoff/tile.toml`` (signoff 1.6d) in full on the routed tile, in both modes (``func``, ``shift``) at SS, TT and
FF, with the slice's timing views and GDS. The run took 118 minutes on eight cores. Timing, power and IR figures
rest on the SRAMs' typical-only views, so they are estimates.

Verdict: **SIGNOFF FAIL**, 22 checks passed, 8 failed (gatesim, structure, crossings, ir, slack, electrical,
levels, record), 4 not applicable (frozen, antenna, rebuilt, faults). Coverage (3 of 3), mutants (2 of 2),
bench (12 of 12), equivalence, LVS, DRC, grid (11 of 11, VDDPLL and VSSPLL included), routing and goals passed.

Report lines::

    FAIL  structure    5 of 6 items passed, 73 s
            fail constant_output: 100 constant outputs not listed under [[allow]] what = "constant_output": force_out_data[156], ...
    FAIL  electrical   12 of 13 items passed, 472 s
            fail port_buffers: 18 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
    FAIL  slack        45 of 48 items passed, 476 s
            fail hold/shift/SS: -0.026214 ns (at least 0), scan_in[35] to u_apb_registers.request_addr[9]$_DFFE_PP_/SI; 2 of 27998 endpoints miss
            fail hold/shift/TT: -0.022839 ns (at least 0), scan_in[35] to u_apb_registers.request_addr[9]$_DFFE_PP_/SI
            fail hold/shift/FF: -0.025304 ns (at least 0), scan_in[35] to u_apb_registers.request_addr[9]$_DFFE_PP_/SI
    FAIL  crossings    9 of 12 items passed, 1135 s
            fail unlisted/func: 39 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice_sw.scan_in[7] (core_clk),
                 u_pll.lock (ref_clk) to u_clock_reset.u_core_sync.u_stage2 (core_clk), ...
    FAIL  gatesim      0 of 14 items passed, 2082 s
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: force_accumulator.sv:357: Assertion failed in
                 tersoff_tile_tb.dut.u_u_slice_nw.u_force: force drain buffer still busy at a move
    FAIL  ir           2 of 4 items passed, 3286 s
            fail drop/VDD: 5.7519 % (at most 2.5), 40.3 mV at u_slice_nw (116.37, 426.219)
            fail drop/VSS: 6.1097 % (at most 2.5), 42.8 mV at u_slice_nw (116.37, 423.903)
    FAIL  levels       0 of 1 items passed, 0 s
            fail force_slice: build/signoff/slice/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s

The PLL rail check of the project (``make check-pll-rail``) read this run's figures: VDDPLL 0.245% and VSSPLL
0.105% against 2%, so it passes.

Diagnosis and fixes
-------------------

- Gatesim: every gate-level run from a random start failed at 508 ns, in the RTL model of a slice inside the
  tile's netlist. The reset synchronizers start random, so the slice's rst_n can stay high for the first cycles
  while the move line and the buffer flag are random, and the drain assertion judged that state. The assertion
  now waits for a first reset (5c0924a, simulation only; the synthesized slice is unchanged byte for byte).
- Structure: a force beat holds zero in bits [255:156] ("Wetherby-FPT tile interface", section Force stream).
  The bits are listed under ``[[allow]]`` (63441f8).
- Crossings: the routed netlist names the PLL's lock by its pin ``u_pll.lock``, not by the RTL's net
  ``pll_lock``, so the synchronizer and reset entries matched nothing. The scan inputs into the slices were
  unlisted. Both are now listed (63441f8).
- Electrical: the tile's ports had no buffers of their own. A placement stage that buffers every port as the
  slice's does (d1c883c) routed with func setup +45.6 ps (SS), hold +7.3 ps (FF) and 0 router violations, but
  its checks were worse: the scan_en port's buffer drove the first level of the scan-enable tree, 246 pins
  passed the 320 ps slew limit (554.5 ps at ``u_ring_north.out_data[3]/SE``), and ``pll_ref_clk`` was left
  unbuffered. The change was taken out again. The next attempt buffers the ports before the scan-enable tree
  is built and gives the reference clock a clock buffer.
- Slack: shift-mode hold from ``scan_in[35]``, the same miss as the flat run's. The flow repairs hold in the
  functional mode only. A repair with the shift mode loaded beside the functional one is the next attempt.
- IR drop: the worst drop lies at the north-west slice's pins. The slices take their supply on M6 pins from
  the top grid, and the straps that reach them are too few. A denser strap pattern over the slices is the next
  attempt.
- Levels fails while the slice's own sign-off fails. Record waits for the figures to settle.

Checks after the fixes
----------------------

``signoff run signoff/tile.toml --only gatesim,structure,crossings,electrical,slack`` on the tile routed at
d1c883c, with the port buffers that were taken out again afterwards:

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run (be73012)
     - After the fixes (d1c883c)
   * - structure
     - 5 of 6
     - 7 of 7
   * - crossings
     - 9 of 12
     - 13 of 13
   * - electrical
     - 12 of 13
     - 6 of 13 (slew on the scan-enable pins, ``pll_ref_clk``)
   * - slack
     - 45 of 48 (shift hold -26.2 ps)
     - hold/shift -8.6 ps (SS), -15.2 ps (TT), -18.4 ps (FF), one endpoint
   * - gatesim
     - 0 of 14
     - 16 of 16, the saturation runs included

Not run: a second whole run of either level after these fixes.
