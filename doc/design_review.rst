==========================
Wetherby-FPT design review
==========================

Each finding below is a concrete case worked through the specification as it
then stood, from the requirements and the specification alone, and each held.
The specification carries each fix in the section named. Each row names what
covers it: a bench run by its plusargs, a unit test by its script, a check by
its script and make target, and a flow stage or run by its record. Where the
covering run has not been made, or has not passed, the row says so with its
figure and record. Layout, timing, power, IR and clock figures rest on the
SRAMs' typical-only views and are estimates. They are of the one-lane build
unless the row says two lanes.

Throughput, resets and physical design
======================================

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
       whole-frame rate is reported beside it, and section Frame times
       derives load and drain.
     - ``+test=workload`` (FIGURE lines ``cycles_per_atom`` and
       ``frame_cycles_per_atom``)
   * - 2
     - The pair-vector SRAMs run out of ports. The force pass reads two pair
       vectors per triplet, 24 reads and 4 writes per atom against 24 slots of
       two single-port SRAMs, which gives 3.5 cycles per atom.
     - medium
     - Each pass copies the atom's pair vectors into a double-buffered
       register set that the lanes read. The SRAMs then see 4 writes and 12
       reads per atom against 24 slots (section Throughput).
     - ``+test=workload`` (``cycles_per_atom``): 6.000 at one lane on the
       frames of 98301c6, the lane's own rate of 24 cycles per atom in a
       slice.
   * - 3
     - The feed side is too slow. One feed at a time with 5 records per atom
       gives 5 cycles per atom, bank reads return out of list order, and
       owned atoms placed in one SRAM put all five reads of an atom on it.
     - medium
     - All four feeds run at once, each with an assembly buffer, and atom
       index bit 1 selects the position SRAM (section Top level).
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
       both halves of the handshake (section Resets).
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
       the PLL holds its output low until lock (section Resets).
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
       the core reset (section PLL control).
     - ``+test=apb`` (refused divider writes, APB reset keeps the core
       running, test mode), the PLL model's check in every run,
       ``scripts/scan_shift.py`` (``make check-scan-shift``) on the routed
       netlists of both levels
   * - 8
     - The slice's SRAMs leave no room to route. Eight 16.72 x 84 um SRAMs in
       two rows of four leave 17 um pin channels, and only M6 runs across a
       macro, so a row carries 1,068 nets on 1,312 tracks (81%).
     - high
     - The SRAMs stand in columns across the slice, every pin edge facing
       logic, with M6 use over a macro kept under about half (section Slice
       outline).
     - ``flow/slice/global_route.tcl`` (``make slice-global-route``), which
       stops on overflow. The routed one-lane slice has a global-route
       overflow of 3 tracks (limit 4) and no router violations
       (runs/2026-12-23-one-lane-build.rst).
   * - 9
     - The slice outline is too small. 63% of 184 x 196 um leaves 0.123 um2
       a cell at 70,000 cells, against 0.135 to 0.15 um2 with scan and timing
       repair.
     - medium
     - The outline is set from the synthesized area with scan so that
       utilization is 63%, with the tile derived from it (section Slice
       outline).
     - ``scripts/check_floorplan.tcl`` (``make check-floorplan``): the
       one-lane slice placed at 62.95% of a 205.74 x 213.84 um core
       (runs/2026-12-23-one-lane-build.rst).
   * - 10
     - The tile's IR share is too small. About 0.5 W on bumps at a 40 um
       pitch gives 7.4 mW a VDD bump and 2.4 to 5% drop, against a 2% tile
       share.
     - medium
     - The split is 0.4% in the slice and 2.6% in the tile (3% per core
       rail), each feed point is as wide as its pad, and the PLL rail is held
       to 2% by its own script (section Power grid and IR drop).
     - sign-off ir at both levels, ``scripts/pll_rail.py``
       (``make check-pll-rail``): the one-lane slice 0.314% at 173.5 mW
       (runs/2026-12-23-slice-signoff-5.rst), the PLL rail 0.227% and
       0.076% (runs/2026-12-23-one-lane-build.rst). The tile's one-lane
       figure is in runs/2026-12-23-tile-signoff-4.rst.
   * - 11
     - The clock insertion has no margin. PLL corner to slice pin is 470 to
       530 um (280 to 340 ps at SS), and a slice tree of 260 to 300 ps makes
       560 to 640 ps against 650.
     - medium
     - 320 ps to the slice pin, 280 ps inside the slice and 50 ps margin,
       set again from the one-lane figures to 320 ps, 300 ps and 30 ps.
       The slice tree has SLVT buffers and a clock gate copy for every 30
       registers, and the tile trunk has a BUFx24 by the bypass mux and one
       every 130 um (section Core tree).
     - ``scripts/clock_insertion.tcl`` (``make check-insertion``,
       ``make check-skew``) at one lane: core insertion 568.3 ps against
       650, PLL output to the slice pins 281.4 to 284.2 ps against 320, the
       slice share 280.2 ps against 300, skew 2.8 ps
       (runs/2026-12-23-one-lane-build.rst). The shares were set again from
       these figures (section Core tree).
   * - 12
     - The clock steps at the slice boundary. Top registers clocked at the
       spine center about 250 ps ahead of the slice's registers fail hold on
       the feeds by about 100 ps and leave 60 ps of setup on the partials.
     - medium
     - The top's core tree hangs behind a line of small buffers at the clock
       tap, so that its registers are clocked at the slices' register latency,
       and the boundary budgets count from the mean register arrival on both
       sides (section Core tree).
     - ``scripts/flat_timing.tcl`` (``make flat-timing``) at one lane: func
       setup +16.9 ps (SS) and hold +7.0 ps (FF), no negative slack in
       shift at SS or FF (runs/2026-12-23-one-lane-build.rst).

