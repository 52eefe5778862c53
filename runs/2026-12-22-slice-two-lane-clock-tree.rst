Clock tree of the two-lane slice
================================

We built the slice's clock tree at two lanes (``make slice-views``, RTL 0f9dbfa, flow d233b51) and measured
its share of the core clock insertion, from the slice's clock pin to every register and SRAM clock pin, at the
slow corner with the constraints' derates. The specification gives the slice 280 ps of the 650 ps from the PLL.

The first tree, built as for the one-lane record (LVT buffers, SRAM clocks on the nearest leaf), reached 221 to
461 ps on run F's placement. Its latest pins were the SRAMs, and the registers behind the big clock gates
came last among the flops, because a gate that clocks up to 1,655 registers has a tree of its own below it::

    CTS-0901  Latency 399.5 - 418.8 ps, skew 19.3 ps
    CTS-0927  core_clk reaches a clock gate or divider 229.6 ps before its last register

What changed, each step measured on the same placement with the tree alone:

- SLVT buffers (BUFx24 at the root, BUFx16f and BUFx12f below) and a slew aim of 70 ps took two to five levels
  out of the tree.
- Every clock gate is strengthened from ICGx1 to ICGx4 (SLVT) and copied, one copy for each group of at most
  30 registers within 30 um, with the same enable and test enable. The 100 gates of the RTL became 939 and
  none has a subtree below it.
- Leaf groups of 30 registers. The SRAM clock pins are taken off before the build and each gets a buffer of
  its own at leaf level, fed from the net that feeds the nearest leaf buffer, so that no SRAM lands behind a
  gate or on a long leaf wire.
- The clock pin moved to the inner end of the port band (still in the third of the east edge nearest the
  tile centre), 37 um nearer the far corner of the slice, whose branch is the longest of a balanced tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Insertion max
     - Mean
     - Min
     - Measured by
   * - first tree (LVT)
     - run F
     - 461.3
     - 431.1
     - 419.6
     - flow report
   * - SLVT, gates copied by 30
     - run F
     - 321.1
     - 290.6
     - 274.1
     - flow report
   * - all changes
     - 0f9dbfa, clock pin moved
     - 295.4
     - 278.1
     - 261.0
     - flow report
   * - all changes, routed and extracted
     - 0f9dbfa
     - 284.2
     - 265.7
     - 249.7
     - ``make check-insertion``

The insertion check on the placed tree (placement wires, all clock nets priced as M5) read 315.7 ps where the
flow's own report read 298.4 on the same layout, since the router prices the tree's upper nets by the layers
they will take. On the routed slice it reads 284.2 ps, so the share is still 4 ps over its 280 ps. The
longest branch runs from the clock pin to the far corner, about 380 um, and at the slow corner a stage of
the tree takes 35 to 50 ps for 60 to 90 um of M5.

After the tree, the constraints are read again with the tree built and setup and hold repaired at the slow and
fast corners: setup +0.4 ps, hold +9.7 ps (10 ps margin) and no negative TNS, with 3,434 hold buffers. The
slice's mean register latency behind its pin, from which its port budgets count, is 247.1 ps at the slow
corner; the tile clocks its own registers at that latency.

Not checked: the equivalence of the netlist with copied gates (the equivalence targets were not run on it),
the shift mode's hold, which the flow does not repair because its constraints hold scan_en at 0, and a
sign-off run.
