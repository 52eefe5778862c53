Hand-off of both levels
=======================

``make handoff`` packs the routed slice (the flow of e46f7b4) and the routed tile (1ef483d) into
``build/handoff``, and ``make handoff-check`` reads the tile's abstract, timing models and port budgets back
over a wrapper that instantiates the tile. Both ran on the tree of 7809b23 on two cores (CPUs 13-14). From an empty folder
the hand-off took 45 s and 1.1 GB at most, and a second call does nothing. Two runs gave the same files, but for
the commit named in the README. All timing figures rest on the SRAMs' typical-only views and are estimates.

Port budgets at the pins
------------------------

The first read-back disagreed with the tile's own timing, which we took in a session of the router with the
signed-off SDC, driving cells included, over the same extraction. Inputs read about 10 ps looser at SS, because
the budgets counted from reference-register arrivals taken without the clock pin's driver (fabric_clk late
arrival 296.1 ps, against 306.3 ps with the BUFx4). Outputs read looser too, because the model's arcs carry
the delays without the SDC's derates. With the driver, ``force_out_data[150]`` arrives at 671.5 ps on the flat
path with the derates and at 639.6 ps without them, and at 639.5 ps through the model. At 7563997 the timing sessions read the
driving cells back before they take the arrivals, and the budget constraints put the 5% derates on the
model's cell.

==================  ==================  ======  ======  ======
SS slack, ps        tile's own timing   before  after   limit
==================  ==================  ======  ======  ======
atom_in_valid       65.7                76.3    66.1    0
force_out_data      72.0                74.0    50.0    0
==================  ==================  ======  ======  ======

Group by group at SS, TT and FF, input setup now reads at most 0.8 ps looser than the tile's own timing and up
to 19.2 ps tighter (``apb_penable`` at SS), input hold 0.1 to 3.8 ps looser (``ring_in_valid`` at SS), and
outputs 12 to 33 ps tighter. The outputs lose the credit of the clock tree that a path shares with its
reference register, which the model can't carry (22.4 ps on ``force_out_data[150]`` at SS).

Read-back
---------

Every check passes at all three corners, with 1,523 ports timed against their budgets::

    PASS  lef: macro tersoff_tile, CLASS BLOCK, 541.296 x 542.160 um, 1704 signal and 4 supply pins, ...
    PASS  supply_VDD: power pin of 229 shapes on M9, 1484 feed points, 0 off its shapes
    not_timed: budgeted, no arc in the model: 100 (force_out_data (100))
    not_timed: arcs in the model, no budget: 9 (apb_pclk, apb_presetn, core_rst_n, fabric_clk, ...)
    PASS  slack: worst port paths at SS: setup 50.0 ps, hold 55.5 ps

====== ================== =================
Corner Worst setup, ps    Worst hold, ps
====== ================== =================
SS     50.0               55.5
TT     154.3              32.5
FF     187.1              17.3
====== ================== =================

``make handoff-check-bad`` fails the check on the tile's abstract cut off halfway (the LEF reader discards it)
and on ``atom_in_data``'s latest input moved to 900 ps (setup -163.9 ps at SS).

With the ``[[rebuilt]]`` entries of 9a69dff, ``signoff run signoff/tile.toml --only rebuilt`` passes 5 of 5
items. With a pin of the committed PLL LEF moved by 48 nm and the SS ``clk_out`` delays raised by 5%, it failed
on both files.

Not checked
-----------

- The GDS files are the flow's, copied. The SRAMs and the PLL stay empty cells in them, and no DRC or LVS was
  run on the copies.
- The tile's abstract was read only by OpenROAD, with no placement or routing over it at a top.
- The shift mode has no model. The reset pins, the clocks and two scan outputs have arcs but no budget.
- The tile's SPEF is extracted afresh from the routed database, with the same result on 2 and 7 threads. It
  differs from the routing stage's own extraction on 176 of 59,593 nets, by up to 3.6% of a net's capacitance
  (8 aF at most), and sign-off's own extraction was not compared.