Table writes and one lane
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A fabric reset still loses an acknowledged table write. A
       TABLE_DATA_HI written while the slices clear their banks after a first
       fabric reset waits in the broadcast register, and a second fabric reset
       clears it. A reset in the cycle after the send, with the record in the
       slices' input flops, drops it in all four.
     - high
     - A table write is complete when every slice has written the entry. The
       distributor keeps the record, and which feeds still owe it, in state
       that only the core reset clears, and any frame abort from the take
       until three cycles after the last feed handshake re-arms all four
       feeds (section Resets).
     - ``+test=table_reset``: an abort at every core period over a window
       that holds the take to take+5, and second aborts through the bank
       clear, each followed by a frame whose forces show every slice's
       entry. It lost the acknowledged write in 11 of 45 rounds on the RTL
       before 8ec5bbe and passes from that commit on: 15 of 15 items in the
       tile's bench at 8ec5bbe, and 12 of 12 in the bench of
       runs/2026-12-23-slice-signoff-5.rst.
   * - 14
     - One lane and the size check. The one-lane estimate is 42,000 cells,
       so 1.5 times is 63,000, and the slice synthesized at 77,538. The
       310,000 can be read as the two-lane plan.
     - high, as raised
     - None. The size rule compares the whole tile with the planned size,
       353,000 cells at one lane and 449,000 at two against about 310,000.
       The planned cells in the limits are twice the level's own estimate
       (84,000 for the one-lane slice).
     - runs/2026-12-22-first-synthesis.rst, and sign-off's size check at one
       lane: 73,567 synthesized cells against the bar of 126,000, SIGNOFF
       PASS (runs/2026-12-23-slice-signoff-5.rst).
   * - 15
     - The one-lane figure reads low. A three-neighbor atom after a
       four-neighbor one costs 12 cycles at either lane count, so mixed
       frames read about 5.94 against 6.0.
     - low
     - The slope is taken over frames whose added atoms all have four
       neighbors (section Frame times).
     - ``+test=workload`` (``cycles_per_atom``) at one lane on the frames of
       98301c6, which share their first and last atoms and add only atoms
       with four kept neighbors: the tile reads 6.000. The slice-level run
       of the same frames reads 6.008, because the lanes' four-cycle period
       starts at another phase in the two frames (Test cases, section
       Cases).
   * - 16
     - The IR split rests on two-lane figures (slice 0.361%, then 0.314%).
     - low
     - Margins are quoted against the worse reading, and the split is
       checked against the one-lane sign-off figures (section Power grid and
       IR drop).
     - Sign-off ir at one lane: the slice 0.314% against its 0.4% share, at
       173.5 mW (runs/2026-12-23-slice-signoff-5.rst), and the tile 2.386%
       at worst over VDD and VSS against its 2.6% share, in
       the tile's one-lane sign-off (runs/2026-12-23-tile-signoff-4.rst).
   * - 17
     - The short-pulse fabric reset test no longer covers an atom period at
       one lane. 12 pulses 0.9 ns apart span about 14 core cycles, and the
       one-lane period is 24.
     - medium
     - The offsets span 24/LANES core periods, which is 22 pulses at one
       lane (two more than the period needs, as at two lanes).
     - ``+test=fabric_reset +seed=2`` at one lane: 22 pulses over 26.5 core
       periods (c35a84d), passing in the bench of
       runs/2026-12-23-slice-signoff-5.rst. That run's mutants check passed
       with 27, 105 and 106 as the only survivors. The mutants were
       renumbered since the two-lane run, in which the 12 pulses caught
       mutant 26 (runs/2026-12-22-slice-signoff-3.rst). In the one-lane list
       mutant 26 is caught by ``+test=clustered``, and the mutant that
       ``+test=fabric_reset`` catches is 24 (the force accumulator's reset
       stuck at 1).
   * - 18
     - Nothing fails if ``LANES`` stays at 2.
     - low
     - A project check fails unless the built slice has one lane, until the
       outline goal joins the limits. The planned cells are given once, with
       their derivation (section Targets).
     - ``scripts/check_floorplan.tcl`` (``make check-floorplan``): the lane
       item fails on the two-lane placed slice of e53320c (2 triplet lanes
       against the signed-off 1) and on a planted second-lane cell
       (``make check-floorplan-bad``), and passes on the one-lane slice
       (runs/2026-12-23-one-lane-build.rst). The item now compares with the
       lane count of the configuration (finding 33), so it still fails a
       two-lane slice in the one-lane configuration.

