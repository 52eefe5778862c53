Own checks on the routed levels
===============================

We ran the project's clock and flat-timing checks on the routed slice (``build/slice/final.*``, flow d233b51)
and the routed tile (``build/tile/final.*``, RTL 1904483, flow 4f80d43), with the RTL at 87d0282:
``make check-insertion check-skew flat-timing``. All figures are at the slow corner with 5% derates, from the
extracted wires, and rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - core insertion from ``u_pll/clk_out``, latest register
     - 579.0 ps (top registers 555.0 ps mean)
     - 650 ps
     - pass
   * - slice clock pins (sw, nw, se, ne)
     - 277.8, 280.7, 279.2, 282.8 ps
     -
     -
   * - slice share, latest register
     - 284.2 ps (mean 265.7)
     - 280 ps
     - fail
   * - skew across slices
     - 5.1 ps
     - 120 ps
     - pass
   * - flat timing, func, SS
     - setup -194.4 ps (TNS -45,108), hold -191.1 ps
     - no negative slack
     - fail
   * - flat timing, func, FF
     - setup met, hold -152.6 ps
     - no negative slack
     - fail
   * - flat timing, shift, SS and FF
     - setup met, hold -526.4 and -359.5 ps
     - no negative slack
     - fail

Every path in the flat run's reports of worst paths started or ended at a tile port::

    Startpoint: u_force_fifo.rd_data[51]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by fabric_clk)
    Endpoint: force_out_data[51] (output port clocked by fabric_clk)
       0.0  800.0   clock network delay (propagated)
          650.4   data arrival time
       -194.4   slack (VIOLATED)

The capture side of the output port had no clock latency, while its launching register is clocked about 330 ps
after the source: the script read the constraints before setting the flag that the trees are built, so
``at_mean_arrival`` gave no reference pins and the port budgets counted from the ideal clock. With the flag set
(commit 4991b40) the same layouts give:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +23.7 ps
     - +20.7 ps
   * - func, FF
     - +148.3 ps
     - +7.3 ps
   * - shift, SS
     - +179.4 ps
     - -28.0 ps (TNS -41.4)
   * - shift, FF
     - +430.3 ps
     - -26.4 ps (TNS -32.9)

The shift misses run from ``scan_in[32]`` and ``scan_in[35]`` into top registers. The flow repairs hold with
``scan_en`` held at 0, so shift paths get no repair; a hold repair in shift mode is the fix. The bad input (a
slice with one slow extracted net) still fails the check.

Not run: the PLL rail check, which needs a whole sign-off run of the tile.
