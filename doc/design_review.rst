==========================
Wetherby-FPT design review
==========================

The plan was reviewed twice by readers who had only the requirements and the
plan and who worked concrete cases through it. Every finding below held for
the plan as it then stood. The specification carries each fix, and each row
names what covers it: a bench run by its plusargs as the design lists them, a
unit test by its script, a check by its script and make target, and a flow
stage or a run record by its path. Where the covering check has not passed yet,
the row gives the miss, its figure and the record that holds it. Every timing
figure of a layout rests on the SRAMs' abstract views and is an estimate.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The drain is not overlapped with compute. 512 atoms compute in 1,536
       cycles, up to 1,024 force beats then drain at the fabric rate (about
       1,147 core cycles), and the banks are not double-buffered, so the whole
       frame comes to about 5.2 cycles per atom, and a slope over frame sizes
       would not cancel the drain.
     - high
     - The throughput figure is the compute-phase rate, from the first feed
       record to the last bank write, as a slope over two frame sizes. The
       whole-frame rate is reported beside it, and the specification derives
       load and drain times.
     - ``+test=workload`` (FIGURE lines ``cycles_per_atom`` and
       ``frame_cycles_per_atom``)
   * - 2
     - The pair-vector SRAMs run out of ports. The force pass reads two pair
       vectors per triplet, 24 reads and 4 writes per atom against 24 slots of
       two single-port SRAMs, which gives 3.5 cycles per atom.
     - medium
     - Each pass copies the atom's pair vectors into a double-buffered
       register set that the lanes read. The SRAMs then see 4 writes and 12
       reads per atom (two copies and the accumulator's index reads) against
       24 slots.
     - ``+test=workload`` (``cycles_per_atom`` at two lanes)
   * - 3
     - The feed side is too slow. One feed at a time with 5 records per atom
       gives 5 cycles per atom, bank reads return out of list order, and
       owned atoms placed in one SRAM put all five reads of an atom on it.
     - medium
     - All four feeds run at once, each with an assembly buffer, and atom
       index bit 1 selects the position SRAM.
     - ``+test=workload``, ``+test=clustered``, ``tests/unit/top/run.sh``
       (``tile_tb``, distribution order and rates)
   * - 4
     - A core register access waits for an acknowledge that needs the PLL
       clock, so PREADY never rises while the core is stopped and the tile
       can't boot. An APB reset in the middle of a request leaves a stale
       acknowledge.
     - high
     - PLL control and status live on the APB clock. Core accesses during a
       core reset end at once with PSLVERR, and a reset of either domain resets
       both halves of the handshake.
     - ``+test=apb`` (core held in reset, PLL relock),
       ``+test=core_reset +seed=3`` (core reset during a read, APB reset
       during a read), ``tests/unit/top/run.sh`` (``apb_registers_tb``)
   * - 5
     - One side of a FIFO resets alone. With 3 words held and the sink
       stalled, a core reset moves the write pointer and the fabric side sends
       6 stale entries. On loss of lock no core flop resets and
       ``atom_in_ready`` stays high.
     - high
     - Every reset that concerns a FIFO reaches the synchronizers of both
       sides, both pointers reset together, the port flops are cleared, and
       the PLL holds its output low until lock.
     - ``+test=core_reset +seed=3`` (core reset with beats held and the
       sink stalled), ``+test=fabric_reset +seed=2``, ``+test=apb`` (PLL
       disabled), ``tests/unit/top/run.sh`` (``async_fifo_tb``),
       ``scripts/fourstate.py`` (``make check-fourstate``)
   * - 6
     - The ring stations take the tile's fabric reset. The ring has no
       back-pressure, so a 20-cycle fabric reset drops 22 beats of the
       neighbors' positions.
     - high
     - The stations take the ring's own reset ``ring_rst_n``.
     - ``+test=fabric_reset +seed=2`` (ring checker, fabric resets with ring
       traffic and a ring reset alone)
   * - 7
     - PLL inputs move while it is enabled. In shift the PLL control flops on
       the APB chain toggle every 10 ns, and an APB reset alone returns the
       dividers to defaults while enabled or drops enable and stops the core.
     - high
     - PLL control is reset by ``core_rst_n`` only, is disabled during reset
       and enables itself afterwards, accepts divider writes only while
       disabled, and in ``test_mode`` the enable is forced off and lock leaves
       the core reset.
     - ``+test=apb`` (refused divider writes, APB reset keeps the core
       running, test mode), the PLL model's check in every run
       (``models/tile_pll_model.sv``), ``scripts/scan_shift.py``
       (``make check-scan-shift``) on the placed netlists of both levels
   * - 8
     - The slice's SRAMs leave no room to route. Eight 16.72 x 84 um SRAMs in
       two rows of four leave 17 um pin channels, and only M6 runs across a
       macro, so a row carries 1,068 nets on 1,312 tracks (81%).
     - high
     - The SRAMs stand in columns across the slice, every pin edge facing
       logic, with M6 use over a macro kept under about half.
     - ``flow/slice/floorplan.tcl`` (``make slice-floorplan``), the global
       route of ``flow/slice/global_route.tcl`` (``make slice-global-route``),
       which stops on overflow. The routed slice has an overflow of 1 gcell
       edge and no router violations
       (``runs/2026-12-22-slice-first-route.rst``).
   * - 9
     - The slice outline is too small. 63% of 184 x 196 um leaves 0.123 um2
       a cell at 70,000 cells, against 0.135 to 0.15 um2 with scan and timing
       repair.
     - medium
     - The outline is set from the synthesized area with scan so that
       utilization is 63%, with the tile derived from it.
     - ``flow/slice/floorplan.tcl`` (``make slice-floorplan``),
       ``scripts/check_floorplan.tcl`` (``make check-floorplan``). The placed
       two-lane slice is at 62.84%
       (``runs/2026-12-22-slice-rtl-timing.rst``).
   * - 10
     - The tile's IR share is too small. About 0.5 W on bumps at a 40 um
       pitch gives 7.4 mW a VDD bump and 2.4 to 5% drop, against a 2% tile
       share.
     - medium
     - The split is 0.5% in the slice and 2.5% in the tile, each feed point is
       as wide as its pad, and the PLL rail is held to 2% by its own script.
     - sign-off ir of ``signoff/slice.toml`` and ``signoff/tile.toml``,
       ``scripts/pll_rail.py`` (``make check-pll-rail``). The PLL rail passes
       (VDDPLL 0.227%, VSSPLL 0.076%). The slice's drop passes at 0.314%
       (``runs/2026-12-23-slice-signoff-4.rst``). Listed miss: the tile's VDD
       drop is 2.574% against 2.5% after five grids, VSS 2.385%
       (``runs/2026-12-23-tile-grid-4.rst``).
   * - 11
     - The clock insertion has no margin. PLL corner to slice pin is 470 to
       530 um (280 to 340 ps at SS), and a slice tree of 260 to 300 ps makes
       560 to 640 ps against 650.
     - medium
     - 320 ps to the slice pin, 280 ps inside the slice and 50 ps margin.
       The slice tree has SLVT buffers and a clock gate copy for every 30
       registers, and the tile trunk has a BUFx24 by the bypass mux and one
       every 130 um.
     - ``scripts/clock_insertion.tcl`` (``make check-insertion`` and
       ``make check-skew``), with the reports of ``flow/slice/cts.tcl``
       (``make slice-cts``) and ``flow/tile/cts.tcl`` (``make tile-cts``).
       Listed miss: the slice share is 284.2 ps against 280 on the routed
       slice (``runs/2026-12-22-slice-two-lane-clock-tree.rst``). On the
       routed tile the core insertion is 579.0 ps against 650 and the skew
       across slices 5.1 ps against 120 (``runs/2026-12-22-own-checks.rst``).
   * - 12
     - The clock steps at the slice boundary. Top registers clocked at the
       spine center about 250 ps ahead of the slice's registers fail hold on
       the feeds by about 100 ps and leave 60 ps of setup on the partials.
     - medium
     - The top's core tree hangs behind a line of small buffers at the clock
       tap, so that its registers are clocked at the slices' register latency,
       and the boundary budgets count from the mean register arrival on both
       sides.
     - ``scripts/flat_timing.tcl`` (``make flat-timing``) on the routed
       levels with each level's extracted parasitics: func passes at SS
       (setup +23.7 ps, hold +20.7 ps) and FF (hold +7.3 ps). Shift hold
       misses by 28.0 ps on two scan inputs, a listed miss
       (``runs/2026-12-22-own-checks.rst``).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - No unit computes the two-body force. Two atoms within cutoff and no
       others form no triplet, so both get zero force, while the Tersoff
       energy has a radial derivative there. Four-neighbor atoms lose the same
       radial terms, and a model written from the same plan agrees with the
       RTL.
     - high
     - The bond-order unit computes rho for every kept pair (step B7) with
       kappa, and a flagged force item adds the radial vector (step B8) to
       its neighbor's sum. An atom with one or two kept neighbors gets one
       extra item for it. The model is checked against a numerical gradient
       of the tabulated energy.
     - ``+test=cases`` (the pair_only frame), ``tests/unit/slice/run.sh``
       (the pair_only case on every feed at one and two lanes),
       ``model/check_gradient.py`` against a numerical gradient of the
       energy, which fails with ``--drop-radial``
   * - 14
     - A fabric reset alone leaves the core in mid-frame. After 100 beats of a
       frame, a fabric reset and a restart store the new header as atoms 200
       and 201, the frame computes with misplaced atoms, and every later frame
       is shifted. During drain the receiver gets a short frame.
     - high
     - A fabric reset aborts the frame: load, distributor, slices and
       reduction are reset, the banks are cleared before the next frame, and
       the source restarts with a header. PLL and tables are kept.
     - ``+test=fabric_reset +seed=2`` (resets during load, compute and
       drain, each frame then exact), ``tests/unit/top/run.sh``
       (``tile_tb``, aborts during load and drain)
   * - 15
     - A foreign reset reaches live ports and pointers asynchronously. A core
       reset just before a fabric edge gates ``atom_in_ready`` and
       ``force_out_valid`` inside the setup window of the logic outside, and a
       fabric reset reaches the core's read pointer as a data input, so the
       running core can take a false beat.
     - high
     - A reset from another domain is caught by a reset synchronizer of the
       receiving domain and brought in by a two-flop synchronizer, so it
       asserts on the receiving clock. Only a domain's own reset asserts at
       once. A FIFO half shuts its port on the first edge of a reset and
       clears its pointers on the next, and the halves reopen through a
       four-phase handshake, so a cleared pointer reaches only a shut half and
       neither half opens while the other is in reset. The ports are low from
       the third fabric edge after a core reset or loss of lock. The APB
       handshake, STATUS and the PLL control take the core reset the same way,
       and the core reset is held until the PLL control has disabled the PLL.
     - ``tests/unit/top/run.sh`` (``async_fifo_tb``: port shut before every
       pointer clear and on the first edge that uses a cleared pointer, over
       400 random resets at clock ratios up to 8:1; ``reset_tree_tb``: each
       synchronized reset changes only on its clock's edge, two edges after
       its pin; ``apb_registers_tb``: no core release before the relock after
       a 0.4 ns pulse), ``+test=core_reset`` and ``+test=fabric_reset`` (port
       outputs change only on a fabric edge and are low from the third and
       the first edge), ``scripts/fourstate.py`` (``make check-fourstate``),
       the crossing check of ``signoff/tile.toml``
   * - 16
     - A core reset changes the PLL dividers while it is enabled. With
       dividers other than x14, a core reset near an APB edge clears some
       divider bits one edge before enable, or races enable to the macro.
     - high
     - On core reset only enable is cleared. The dividers take their defaults
       two APB cycles after the reset ends, with enable low, and enable rises
       four cycles later. The sequence runs to its end after any pulse.
     - ``+test=apb`` (core resets from fbdiv 13 and 12, one just ahead of an
       APB edge, and short pulses, with the PLL model flagging any divider
       change while enabled), ``tests/unit/top/run.sh``
       (``apb_registers_tb``, the reset sequence and a watch on the dividers
       while enabled)
   * - 17
     - An overlap of one atom can't hide the bond-order latency. At two lanes
       the order zeta(n), force(n-1), zeta(n+1), force(n) leaves 12 cycles
       between the end of zeta(n) and force(n), against about 21 cycles of
       latency, so a slice needs 16.5 cycles per atom and the tile 4.1.
     - high
     - The zeta and force streams run side by side in the lanes, the zeta
       stream LEAD atoms ahead. LEAD is derived from the latency from a zeta
       block to its atom's last kappa (63 cycles at two lanes, so LEAD = 6),
       and the 16 slots cover it.
     - ``+test=workload`` (``cycles_per_atom``, which sign-off holds to at
       most 3.0), ``tests/unit/slice/run.sh`` (the workload_256 feed at one
       and two lanes)