Datapath, resets and zeta lead
==============================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - No unit computes the two-body force. Two atoms within cutoff and no
       others form no triplet, so both get zero force, while the Tersoff
       energy has a radial derivative there. Four-neighbor atoms lose the same
       radial terms, and a model written from the same plan agrees with the
       RTL.
     - high
     - The bond-order unit computes rho for every kept pair (step B7) with
       kappa, and a flagged force item adds the radial vector (step B8) to
       its neighbor's sum. An atom with one or two kept neighbors gets one
       extra item for it (section Bond order and radial term).
     - ``+test=cases`` (the pair_only frame), ``tests/unit/slice/run.sh``
       (the pair_only case on every feed at one and two lanes),
       ``model/check_gradient.py``, which fails with ``--drop-radial``
   * - 20
     - A fabric reset alone leaves the core in mid-frame. After 100 beats of a
       frame, a fabric reset and a restart store the new header as atoms 200
       and 201, the frame computes with misplaced atoms, and every later frame
       is shifted. During drain the receiver gets a short frame.
     - high
     - A fabric reset aborts the frame. Load, distributor, slices and
       reduction are reset, the banks are cleared before the next frame, and
       the source restarts with a header. PLL and tables are kept (section
       Resets).
     - ``+test=fabric_reset +seed=2`` (resets during load, compute and
       drain, each frame then exact), ``tests/unit/top/run.sh``
       (``tile_tb``, aborts during load and drain)
   * - 21
     - A foreign reset reaches live ports and pointers asynchronously. A core
       reset just before a fabric edge gates ``atom_in_ready`` and
       ``force_out_valid`` inside the setup window of the logic outside, and a
       fabric reset reaches the core's read pointer as a data input, so the
       running core can take a false beat.
     - high
     - A reset from another domain is caught by a reset synchronizer of the
       receiving domain and brought in by a two-flop synchronizer. A FIFO half
       shuts its port on the first edge of a reset and clears its pointers on
       the next, and the halves reopen through a four-phase handshake. The
       APB handshake, STATUS and the PLL control take the core reset the same
       way (section Resets).
     - ``tests/unit/top/run.sh`` (``async_fifo_tb``, ``reset_tree_tb``,
       ``apb_registers_tb``), ``+test=core_reset`` and
       ``+test=fabric_reset`` (port outputs change only on a fabric edge),
       ``scripts/fourstate.py`` (``make check-fourstate``), sign-off's
       crossing check at the tile
   * - 22
     - A core reset changes the PLL dividers while it is enabled. With
       dividers other than x14, a core reset near an APB edge clears some
       divider bits one edge before enable, or races enable to the macro.
     - high
     - On core reset only enable is cleared. The dividers take their defaults
       two APB cycles after the reset ends, with enable low, and enable rises
       four cycles later. The sequence runs to its end after any pulse
       (section PLL control).
     - ``+test=apb`` (core resets from fbdiv 13 and 12, one just ahead of an
       APB edge, and short pulses, under the PLL model's divider check),
       ``tests/unit/top/run.sh`` (``apb_registers_tb``)
   * - 23
     - An overlap of one atom can't hide the bond-order latency. At two lanes
       the order zeta(n), force(n-1), zeta(n+1), force(n) leaves 12 cycles
       between the end of zeta(n) and force(n), against about 21 cycles of
       latency, so a slice needs 16.5 cycles per atom and the tile 4.1.
     - high
     - The zeta and force streams run side by side in the lanes, the zeta
       stream LEAD atoms ahead. LEAD comes from the latency from a zeta block
       to its atom's last kappa, 6 at two lanes and 4 at one (section Zeta
       lead).
     - ``tests/unit/slice/run.sh`` (the workload_256 feed at one and two
       lanes), ``+test=workload`` (``cycles_per_atom``, 6.000 at one lane on
       the frames of 98301c6).

Registered atom port
====================

A reader who had only the requirements, the specification as released and
the change for the registered atom port worked the cases below. The table
already used 19 to 23, so these findings are numbered from 24.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The pin register stores the raw ``atom_in_valid``. A source that holds
       the next frame's header with valid high through the drain (about
       1,000 fabric cycles with ready low) has it written once a cycle, since
       a FIFO with a reserve writes without looking at its own ready. The
       pointers run past the read pointer and unread beats are overwritten.
       The same happens under back-pressure and after a fabric reset.
     - high
     - The register's valid is the handshake at the pins,
       ``atom_in_valid && atom_in_ready`` (section Atom port).
     - ``+test=cases`` (the next header held through a stalled drain),
       ``+test=stalls +seed=1`` (list beats against a full atom FIFO under
       six valid patterns), ``+test=fabric_reset +seed=2`` and
       ``+test=core_reset +seed=3`` (a reset on the edge after a taken beat,
       the header offered again in the first cycle after the release); each
       frame's forces checked against the model. ``make bench-faults``:
       ``pin_valid_raw`` (the raw valid registered) fails ``+test=cases``
       with ``force beat 1 differs``, and ``reserve_0`` and ``reserve_1``
       fail ``+test=stalls``.
   * - 25
     - The FIFO returns to the spot that release 1.0 measured at 441% of the
       tracks, where the southwest and northwest slices' port wires (about
       310 nets each) enter the spine at the mouth of the west channel. The
       register stage removes only the input miss, and its 257 wires end
       there as well.
     - high
     - The FIFO's region stands in the spine clear of the west port bands,
       and the outline is kept only if the tile routes there (section Atom
       port and atom FIFO).
     - Global route of the tile with the region, 0 to 1 tracks of overflow
       (``runs/2026-12-23-registered-atom-port.rst``); the floorplan check's
       ``atom_fifo_region`` and ``atom_port_at_pins`` items, which fail on
       the 1.0 placement and on planted faults (``make check-floorplan-bad``)
   * - 26
     - A ready flop retimed to the pins takes one beat after a frame's last
       beat. The FIFO's ready falls at the last beat's edge, the pin flop
       shows the old value for one more cycle, and the next header is taken.
       The frame gate counts it as a header, the port reopens and a second
       frame streams in while the first still computes.
     - medium
     - The frame gate and the ready flop stand at the pins. Ready is the flop
       of ``open_next`` and a room flag that the FIFO registers one cycle
       early with the beats in flight counted as taken (a reserve of two),
       and the gate watches the handshake at the pins (section Atom port).
     - The bench's monitor in every run: ``atom_in_ready`` high from the edge
       after a frame's last beat to the edge that takes its last force beat
       fails the run. ``+test=cases`` offers the next header in the cycle
       after a last beat. ``make bench-faults``: ``ready_retimed`` (a second
       ready flop) fails ``+test=cases`` with ``atom beat taken 1 edges after
       a frame's last beat``, and ``done_offered`` fails it 751 edges after.
       The monitor also wants ready low on the first edge after the one that
       takes the last force beat and high on the second, and
       ``done_direct`` and ``done_retimed`` fail ``+test=cases`` at each
       end.

Held on reading: one register stage needs a reserve of one entry and the
ready flop one more; the pointer round trip stays within the usable entries
at one beat per 800 ps, which the workload run measures
(``atom_beats_per_cycle``, exactly 1, and 365 beats in 438 cycles with
``reserve_3``); both resets clear the register at the same edges as the
FIFO's write side (``port_fabric_reset`` and ``port_core_reset`` each fail a
reset run).

Leakage recovery (withdrawn)
============================

A reader who had only the requirements, the specification as released at 1.1
and a plan for a release that swapped threshold voltages on the routed
databases to recover leakage worked the cases below. Finding 27 showed that
the job could not reach a target worth having, so the plan was withdrawn. The
other findings are kept for any later ECO of this kind.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - Every SRAM view gives 128.9 uW of leakage, so a slice's 16 SRAMs leak
       2.06 mW that no swap touches, while its 90,014 cells leak about 0.2 mW
       at the typical corner. The whole recoverable amount is about 0.1% of
       the slice's 173.6 mW.
     - high
     - Plan withdrawn. A power job starts from the measured breakdown of the
       workload's power and targets what dominates it.
     - None; no job was started.
   * - 28
     - The swap rule ignores slew, and cells on no timed path pass it. The
       scan-enable buffers are on no path while ``scan_en`` is held by case
       analysis, and one Vt step raises a buffer's output transition by about
       20%, past the 320 ps limit on the 1.1 tile's worst net.
     - medium
     - A swap keeps every pin of the cell's nets within its slew limit with
       margin, and cells on no timed path in either mode are not swapped.
     - None; kept for a later ECO.
   * - 29
     - The slice's views are written from the clock-tree stage with placement
       parasitics, so they cannot follow a swap on the routed database, and
       the tile would judge its feed cells over stale boundary timing.
     - medium
     - The swap list is applied to the database that the views come from,
       and the tile's boundary is judged on flat timing.
     - None; kept for a later ECO.
   * - 30
     - An ECO's own targets outside the locked limits can change unseen.
     - low
     - An ECO that pushes a figure gets its targets in a locked limits file
       of its own configuration's name.
     - None; kept for a later ECO.

Two-lane derivative
===================

A reader who had only the requirements, the specification as released at 1.1
and the plan for a derivative at two triplet lanes a slice worked the cases
below. Findings 31 and 32 are fixed ahead of the derivative, on the one-lane
design; 33 and 34 belong to the derivative's own build.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - Sign-off always sees one lane. ``LANES`` reached only synthesis, as a
       parameter from make, while sign-off takes the RTL from the design
       file, where the slice had its default of 1. A two-lane netlist then
       fails equivalence against one-lane RTL, and the two-lane tile's bench
       simulates four one-lane slices.
     - high
     - The lane count comes from the package ``lane_count_pkg``, one copy for
       each count. Synthesis, equivalence, the bench and each level's design
       file list their copy, no parameter is left, and the derivative has
       design files of its own (section Levels and names).
     - ``runs/2026-12-24-lane-count-package.rst``: the one-lane netlists are
       byte for byte those of 1.1 and equivalent to the new RTL; the two-lane
       slice synthesizes to 95,395 cells. The bench at two lanes through
       ``slice_two_lane`` and ``tile_two_lane`` (``--only design,bench``)
       passes with ``cycles_per_atom`` 3.000 at both levels
       (``runs/2026-12-24-two-lane-bench.rst``).
   * - 32
     - The bench fails the two-lane tile. Its lane count was a constant of 1,
       so its rate check wants 5.4 to 6.6 where two lanes read 3.0. Its
       figure also moves with the phase of the lanes' period at a frame's
       first feed record (6.008 at the slice and 6.000 at the tile on the
       same frames at 1.1), so a goal of exactly 3.0 can fail on a sound
       design.
     - high
     - The bench reads the lane count from the same package, and the figure
       is the mean of four slopes whose frame pairs are sent one core cycle
       apart, so that each frame meets every phase of the tick once
       (section Throughput).
     - ``+test=phase`` through ``make bench-phase``: 24 shifts of the first
       feed record at one lane and 12 at two, each giving 6.000 and 3.000,
       where single slopes read 5.996 to 6.012 and 2.996 to 3.012;
       ``make bench-phase-bad`` fails with a single slope. The two-lane
       bench runs of finding 31 (``runs/2026-12-24-two-lane-bench.rst``).
   * - 33
     - The project's own checks and several make rules are tied to the
       one-lane folders, the tile floorplan stops on its power-source file
       at a larger die, and the floorplan check's lane guard fails every
       two-lane slice.
     - high
     - Each level's folders, sign-off name, checks and power sources follow
       the lane count, every check prints the folder it measured, and the
       lane guard compares with the configuration's own count.
     - ``runs/2026-12-24-two-lane-layout.rst``: every own check passes on
       the two-lane levels with a ``measured:`` line naming the two-lane
       folders, and ``make checks-lanes-bad`` shows each two-lane check
       failing on its lane guard against the one-lane build (eleven of
       eleven). The two-lane floorplan stage writes
       ``signoff/tile_two_lane_power.toml``, which ``[[rebuilt]]`` compares.
       The one-lane levels rebuilt from a clean clone after these changes
       give routed DEFs byte for byte those of 1.1.
   * - 34
     - CI cannot hold 30 minutes with four levels: at 1.1 it took 24 min 13 s
       on all 15 cores, and a second tile's function checks, a larger slice
       flow, a larger tile flow, two more early runs and equivalence add
       about 15 minutes.
     - medium
     - CI runs every level of both lane counts through detailed routing,
       arranged for the shortest time, and the README gives the measured
       time and what exceeds the aim.
     - Not yet run; the derivative's levels join CI with its release. CI
       runs the two-lane tile's design and bench checks: at 7fc53d4 a whole
       CI run took 27 min 15 s with that step.

Repairs at the ports
====================

Five cases worked at the tile's ports against the interface and the
specification of the frozen RTL (3a75b19) each held, and each repair changes
the design. The same rule applies as above: every case has a unit test or a
gradient-check case that failed on the frozen RTL and passes on the repaired
one (``runs/2026-12-25-port-repairs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - A 2 ns ``apb_presetn`` pulse between two APB edges during a core
       register write. The core half of the APB handshake leaves reset four
       core cycles after the pin rises, while the slave clears its request
       only on the next APB edge, so the abandoned write is carried out again
       with TABLE_SELECT and TABLE_DATA_LO cleared: TABLE_SELECT reads 0x22A,
       and every slice takes T0 entry 0 = {0x1234, 0}.
     - high
     - The core half takes the APB reset from the slave's own synchronizer,
       and the APB side takes the core's held reset (section Resets).
     - ``tests/unit/top/run.sh``, ``tile_ports_tb:apb_reset``: pulses after
       APB edges S+1 to S+3 in both cases, with a 12 ns pulse as control.
   * - 36
     - A loss of lock 6.2 to 6.9 ns after a 2 ns fabric reset, with a relock
       at 100 or 200 MHz. The atom FIFO's read half keeps the acknowledge it
       raised before the lock fell, and the write half takes it for the
       answer once its view of the reset ends, opens alone and leaves the
       port shut after 8 of 16 beats. The force FIFO has the same fault with
       ``fabric_clk`` stopped.
     - high
     - A write half that sees its peer's reset with the acknowledge high
       starts its handshake again and raises its request only after the
       acknowledge is low (section Resets).
     - ``tile_ports_tb:lock_loss``: the lock loss swept from 6.0 to 7.0 ns
       at 100, 200 MHz and 1.4 GHz on both APB edge parities, and from 0 to
       20 ns at 100 MHz.
   * - 37
     - A short bond (2.00 A) at a center with one other neighbor: zeta lies
       in P's first entry, kappa = (1/2) av bp reaches 9.6 eV and saturates
       at the 8 eV of 18 bits F14, and the forces differ from the gradient.
       Bonds from 0.5 A put kappa at up to 128 eV and alpha, beta and au
       past 8 as well.
     - high
     - kappa, kc, kg, alpha and beta in 25 bits F14 and au in 24, the wide
       operand on the DSP's A port, and a range table with the bound of
       every value (Arithmetic and number formats, section Ranges). The
       error bound gains the slope change at the grid points of s, G, P
       and Q (section Accuracy).
     - ``model/check_gradient.py``: the short-bond case and two cases next
       to G and Q grid points, and the range check on 3,675 worst-case
       centers, which fails with ``--narrow-kappa``. The regenerated cases
       in the bench and the slice unit tests.
   * - 38
     - A drain with ``force_out_ready`` held high gives one beat per 1.34
       fabric cycles: a slice's clear of atom n meets the read of atom n+2
       in the same bank group, the reduction grants five records in six
       cycles, and the force FIFO's eight entries do not cover its pointer
       round trip at the fabric rate.
     - medium
     - Atoms n and n+2 share a bank word, read once and cleared without a
       read; the reduction holds six records of each slice; the force FIFO
       has 16 entries (sections Force accumulator, FIFOs and Frame times).
     - ``tests/unit/slice/run.sh``, ``force_slice_tb +drain_rate=1`` at both
       lane counts, and ``tile_ports_tb:drain_rate``: a 1,024-atom frame
       leaves no fabric edge without a beat.
   * - 39
     - A frame without owned atoms after one with owned atoms leaves
       COMPUTE_CYCLES at the earlier frame's count, since the frame-end
       record never starts the compute counter.
     - low
     - The frame-end broadcast counts as a feed record for the counter
       (interface, section Frame counters).
     - ``tile_ports_tb:empty_frame``.
