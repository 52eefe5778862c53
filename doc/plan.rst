===============================
Wetherby-FPT tile specification
===============================

Wetherby-FPT is one tile of a 64-tile molecular-dynamics accelerator. It
computes Tersoff bond-order forces for a box of up to 512 owned atoms, 1,024
with the halo, in ASAP7 at 1.4 GHz. Atoms and neighbor lists arrive as a frame
on a 256-bit stream, the tile computes the force on every atom of the frame, and
the forces leave on a second 256-bit stream, one atom per beat. The neighbor
tiles' position ring crosses the tile from north to south and is only passed
through. The tile runs its core from its own PLL.

The arithmetic keeps the datapath of the FPGA DSP slice on which the pipeline
was prototyped (25-bit pre-adder, 25 x 18 signed multiply, 48-bit add or
accumulate, as in GSoC 2023 (Week 3 and 4): Complete Architecture Description
of DSP48E1, section Architectural Features of DSP48E1), so that forces match
the prototype bit for bit. The reference model performs the same operations.

Levels and names
================

The tile has two levels. The slice is hardened once and placed four times.

============  ==================  ===================================================  ========================
level         module              instances                                            configuration
============  ==================  ===================================================  ========================
tile (top)    ``tersoff_tile``    one                                                  ``signoff/tile.toml``
slice         ``force_slice``     ``u_slice_sw``, ``u_slice_nw``, ``u_slice_se``,      ``signoff/slice.toml``
                                  ``u_slice_ne``
============  ==================  ===================================================  ========================

The slice has no parameters. Its sizing constant ``LANES`` (triplet lanes per
slice) comes from the package ``lane_count_pkg``, which has one copy for each
lane count (``rtl/lanes1`` and ``rtl/lanes2``). Synthesis, equivalence, the
testbench and each level's design file list the copy of their lane count, so
what sign-off reads is what was built. One lane is the specified and
signed-off configuration (section Slice). The two-lane derivative has design
files and configurations of its own (``designs/slice_two_lane.json`` and
``designs/tile_two_lane.json``, ``slice_two_lane`` and ``tile_two_lane``). The PLL is
``u_pll`` (module ``tile_pll``), and the ring stations are ``u_ring_north`` and
``u_ring_south`` (module ``ring_station``).

A frame
=======

A frame is loaded, computed and drained, one after the other.

- Load. The header gives atom_count, owned_count and list_words. The owned
  atoms are atoms 0 to owned_count-1, and the rest are the halo. The atom
  records go into the position cache and the list words into the neighbor
  lists.
- Compute. The distributor walks the owned atoms in order and sends each one,
  followed by its neighbors, to slice a mod 4. The slices accumulate forces in
  their force banks. After the last owned atom every feed carries a frame-end
  record.
- Drain. Each slice reads its partial forces for atoms 0 to atom_count-1 in
  order and clears each bank entry as it reads it. The reduction adds the four
  partials of an atom and sends one force beat per atom, halo atoms included.

A new header is accepted only when the previous frame has drained, because the
force banks are not double-buffered. Function tables are loaded between frames
through the APB registers and reach the slices as table-write records on the
feeds. The record and beat formats are given in section Records and beats.

Atom port
=========

Release 1.0 wrote the atom FIFO straight from the pins. The write enable of
its 2,048 storage flops then fanned out from ``atom_in_valid``, so the FIFO
could stand neither at the spine, where the input paths missed the 360 ps
budget by 108 ps, nor compactly in the 12 um channel (section Atom port and
atom FIFO, and ``runs/2026-12-23-one-lane-build.rst``). The port therefore
has one register stage in the fabric domain at the west pins, and every atom
input reaches only flops there.

=====================  =====  ================================================
register               bits   loads
=====================  =====  ================================================
``beat_valid``         1      ``atom_in_valid && atom_in_ready``, each edge
``beat_data``          256    ``atom_in_data``, each edge
``atom_in_ready``      1      ``open_next && room``, each edge
frame gate counters    27     the header and each taken beat (``frame_gate``)
``done_seen``          1      the last force beat taken at the force port
=====================  =====  ================================================

We register the handshake, never the raw valid. The atom FIFO writes every
beat that reaches it without looking at its own ready, so a registered raw
valid would write a beat that the source holds through back-pressure, a
frame's drain or a reset once in every cycle.

``room`` is the FIFO's registered ready with the write side always open. It
is computed one cycle early from the count of written entries, and the count
includes the write of the same cycle. When the ready flop decides at edge t
for the cycle after it, the count behind ``room`` holds the beats taken up to
cycle t-2, and three more may still be written: those taken in cycles t-1, t
and t+1. ``room`` is therefore high only while at least three entries are
free, which is a reserve of two entries (one for the register stage, one for
the ready flop). The FIFO keeps eight entries. At one beat per fabric cycle
the write side counts a written entry as occupied until the read pointer has
come back through both synchronizers: about 1.1 ns into the core domain, one
core cycle for the read and about 1.2 ns back, under 4.7 fabric cycles, so at
most five entries count as occupied and ``room`` stays high through a long
burst. The burst test in the bench measures it.

The frame gate watches the handshake at the pins, so ``atom_in_ready`` is low
from the edge after the one that takes a frame's last beat, and no beat is
taken between frames. The force port's ``done`` is registered once on its way
from the east edge, so ``atom_in_ready`` is still low on the first fabric edge
after the one that takes the frame's last force beat and high on the second,
on which the next header can be taken. Only ``beat_valid``, ``beat_data``,
``done_seen`` and ``room`` cross the west channel, each with a whole fabric
cycle.

The register adds one fabric cycle to the atom stream's latency. Its rate
stays one beat per fabric cycle while ``atom_in_ready`` is high.

The port takes the fabric link reset (the fabric reset, or the core reset
through its fabric synchronizer), the same reset as the frame gate and at the
same edges as the FIFO's write side. That reset clears ``beat_valid``, the
ready flop, the frame gate and ``room``, so a beat held in the register is
dropped like a beat in the FIFO, and ``atom_in_ready`` is low while any part
of the port is in reset. After the reset ends, ``room`` stays low until both
halves of the FIFO have reopened, and the ready flop follows it one edge later.

- A fabric reset clears the register on its first fabric edge, so a beat can
  still be taken on that edge and none from the second. The frame abort that
  it starts in the core drops the FIFO's contents and the frame.
- A core reset clears the port on the third fabric edge after the pin, so
  beats can still be taken on the first three edges and none from the fourth.
  Such a beat belongs to the dropped frame.
- In the first cycle after either reset ends, ``atom_in_ready`` is low, and a
  header offered then waits at the source until the port opens.

Top level
=========

The top level holds four SRAMs. The one-lane build
(``runs/2026-12-23-one-lane-build.rst``) synthesizes it to 45,079 cells with
13,522 registers, against 43,048 cells at the first synthesis and 30,000
planned.

Position cache (``position_cache``)
  Two ``fakeram7_256x256``. Atom a is stored in SRAM a[1], word a[9:2], half
  a[0], so consecutive pairs of atoms alternate between the SRAMs and an atom
  beat of the stream is one word write.

Neighbor lists (``neighbor_lists``)
  Two ``fakeram7_2048x39``. List word n is stored in SRAM n[0] at address
  n[12:1]. A list beat carries six words, which take three cycles to write.

Distributor (``distributor``)
  Walks the owned atoms and builds four feeds that run at once, each at up to
  one record per core cycle. Position reads are issued ahead of the feeds
  through a request queue per SRAM, and each feed has an assembly buffer that
  puts the returned records back in list order. Neighbor entries whose index is
  at least atom_count are dropped and set the frame error. Table writes from
  the APB registers are broadcast to all four feeds, between frames only. A
  table write is complete when every slice has written the entry, 4 cycles
  after the last feed has sent the record. No frame starts and no second table
  write is taken until then.

Reduction (``reduction``)
  Takes one partial record from each slice for the same atom, adds them per
  axis modulo 2^48 and writes the force beat into the force FIFO. It marks the
  beat of atom atom_count-1 as last and ORs the slices' and the distributor's
  error flags into every beat.

FIFOs (``async_fifo``, two)
  Atom stream from fabric to core and force stream from core to fabric. Gray
  pointers through two-flop synchronizers, flop storage, registered ready and
  valid. The depth is a power of two, so that the Gray pointers wrap with it.
  The atom FIFO has eight entries (section Atom port) and the force FIFO 16
  (section Frame times). Both FIFOs keep two entries free for the pipeline in
  front of their write side: the reduction's for the force FIFO and the atom
  port's for the atom FIFO. After a reset the two halves reopen through a
  four-phase handshake (section Resets).

Atom port (``atom_port``)
  The fabric-side register stage of the atom stream, placed at the west pins.
  It decides the port's handshake, holds the frame gate and the ready flop,
  and hands each taken beat to the atom FIFO one fabric cycle later (section
  Atom port).

Frame gate (``frame_gate``)
  Counts the beats of the frame at the pins and closes the atom port after its
  last beat until the frame's last force beat has been taken at the force
  port.

APB registers (``apb_registers``)
  APB3 slave on ``apb_clk`` with ID, status and PLL control, which always
  answer, and a four-phase request and acknowledge handshake to the core
  registers and the table load. The register map is in the Wetherby-FPT tile
  interface, section APB registers.

Clock and reset (``clock_reset``)
  The bypass mux (``clock_mux``), a reset synchronizer (``reset_sync``) for
  each domain's own reset, a reset synchronizer and a synchronizer
  (``sync_cell``) behind it for each reset from another domain, the lock and
  status synchronizers, and the counter that holds the core reset 16 cycles
  after its release.

Ring stations (``ring_station``, two)
  One register stage each for 512 data bits and a valid bit, on
  ``fabric_clk``, with no back-pressure and the ring's own reset
  ``ring_rst_n``. North pin to south pin takes 2 fabric cycles, against the
  specification's 3.

PLL (``tile_pll``)
  A black box with the project's abstract, timing views for the slow, typical
  and fast corners, a port stub and a behavioral model. It multiplies the
  100 MHz reference by 14 (refdiv 1, fbdiv 14, postdiv /1), holds ``clk_out``
  low until lock, and locks a fixed number of reference cycles after enable.
  Its pins are ref_clk, enable, refdiv[3:0], fbdiv[5:0], postdiv[1:0], clk_out
  and lock, with its own supply VDDPLL and VSSPLL. The dividers must not change
  while enable is high, and the model reports an error if they do.

Slice
=====

The slice holds 16 SRAMs and one triplet lane. It synthesizes to 77,683 cells
with 19,520 registers, 11,815 um2 of cells and 14,085 um2 of SRAMs
(``runs/2026-12-25-port-repairs.rst``). The slice's
locked limits plan 84,000 cells, twice the requirements' estimate of 42,000
for a one-lane slice, and the size bar is 1.5 times the plan (126,000 cells).

``LANES`` is 1 because one lane comes nearest the planned size of the tile,
310,000 cells (70,000 a slice and 30,000 at the top). The first synthesis
(``runs/2026-12-22-first-synthesis.rst``) gave:

=====  ===========  =========  =============
LANES  slice cells  top cells  tile cells
=====  ===========  =========  =============
1      77,538       43,048     about 353,000
2      101,595      43,048     about 449,000
=====  ===========  =========  =============

One lane takes 24 core cycles per atom in a slice, so the tile takes one atom
every 6 cycles (section Throughput). Two lanes build from their package copy
(``make LANES=2``) into folders of their own as the derivative ``slice_two_lane``
and ``tile_two_lane``, and the floorplan check fails when the placed slice's
lane count differs from that of its configuration. Where the slice keeps slots
or storage that only a second lane uses, the units below say so.

Every slice boundary signal is registered on both sides, so slice inputs go
straight into flops and slice outputs come straight from flops. The reset port
goes into one flop for each unit, so the slice follows a reset one cycle after
its port. Every clock gate of the slice opens from an enable flop of its own.

============================  ======================  =====  ==========================================
unit                          SRAMs                   count  contents
============================  ======================  =====  ==========================================
bond-order unit               ``fakeram7_128x64``     4      tables T0 to T3 (value and slope)
bond-order unit               ``fakeram7_256x32``     4      zeta banks: zeta, av, rsr and asr of each
                                                             kept pair, at {slot, j}
pair-vector store             ``fakeram_256x128``     2      pair vectors and neighbor indices
force accumulator             ``fakeram_256x128``     6      force banks, x, y, z for even and odd atoms
============================  ======================  =====  ==========================================

Records from the feed port wait in a five-entry FIFO. Atoms are taken into
slots (16 of them, so 16 atoms can be in flight). Table writes are taken only
when no atom is in flight, and the frame-end record stays at the head of the
FIFO until the drain has finished.

Pair unit (``pair_unit``)
  Runs steps P1 to P15 for each neighbor record, one pair every second cycle
  at most, and reads T0 and T1 twice per pair. The first kept pair of an atom
  takes the next free slot. A kept pair j writes its pair vector with the
  neighbor's index (bits [117:108]) into pair-vector SRAM j[0] at word
  {slot, j[2:1]}, and av, rsr and asr into zeta banks 1 to 3.

Register sets (``register_sets``)
  The lane reads an atom's pair data from registers, not from the SRAMs,
  because every item needs two pair vectors. A zeta set (e and fc of each
  neighbor) and a force set (the pair vector with kappa and rho) are each
  double-buffered with MAXN entries per buffer, so one atom is read while the
  next is filled. The copies come from the pair-vector SRAMs, each SRAM filling
  the entries of its own parity of j, and kappa and rho come from the
  bond-order unit through a staging buffer.

Triplet lanes (``triplet_lane``, ``LANES`` copies)
  A lane works in periods of four cycles. In each period it takes one force
  item (tick 0) and one zeta item (tick 2), each a pair of neighbors {j, k}
  (j < k) of one center, so the zeta pass and the force pass run side by side
  on different atoms. A zeta item computes the cosine and g once and gives both
  products fc_k g (for zeta_j) and fc_j g (for zeta_k), which covers the two
  ordered triplets (j, k) and (k, j). A force item likewise computes steps F1
  to F10 for both ordered triplets and returns one sum for j and one for k.
  The lane reads the 32 entries of G (``angular_table``, registers) in ticks
  1 and 3. Ticks 0 and 2 are kept for a second lane.

Radial step
  A force item can also carry the radial step B8 of its neighbor k, which it
  adds to k's sum. Slice control flags one item per kept neighbor for this. An
  atom with one or two kept neighbors has fewer items than neighbors, so it
  gets one extra item without a triplet, which carries the remaining radial
  step. The two-body force is therefore computed for every kept pair, and a
  center with one kept neighbor gets it from that extra item alone.

Zeta accumulator (``zeta_accumulator``)
  Sums the zeta products of each neighbor exactly in 48 bits and writes
  zeta_j = take(zacc_j, 16, 32) into zeta bank 0 once the atom's last product
  has arrived. The products enter through one registered port, which the lane
  uses in ticks 1 and 2. Ticks 3 and 0 are kept for a second lane.

Bond-order unit (``bond_order_unit``)
  Owns the table SRAMs and the zeta banks. Once an atom's zeta values are
  written it runs B1 to B7 for each kept pair, one pair every second cycle. A
  pair issued in cycle x reads zeta at x, T2 at x+2, T3 at x+8 and banks 1 to
  3 at x+12, and its kappa and rho are written at x+18.

Force accumulator (``force_accumulator``)
  Keeps one sum of 3 x 48 bits per neighbor of the atom in the force pass, and
  subtracts each lane contribution from its neighbor's sum. The contributions
  enter through one registered port, at most one per cycle, which the lane
  uses in ticks 0 and 1 (ticks 2 and 3 are kept for a second lane). One
  subtractor thus serves the six sums, and consecutive contributions of one
  atom add into the same register with the add and its select closing in one
  cycle.
  When the atom's last contribution has arrived, the sums move to a drain
  buffer, and the accumulator adds each neighbor's sum and then the center's
  (their negated total) into the force banks by read-modify-write. A center
  that is still waiting when the next atom moves goes first. The neighbors'
  indices are read from their pair-vector words into one of two index banks
  once the atom's force block has started. A bank word holds two atoms: group
  (bank set) atom[0], word atom[9:2], half atom[1] in [47:0] or [95:48], one
  bank per axis.

  A read-modify-write reads in one cycle, adds in the next and writes in the
  third. Two of them on one word can be in flight at once, because atoms n and
  n+1 share neighbors and two atoms share each word. We resolve this by
  forwarding: a read of the same word issued in the cycle after the first read
  takes the first one's result from the write stage instead of the SRAM's
  stale word. A bank group that is written in a cycle takes no read in that
  cycle, so a read waits while its group is written. A later read sees the
  written word in the SRAM.

  At frame end the accumulator drains the banks in atom order, one atom per
  cycle, and sends the partial records through a two-entry FIFO. Consecutive
  atoms alternate between the groups, and atoms n and n+2 share a word. The
  slot of a half-0 atom reads the word, sends half 0 and keeps half 1 in a
  register of its group. The slot of the half-1 atom, two cycles later, sends
  the kept half and writes the word as zero without reading it. Each group
  thus takes a read and a write in alternate cycles, and no drain read waits
  for a write. When the last atom lies in half 0, the half-1 slot of its word
  still follows and clears half 0 only. A slot is issued while the FIFO and
  the read stage hold fewer than two records, less the one that leaves the
  FIFO in that cycle.

  After its reset the slice clears all 256 words of every bank (256 cycles,
  with feed_ready low) before it takes a feed.

Slice control (``slice_control``)
  Sequences the feed, the slots, the copies, the bond-order unit and the two
  item streams. An atom's zeta block and force block start at period
  boundaries and last a whole number of periods. The zeta stream runs up to
  LEAD atoms ahead of the force stream, and a force block starts only when the
  atom's pair data are in the force set and its bond order is done. A zeta
  block lasts at least as long as the previous atom's zeta writes, and a force
  block at least as long as the previous atom's bank update (two cycles per
  neighbor and four more). LEAD is derived in section Throughput.

DSP operation (``dsp_mac``)
  The one arithmetic module: a 25-bit pre-adder, a 25 x 18 signed multiply and
  a 48-bit add or accumulate, pipelined for 714 ps. Its four stages are the
  pre-adder, which also registers the nine radix-4 digits of B, the digit rows
  added in carry-save form down to two, their carry-propagate add, and the
  post-adder.

.. include:: plan_arithmetic.rst

Throughput
==========

A four-neighbor atom has 4 pairs, 6 pairs of neighbors and 12 ordered
triplets. The lane takes one zeta item and one force item every four cycles,
each covering two ordered triplets, so every triplet is visited once in each
pass and an atom costs 6 lane-periods, or 24 lane-cycles. The radial steps ride
on four of the atom's force items and add no lane time. A slice thus takes one
atom every 24 cycles, and four slices take one every 6 core cycles while a
frame computes. Atoms with one or two kept neighbors take one period for their
extra item. At two lanes the figures are 12 and 3 cycles while an atom's
position reads split between the two position SRAMs, and 4.5 cycles when its
neighbors cluster on one SRAM (below).

Every other resource of the slice stays within the 24 cycles of an atom:

===================================  ==========================================  ============
resource                             use per four-neighbor atom                  cycles of 24
===================================  ==========================================  ============
feed                                 5 records                                   5
pair unit                            4 pairs at 2 cycles each                    8
T0 and T1, each                      2 reads per pair                            8
bond-order unit                      4 pairs at 2 cycles each                    8
T2 and T3, each                      1 read per pair                             4
zeta banks, each                     4 writes, 4 reads                           8
pair-vector SRAMs (two)              4 writes, 4 + 4 copy reads, 4 index reads   16 of 48
zeta accumulator and force           12 contributions each (2 per item)          12
accumulator inputs
force banks, worst group             5 read-modify-writes of one parity          10
===================================  ==========================================  ============

These units were sized for two lanes, where the same cycles fit within the 12
of an atom (16 of 24 for the pair-vector SRAMs), so at one lane none of them is
more than half busy.

At the top, four slices take one atom every 6 cycles between them. Each feed
carries 5 records per 24 cycles, and the distributor reads 5 records from the
position cache and 2 list words per 6 cycles. The two position SRAMs give 6
read slots per 3 cycles, 12 in those 6. The request queues and assembly
buffers were sized for two lanes, which read 5 records per 3 cycles against
the same 6 slots, and they are kept. The reads are issued ahead of the feeds,
and the assembly buffers restore list order. Because atom index bit 1 selects
the SRAM, the reads of one atom spread over both SRAMs unless its neighbors
cluster on one of them (the clustered test case covers that). When every
neighbor index has bit 1 clear, or every one set, one SRAM serves 4.5 of the
five reads of an atom (its four neighbors and every second center), so two
lanes take 4.5 core cycles per four-neighbor atom instead of 3. One lane needs
only 6 cycles per atom and is not slowed.

Zeta lead
---------

The force block of atom n needs kappa and rho of every kept pair of n, so it
must wait for the zeta block of n, the zeta writes and the bond-order unit.
With four-neighbor atoms each stream starts an atom every P cycles (P = 24 at
one lane, 12 at two). From the start of the last period of atom n's zeta
block:

- The zeta sums move out after 22 cycles, and their four bank writes take 4
  more.
- The bond-order unit issues the four pairs in 7 cycles and writes the last
  kappa and rho 18 cycles later.
- The force block can start at the next period boundary, up to 4 cycles
  later.

The last period of a zeta block starts P - 4 cycles after its first, so the
force block of atom n can start no earlier than

    L = (P - 4) + 22 + 4 + 7 + 18 + 4 = P + 51

cycles after its zeta block starts, which is 75 cycles at one lane and 63 at
two. In steady state the two streams are LEAD atoms, or LEAD x P cycles,
apart, so the lane stays busy when LEAD x P >= L:

    LEAD = ceil(L / P) = 4 at one lane, 6 at two.

Slice control derives LEAD from ``LANES`` this way. At one lane the lead of 4
atoms puts 96 cycles between the streams, against a latency of 75 to 81
cycles, where an overlap of one atom would leave 24. The 16 slots hold the 4
atoms between the streams together with the atoms in the pair unit, in the
force block and in the bank update. They were sized for the 6 atoms between
the streams at two lanes and are kept.

Frame times
-----------

Load is limited by the fabric stream and the neighbor SRAM ports, and drain by
the force stream. For a frame of N atoms and W list words:

- Load takes 1 + ceil(N/2) beats at one fabric beat each (800 ps), then
  ceil(W/6) list beats at three core cycles each (2.14 ns), because the two
  single-port neighbor SRAMs take six words in three cycles. The atom FIFO
  fills and the atom port applies back-pressure during the list beats.
- Compute takes 6 cycles per four-neighbor atom, plus the fill of the
  pipeline.
- Drain takes one fabric beat per atom (800 ps, 1.12 core cycles), since the
  force stream is the slowest stage. A slice drains one atom per core cycle,
  and the reduction and the force FIFO are sized so that neither holds it
  back below the fabric rate.

The reduction holds a slice's grant for six core cycles: the ready register,
the slice's input and output registers, the reduction's input register, a
buffer entry and the head register, which the sum frees. It therefore has room
for six records of each slice (five buffer entries and the head register), so
a slice that sends a partial in every cycle always sees ready.

The force FIFO's write side counts an entry as occupied from its write until
the read pointer has come back through the synchronizer. An entry read on the
fabric side holds a new beat that the reader can load at most this much later:

===============================================  ===========  ========
step                                             cycles       ps
===============================================  ===========  ========
read pointer into the core domain                2 core       1,429
ready register                                   1 core       714
reduction take, sum and FIFO write               3 core       2,143
write pointer into the fabric domain             2 fabric     1,600
read register                                    1 fabric     800
total                                                         6,686
===============================================  ===========  ========

That is 8.4 fabric cycles, so reading on every fabric edge takes nine entries
in circulation. The write side also keeps two entries for the reduction's
pipeline, and after a cycle with ready low these stay unused while they are
counted, so the write side needs eleven entries. The next power of two gives
the force FIFO 16 entries.

For the largest frame (N = 1,024, 512 owned atoms with four neighbors, W =
1,024 in two words per atom) this gives:

=======  ==============================================  ==================
phase    derivation                                      core cycles
=======  ==============================================  ==================
load     513 beats x 0.8 ns + 171 beats x 3 cycles       575 + 513 = 1,088
compute  512 atoms x 6 cycles                            3,072 plus fill
drain    1,024 beats x 0.8 ns                            1,147
total                                                    about 5,310
=======  ==============================================  ==================

That is about 10.4 core cycles per owned atom for the whole frame, against 6
while the frame computes. The workload run reports both. ``cycles_per_atom`` is
the slope of COMPUTE_CYCLES between two frames whose added owned atoms all have
four kept neighbors, so the pipeline fill cancels and the slope is the
four-neighbor figure. The added atoms must not mix neighbor counts, because at
one lane a three-neighbor atom after a four-neighbor one costs 12 cycles
against 24. Its three items take three periods, which is also the length of
the previous atom's bank update. At two lanes both atoms cost 12 cycles, since
the three-neighbor atom's two periods wait for that bank update.
A slice starts its first block on a boundary of its free-running four-cycle
tick, so COMPUTE_CYCLES of one frame moves by up to three cycles with the
tick's phase at the first feed record. The workload run therefore sends each
pair of frames four times, holding each frame's last beat with the fabric
clock stopped and starting it again one core period later at each send, so
that each frame meets every phase of the tick once. ``cycles_per_atom`` is the
mean of the four slopes, which has no share of the phase. A single slope reads
5.996 or 6.012 at one lane and 2.996 or 3.012 at two.
``frame_cycles_per_atom`` is FRAME_CYCLES of the last of five larger frames sent
back to back, over its owned atoms. Only ``cycles_per_atom`` has a limit.

Floorplan
=========

The four slices sit 2 x 2 around a north-south spine that holds the top level
and its four SRAMs. A strip along the south edge holds the PLL, the clock root,
APB, reset and scan logic and the south ring station.

Slice outline
-------------

Utilization is the area of standard cells, taps and macros over the core area,
on the placed slice before the clock tree, and must be 63% (the floorplan check
allows 2 points either way). The core area is
set from the synthesized netlist with its scan flops:

    A_core = (1.04 x 1.003 (A_cells + A_scan) + A_sram) / 0.63

where A_cells is the area of the synthesized netlist's cells, taken from their
outlines in the physical views, A_scan the area that the scan flops add, 1.003
the share of the taps (a tap every 25 um of row), and A_sram the 16 SRAMs. Placement adds port buffers, the ``scan_en`` tree and timing repair.
These came to 4.2% of the logic area at one lane and at two, which placed the
first slices at 64.2 to 64.4%, and with the factor 1.04 the placed slices land
at 62.8 to 63.1%. The SRAM sizes are those of their abstract views:

=====================  =====  ================  =========
macro                  count  size (um)         um2
=====================  =====  ================  =========
``fakeram7_256x32``    4      8.36 x 42.0       1,404
``fakeram7_128x64``    4      16.72 x 21.6      1,445
``fakeram_256x128``    8      16.72 x 84.0      11,236
total                  16                       14,085
=====================  =====  ================  =========

The core is made 8.5 um taller than wide (the reason is under Tile outline),
so its width is w = (-8.5 + sqrt(8.5^2 + 4 A_core)) / 2, rounded up to ten
sites (0.54 um), and its height A_core / w rounded up to a row (0.27 um). A
margin of 2.16 um on every side gives the slice outline.

The one-lane die is 210.06 x 218.16 um (45,827 um2), as this rule sized it
from the synthesized RTL of release 1.0 (``runs/2026-12-23-one-lane-build.rst``).
The locked limits hold that area, and the tile's below, as maximum goals on
``die_area_um2``, so the one-lane die keeps this size whatever the synthesized
area, and its cells fill it at the utilization they reach. The present RTL
gives 12,140 um2 of cells and 1,423 um2 of scan flops, so the floorplan stage
expects 64.17%, and the placed slice reads 64.04%
(``runs/2026-12-25-port-repairs.rst``).

The two-lane derivative applies the same rule to its own synthesis
(``runs/2026-12-25-two-lane-drop.rst``). The floorplan stage reads
15,508 um2 of cells, the scan flops add 1,759 um2 and the SRAMs 14,085 um2, so
the core is 221.94 x 229.77 um and the die 226.26 x 234.09 um (52,965 um2).
The placed slice reads 62.75%. The rule does not count the clock tree and the
hold buffers, which brought the routed two-lane core to 66% on the RTL before
the repairs (``runs/2026-12-24-two-lane-layout.rst``).

Inside the slice the SRAMs stand in columns from west to east: zeta banks,
a logic band for the lane, the pair vectors back to back with two force
banks, a band for the accumulator, the other four force banks back to back, a
band for the pair and bond-order units with the ports, and the table SRAMs on
the east edge below the ports. Every pin edge faces a band of its own unit's
logic, never another macro's pins, and back-to-back columns touch only at
their backs. The three bands share what the six SRAM columns leave of the core
width. Only M5 and M6 cross an SRAM, so nets over a macro are kept under about
half of its M6 tracks, and the floorplan is judged at global route.

Tile outline
------------

With a slice outline of w x h:

- Width = 4 + w + 85 + w + 4 = 2w + 93 um. The slices stand 4 um in from the
  west and east edges so that the stream pins can escape along them, and the
  spine is 85 um wide.
- Height = 64 + h + 12 + h + 2.16 = 2h + 78.16 um. The south strip is 64 um,
  the east-west channel between north and south slices is 12 um, and the north
  slices keep the core margin of 2.16 um to the north edge, which has only the
  ring and fabric pins, in the spine.

The die is rounded up to the macro grid (0.432 um in x, 2.16 um in y), and the
slices stand on the routing tracks. The south slices stand on the first
multiple of both the M4 and the M6 pitch above the south strip. The north
slices stand as high as keeps their M4 pins on the tile's M4 tracks within the
12 um channel, and their M6 pins get M6 tracks of their own. Those tracks must
lie at least a quarter pitch off the tile's own M6 tracks, or the router finds
no access to the pins (at one lane they lay 8 nm off at first, and 143 pins had
none), so the north slices step down by the M4 pitch until they do. The west slices
stand at the 4 um inset rounded up to the macro grid, and the east slices
against the spine. With the one-lane slice of 210.06 x 218.16 um and the
two-lane slice of 226.26 x 234.09 um:

==============  =======================================  ===============  ===============
item            rule                                     one lane (um)    two lanes (um)
==============  =======================================  ===============  ===============
die width       2 x 4.0 + 2w + 85.0, to the grid         513.12, 513.22   545.52, 545.62
die height      64.0 + 2h + 12.0 + 2.16, to the grid     514.48, 516.24   546.34, 546.48
slices, y       south, north                             64.128, 294.216  64.128, 310.158
channel         north y - (south y + h)                  11.928           11.940
slices, x       west, east                               4.32, 299.38     4.32, 315.58
slice ports, y  from the slices' port band, 2 um clear   207.7 to 368.8   218.3 to 390.1
==============  =======================================  ===============  ===============

The one-lane die is 513.22 x 516.24 um (264,943 um2), with an aspect of 0.994.
The two-lane die is 545.62 x 546.48 um (298,168 um2), with an aspect of 0.998
(``runs/2026-12-25-two-lane-drop.rst``).

The slice is made 8.5 um taller than wide (h = w + 8.5), which leaves the tile
2.16 um taller than wide before the rounding, 0.4% off square. The
specification allows 10%. With slices about 210 um wide the tile stays within
it for h - w from about -16 to 33 um.

The spine is 85 um wide: the two position-cache SRAMs (2 x 33.25 um) stand
against its sides with their pin edges facing an 18.5 um middle column. From
south to north it holds the neighbor-list SRAMs (20.33 x 166.6 um, below the
slices' port band), the distributor, reduction and feed stations at the
center, the position-cache SRAMs (above the port band) and the north ring
station. The spine's SRAMs stay 2 um clear of the port band, so the port wires
reach the spine logic directly. The ring's 513 nets run on M7 over the spine,
where 85 um holds 1,328 M7 tracks.

Placement regions hold the ring stations where the ring passes. The north
station's region takes the whole spine width from 10 um above the position
cache to the die's top core margin. With 2 um above the cache, the station's
cells packed against the SRAMs' top edge and global routing overflowed there
by 45 tracks. The south station's region is the middle column of the south
strip, between the neighbor-list SRAMs. Without regions the north station was
placed in the south strip, so the ring's first segment ran the whole height
of the tile.

The south strip is 64 um high: the PLL's 8 um inset, its 40 um height and its
8 um keep-out take 56 um, and the 8 um above carry the bypass mux and the start
of the clock trunk south of the southwest slice.

Slice orientation is R0 (sw), MX (nw), MY (se) and R180 (ne). The slice's ports
and clock pin sit on its east edge, in the third nearest the tile center (the
north third at R0), so all four port groups and clock pins meet at the spine
center.

Atom port and atom FIFO
-----------------------

The atom port's register, frame gate and ready flop stand in the west channel
within 60 um of the atom pins, held by a region. The atom FIFO stands in the
spine's middle column between the two neighbor-list SRAMs, in a region 39.6 x
80 um whose top edge lies 60 um below the slices' port band. The region is
clear of the west slices' port wires, which enter the spine at the mouth of
the west channel. A region holds a module's named registers and the gates
that drive only them, since synthesis names no gate. The last 24 um of the
west channel before the spine holds no cells, so the port's 257 wires keep to
the channel's upper layers into the spine.

The force FIFO's 16 entries stand in the same middle column, in a region
39.6 x 80 um from 20 um south of the channels' centre line, and its read side
reaches the force pins through the east channel. The spine's outer strips stay
free for the slices' port wiring, and the first 24 um of the east channel holds
no cells either. Left to the placer, the FIFO spread from the south strip into
the east channel and missed the force port's input budget. The regions tried
are in ``runs/2026-12-25-port-repairs.rst``.

The region is 80 um tall so that the FIFO's storage flops and their clock
leaves are spread far enough for the static drop. At 60 um the ground rail
read 2.730% at the region's northeast corner against the tile's 2.6% share,
and at 80 um it reads about 2.2% (``runs/2026-12-24-atom-fifo-drop.rst``).
The tree builder left the FIFO's clock leaf buffers on the region's edge, up
to 46 um from their registers, and their clock slew exceeded 60 ps at the
typical corner. A leaf buffer more than 15 um from the centre of its sinks is
moved there, and clock and scan-enable buffers whose loads all lie in one
region join its group, since the legalizer keeps other cells out of a region.

Release 1.0 had no region for the atom FIFO, whose cells spread from x 68 to
248 um in the west channel. Its input paths fanned out from the pins to 2,048
storage flops, so a region at the spine missed the input budget by 108 ps,
and the channel could not hold the FIFO compactly. The register stage at the
pins (section Atom port) removes that path. The regions tried on the way to
this floorplan are in ``runs/2026-12-23-registered-atom-port.rst``.

PLL
---

The PLL (30 x 40 um, pins on its north side) is placed at the southwest corner
at (8, 8) um, R0, so that its 8 um keep-out (0 to 46 um east, 0 to 56 um north)
lies inside the die. The keep-out has no cells and no rows. It is blocked on M1
to M7 except for a slot above the PLL's signal pins, which ends at the PLL, so
that only its own nets pass. The core grid is kept out of it on every layer.

Pins
----

Edge pins are placed in bit order so that buses run straight to the spine.

=====  ============================================================  =====  ==============================================
edge   ports                                                         pins   placement
=====  ============================================================  =====  ==============================================
west   atom stream                                                   258    on M4 and M6 alternately, two tracks apart,
                                                                            centered on the west channel
east   force stream                                                  258    as the west edge, on the east channel
north  ring in, fabric_clk, fabric_rst_n, ring_rst_n                 516    ring on M7 two tracks apart (65.5 um) at the
                                                                            spine center, clock and resets on M5
south  ring out                                                      513    on M7 at the spine center
south  pll_ref_clk, core_rst_n, test_mode, scan_en, APB, scan        135    on M5, ten tracks apart, from 4 um east of the
       chains 0 to 15 and 32 to 39                                          keep-out, reference nearest the PLL
south  scan chains 16 to 31                                          32     on M5, centered east of the spine
=====  ============================================================  =====  ==============================================

A stream pin row spans 16.4 um on M6 (129 pins at 0.128 um), more than the
12 um channel, so the 4 um inset between slice and die edge carries the outer
pins into the channel.

Clocks
======

================  ===========================================  ======  ==================  =====
clock             source                                       period  setup uncertainty   hold
================  ===========================================  ======  ==================  =====
``core_clk``      ``u_pll/clk_out``, through the bypass mux    714 ps  21.5 ps             10 ps
``fabric_clk``    port ``fabric_clk``                          800 ps  24 ps               10 ps
``apb_clk``       port ``apb_pclk``                            10 ns   300 ps              10 ps
``ref_clk``       port ``pll_ref_clk``                         10 ns   300 ps              10 ps
================  ===========================================  ======  ==================  =====

Setup uncertainty is 3% of each period, and the 12 ps PLL jitter is counted
inside the core clock's. Core, fabric and APB are mutually asynchronous, and
every crossing goes through a synchronizer. The core clock is defined at the
PLL output pin, so its insertion counts from there.

Core tree
---------

The core clock leaves the PLL's north side and passes the bypass mux just north
of the keep-out. From there it runs as a trunk of five placed BUFx24 buffers
(SLVT) on M6 and M7 with double width and spacing, one by the mux and then one
every 130 um, east along the south strip and north up the spine's middle column
to the tap between the four slice clock pins. At the tap one BUFx16f drives
each slice clock pin over a wire of equal length, since the slices stand
mirrored about it. The buffer by the mux is needed because the mux cell cannot
drive a trunk stage alone (71 ps with a 107 ps slew over 60 um), and the long
stages save buffer delays. Together they brought the slice clock pins from 370
to 259 ps by the flow's estimate on the two-lane tile.

The top's own core tree hangs behind a line of small buffers at the tap. Its
registers are thus clocked at the slices' register latency, which the flow
reads from the slice's views (247 ps behind the slice pin on the two-lane
slice), and not at the spine center, because a register clocked at the
spine center would run ahead of the slices' registers by that much and fail hold on
the feeds. The spine's SRAM clock pins hang on this tree with a buffer each.
Boundary budgets count from the mean register clock arrival on each side, so
each side owns half of the period (357 ps) at all four placements, and no
clock step appears at the boundary.

Inside the slice the tree has SLVT buffers (BUFx24 at the root, BUFx16f and
BUFx12f below), a slew aim of 70 ps and leaf groups of 30 registers. Every
clock gate is an SLVT ICGx4 and is copied, with the same enables, once for
each group of at most 30 registers within 30 um, so that no gate has a tree of
its own below it (on the two-lane slice the 100 gates of the RTL became 939).
The SRAM clock pins are taken off before the build, and each gets a buffer of
its own at leaf level. The slice clock pin sits at the inner end of the port band.

The insertion shares are given below with the figures measured on the routed
one-lane levels, at the slow corner with derates and extracted wires
(``make check-insertion``, ``runs/2026-12-25-port-repairs.rst``). They are
estimates, since the trees reach SRAM clock pins and their loads come from the
SRAMs' abstract views.

=================================  ======  ==============  ===================
insertion share                    budget  one lane        two lanes
=================================  ======  ==============  ===================
PLL output to slice clock pin      320 ps  286.0-302.8 ps  301.1-308.6 ps
slice clock pin to its registers   300 ps  296.5 ps        285.5 ps
margin                             30 ps   50.7 ps         55.9 ps
latest core register, limit        650 ps  599.3 ps        616.7 ps
skew across slices                 120 ps  16.8 ps         7.5 ps
=================================  ======  ==============  ===================

The two-lane figures are those of the derivative's routed levels
(``runs/2026-12-24-two-lane-layout.rst``). Its slice is 14 um wider and taller,
so the trunk and the four branches are longer and the tree inside the slice
has more registers to reach. The shares still hold, with 11.4 and 14.5 ps in
hand, so the split stays 320 and 300 ps at both lane counts. The latest
register is again one of the top's (a position-cache SRAM's clock pin), 33.3
ps inside the 650 ps limit. With the bump array from 20 um the same routed
tile read 291.7 to 296.5 ps at the slice pins and 600.2 ps in all. The first cut gave the slice
280 ps and kept 50 ps in hand. The first one-lane slice measured 280.2 ps
(``runs/2026-12-23-one-lane-build.rst``), so the split was set from measured
figures: 320 ps to the slice pin and 300 ps inside the slice, which keeps 30 ps
of the 650 ps limit in hand. On the present one-lane levels the latest
register is inside the southwest slice, at 302.8 + 296.5 = 599.3 ps, and the
slice's own share has 3.5 ps in hand. Before routing, the check priced every clock net as one M5 wire and
read 698.7 ps on the two-lane tile (``runs/2026-12-22-tile-first-clock-tree.rst``).

Fabric and APB trees
--------------------

``fabric_clk`` runs from its north pin down the spine to the ring stations and
the FIFO ends. All fabric port registers stay within 40 ps (5% of the period)
of the mean arrival over every fabric register, from which the port budgets
count. The tree builder balances all fabric sinks together, and the atom
FIFO's 2,048 storage flops hold the mean above most port registers, so after
the tree a leaf whose port registers arrive more than half a delay step early
gets a delay buffer (about 13 ps) in front of them, in up to four rounds.
``apb_clk`` drives the APB slave and the PLL control in the south strip.

Resets
======

Each domain has its own reset pin, asserted asynchronously and released
through a ``reset_sync`` of that domain, which asserts its output at once and
releases it two clock edges after the pin. Every other flop takes the
synchronized reset as a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Only a domain's own reset asserts at once, since all of that
domain's logic is then reset together.

A reset from another domain must not change a live flop's data input within
its setup time, so it reaches a domain only through a synchronizer of that
domain. A ``reset_sync`` of the receiving domain catches the pin, which keeps a
pulse of any length for two edges, and a two-flop ``sync_cell`` behind it
brings it in. No logic but that ``sync_cell`` sees the caught reset, so the
foreign reset asserts on the receiving clock on the second edge after the pin
falls, and releases on the fourth after it rises (two edges in the
``reset_sync``, two in the ``sync_cell``). The port outputs (atom_in_ready,
force_out_valid) are flops that this synchronized reset clears on the next
edge, the third after the pin, whether or not the core clock runs, so a beat
can still move on the first three edges and none from the fourth. Two
crossings catch another domain's synchronized reset instead of its pin, the
APB reset at the core half of the APB handshake and the held core reset at the
APB side (below). Both assert with their pin, so these crossings still assert
on the second edge after the pin falls, but they release on the fourth edge
after that synchronized reset ends.

Each FIFO half takes its own domain's reset and the other domain's
synchronized reset. On the first edge of either, the half closes its port
(ready or valid low, no write or read), and on the next edge it clears its
pointers. The pointers take no reset directly, so an asynchronous own reset
never reaches the Gray bits that the other half samples. The clear comes at
least a full cycle after the reset pin fell, and the pointer and the reset
pass equal two-flop synchronizers, so the other half sees the cleared pointer
no earlier than the reset and is shut by then.

The halves reopen through a four-phase handshake, the write half leading. The
write half raises a request once it has seen the acknowledge low, the read
half answers once it is out of reset, the write half opens and drops the
request once it is out of reset too, and the read half opens when it sees the
request low. Both halves are thus closed with cleared pointers at one time,
and neither opens while the other is in reset, whichever domain was reset and
however the clocks compare, except that a read half whose write domain is
reset with its clock stopped in the middle of the handshake can open on the
request left from before that reset. Its pointers are then equal, so it reads
nothing, and it starts again on the write half's next request. A half counts a handshake flag only from its third
edge after its clear, when the flag's synchronizer holds no older value. A
reset of the other domain restarts an open half, but only holds a half in the
middle of the handshake, because the other half may already have finished its
part. An open read half that sees a new request restarts as well.

The write half also restarts when it sees a reset of the read domain while the
acknowledge is high. The read half's clock may stop before its reset has
cleared the acknowledge (the core clock on loss of lock, a stopped fabric
clock), and the write half's view of that reset can end before the read half's
next edge, so the old acknowledge must not count. Once restarted, the write half
raises its request only after it has seen the acknowledge low. A read half that
had already answered after its reset sees the request fall, opens, and restarts
on the new request.

The core reset is also asserted while the PLL is unlocked, except in
``test_mode``. The PLL holds its output low until lock, so the core sees no
edge then, and the unlocked condition enters the synchronizers asynchronously
like a reset pin. After the synchronized release the core reset stays asserted
for 16 more core cycles, so that every synchronous reset in the core takes
effect.

The PLL control sees ``core_rst_n`` through a synchronizer too, and disables
the PLL only on the third APB edge after the pin falls, while the core's own
reset would end about 13 ns after a short pulse. The core reset in the core
and APB domains is therefore also held while the PLL control's view of the pin
is low and while its sequence runs. The fabric side takes the pin and lock
alone, so that no APB register reaches a fabric flop, and its FIFO halves wait
for the core's halves in any case. The sequence keeps enable low for six APB cycles, within which
the PLL must drop lock (the model drops it at once). These terms only
prolong a reset that the pin has started, so the core reset still asserts at
once and only from the pin or lock. A short pulse thus keeps the core in reset
until the PLL has locked again, at most 400 ns after the pin rises with the
PLL model.

What a reset of one domain alone does:

``fabric_rst_n``
  Resets both halves of both FIFOs and aborts the frame: the core's load,
  compute and drain state, the distributor, the reduction and the slices are
  reset (the slices' reset is the core reset or the frame abort), and the
  slices clear their force banks before the next frame. The PLL, the function
  tables, the APB registers and the frame counters are untouched, and a table
  write in progress is completed (below). The source restarts with a header
  and the whole frame, and the receiver of the force stream discards the
  partial frame.
``core_rst_n`` (or loss of lock)
  Resets the core domain, both halves of both FIFOs and both halves of the
  APB handshake. The PLL control runs its reset sequence, below. The ring
  stations and the APB-domain registers are untouched. The function tables in
  the slices' SRAMs and registers keep their contents, since they have no
  reset. The APB domain catches the core reset after its 16-cycle hold, so
  STATUS[1] and the APB half of the handshake release four APB edges after
  the core, at any core clock rate and without a flag that a stopped core
  clock could leave stale.
``apb_presetn``
  Resets the APB slave and both halves of the APB handshake. The PLL control is
  not reset by it, so the core keeps running and a frame in progress completes.
  The core half catches the slave's synchronized reset rather than the pin, so
  it leaves reset four core edges after the slave, which has cleared its
  request by then. An abandoned access is thus never carried out after the
  reset, however short the pulse and even while ``apb_pclk`` is stopped.
``ring_rst_n``
  Resets the two ring stations only. The fabric streams and the core go on.

Table writes and a frame abort
------------------------------

A frame abort must not lose a table write that PREADY has already reported as
queued. The distributor therefore keeps the record of a table write, and which
feeds still owe it, in state that only the core reset clears. A frame abort
(``fabric_rst_n``) at any time from the take until the write is complete arms
all four feeds again, because a record sent just before the abort is flushed
from the slice's port register. Writing an entry twice is harmless. The feeds
send the record again once their slices have cleared their force banks and
raised feed_ready, and the write then completes as it does without an abort.
PREADY still means that the write is queued on all four feeds.

PLL control
-----------

The PLL control (enable and dividers) lives on ``apb_clk`` and is reset by the
``core_rst_n`` pin alone, synchronized into ``apb_clk``. It is not reset by a
loss of lock, which would lock it out, nor by the APB reset, which would stop
the core. Its reset runs a fixed sequence:

#. The first APB edge that sees the synchronized reset, the third after the
   pin falls, clears enable. The dividers keep their values.
#. Two APB cycles after the synchronized reset ends, with enable known to be
   low, the dividers take their defaults (refdiv 1, fbdiv 14, postdiv /1).
#. Four APB cycles later enable rises by itself, and the PLL starts to lock.

The sequence runs to its end after any reset pulse, however short, and
PLL_CTRL writes are refused while it runs, so the dividers never change while
the PLL is enabled. Divider writes while enabled are refused as well. In
``test_mode`` enable is forced low and lock is taken out of the core reset.

Modes
=====

==========  ===========  =========  ====================================================
mode        test_mode    scan_en    clocks
==========  ===========  =========  ====================================================
``func``    0            0          core from the PLL, fabric, APB and reference
``shift``   1            1          core tree from ``pll_ref_clk`` through the bypass
                                    mux, fabric and APB driven by the tester, all 10 ns
==========  ===========  =========  ====================================================

The bypass mux (``clock_mux``, select = ``test_mode``) sits at the PLL output,
so in ``shift`` the whole core tree runs from the reference. Clock gates
(``clock_gate``) take ``scan_en`` on their test enable, so every gated flop
shifts. Both modes are timed at both levels.

Scan
====

Scan is full: every functional flop is a mux-scan flop on a chain, and chains
stay within one clock domain, so no lockup latches are needed. Chains are
stitched by location after placement, and ``scan_en`` has its own buffer tree.

=======  ================  ===========
chains   owner             domain
=======  ================  ===========
0-7      ``u_slice_sw``    core
8-15     ``u_slice_nw``    core
16-23    ``u_slice_se``    core
24-31    ``u_slice_ne``    core
32-36    top level         core
37-38    top level         fabric
39       top level         APB
=======  ================  ===========

Each slice has 8 chains on its own scan ports, and the tile connects them to
chains 0 to 31 in the order above. The top level's chains must be no longer
than the slice's longest, so the slices' chains set the shift time of every
pattern. The core domain takes five chains, the fabric domain two and the APB
domain one, and the ring stations are on the fabric chains. The flops
of the reset synchronizers have an asynchronous set or clear and no scan
version, so they stay off the chains.

The flops of each domain are ordered along a serpentine over horizontal bands
(west to east, then back) and cut into chains of equal length, so each chain
keeps to a stripe of its block. No chain ends on the first stage of a
synchronizer, because a capture into that stage can be metastable and a
following stage gives it a cycle to settle before the tester compares it. The
stitching therefore moves to the end of each chain its last flop whose data
input comes neither from another domain nor from a macro. The scan flops have
only an inverting output, so every stage inverts the shifted bit.

Power grid and IR drop
======================

The slice grid has rails on M1 and M2 and straps on M5 and M6 (a VDD and VSS
pair every 5.4 um). The M6 straps are the slice's supply pins, where the tile's
grid lands. M5 straps over each SRAM join its M4 supply pins.

The tile grid repeats the slice's layers where top-level cells sit and adds M7
straps to reach the slices' M6 pins: 0.544 um wide every 10.8 um over the spine
and the south strip, and 0.608 um wide every 2.7 um over the slices, where only
a few top-level nets cross. Sign-off's drop analysis feeds a slice's current in
at one point of each M6 pin, on the slice's centre line, so each net's drop
grows with the pin length from that line to its nearest M7 strap. The one-lane
slice keeps the strap phase with which it was signed off (VSS 0.23 um and VDD
0.93 um from the line). On the two-lane slice the two straps of a pair stand
0.096 um apart and one pair is centred on the line, so both nets lie 0.352 um
from it (``runs/2026-12-25-two-lane-drop.rst``). M8 and M9 straps 2 um wide alternate VSS and VDD, a
pair every 6.154 um (80/13 um). Bumps are on a 40 um pitch (centers at
20 + 40k um from the die corner, 169 of them on a tile of about 515 um) with
VDD and VSS alternating. Under every 16 um pad lie three M9 straps of one net
and two of the other, and since 40 um is six and a half pairs, the net with
three changes from one bump column to the next. Each bump feeds the M9 straps
of its net under its pad every 2 um, so the feed is as wide as the pad. The PLL
has its own VDDPLL and VSSPLL pins on M8, its own M9 straps and two dedicated
bumps, and the core grid is cut back around its keep-out on every layer.

The array starts 20 um in from the die's southwest corner wherever its last
pads stay within the die. The two-lane die (545.62 x 546.48 um) gains a 14th
column and row, whose pads at 540 um would stand past its edge, so there the
array is centered on each axis instead (from 12.808 and 13.240 um, 196 bumps),
and the M8 and M9 straps move with it. The centered array also meets the west
and east slices, which are mirrored, at the same phase; started at 20 um it
crossed them at phases 22 um apart, and the west slices' drop was 4 to 7 mV
above the east ones' (``runs/2026-12-24-two-lane-layout.rst``).

Static IR drop is shared between the levels, since their drops add:

==========  ===========  =========  ==========================================
rail        share        at 0.7 V   how it is held
==========  ===========  =========  ==========================================
VDD, VSS    0.4% slice   2.8 mV     sign-off at the slice, fed at its M6 pins
VDD, VSS    2.6% tile    18.2 mV    sign-off at the tile
VDD, VSS    3% total                sum of the two
VDDPLL      2%           14 mV      own script, from sign-off's figures for
                                    VDDPLL and VSSPLL
==========  ===========  =========  ==========================================

The first split was 0.5% for the slice and 2.5% for the tile. The two-lane
slice read 0.314% (``runs/2026-12-23-slice-signoff-4.rst``) and, on an earlier
run on the same grid, 0.361% (``runs/2026-12-22-slice-signoff-3.rst``), so
0.1% moved to the tile. The split is checked against the one-lane slice's own
sign-off power and drop, and the one-lane figures are given in the sign-off
records. The present one-lane levels read 0.352% and 2.406%, 2.758% together
(``runs/2026-12-25-port-repairs.rst``). The derivative keeps the same split. Its slice read 0.314% on the
RTL before the repairs, and its tile on the repaired RTL reads VDD 2.433% and
VSS 2.400% with the pairs centred on the slices' centre lines
(``runs/2026-12-25-two-lane-drop.rst``). The slice's drop has not been measured
again on the repaired RTL.

Sign-off analyses the drop at the typical corner (0.7 V). It applies one limit
to every net of a level, so the PLL rail is held to its own 2% by the
project's script. The analysis counts 3 mW per SRAM (68 SRAMs, 204 mW) and
4 mW for the PLL, which carries about 6 mA on its own bumps.

Layers
======

=====  =========  ===============================================================
level  signals    supplies
=====  =========  ===============================================================
slice  M1 to M6   M1, M2, M5 and M6
tile   M1 to M7   M8 and M9, M7 straps down to the slices, and the slice's layers
                  where top-level cells sit
=====  =========  ===============================================================

Targets
=======

The targets apply at SS, 0.63 V, 100 C, and hold timing is also met at FF.
Figures that rest on the SRAMs' typical-only views are estimates.

=============================================  =====================================  ========================================================================================
target                                         limit                                  measured by
=============================================  =====================================  ========================================================================================
core clock, from the PLL                       1.4 GHz (714 ps)                       sign-off timing, ``func``, both levels
fabric clock                                   1.25 GHz (800 ps)                      sign-off timing, ``func``
APB clock, PLL reference                       100 MHz (10 ns)                        sign-off timing, ``func``
scan shift                                     100 MHz (10 ns), every clock           sign-off timing, ``shift``, both levels
setup uncertainty                              3% of each period, PLL jitter inside   sign-off, constraints against the limits
hold uncertainty                               10 ps                                  sign-off, constraints against the limits
atom stream in, force_out_ready in             360 ps                                 sign-off port budgets
atom_in_ready out, force stream out            320 ps                                 sign-off port budgets
ring in and out                                400 ps                                 sign-off port budgets
APB in and out                                 4 ns                                   sign-off port budgets
every port in ``shift``                        4 ns                                   sign-off port budgets
port drivers and loads                         BUFx4_ASAP7_75t_R, 5 fF                sign-off port budgets
slice boundary                                 357 ps each way from mean arrival      slice sign-off port budgets
ring latency, north pin to south pin           at most 3 fabric cycles                ring checker in every bench run
modes                                          ``func`` and ``shift``                 sign-off timing in both modes
full scan and clock gating                     every functional flop on a chain       ``scripts/scan_shift.py`` (``make check-scan-shift``), ``scripts/check_floorplan.tcl``
core clock insertion from ``u_pll/clk_out``    650 ps (shares 320 and 300 ps)         ``scripts/clock_insertion.tcl`` (``make check-insertion``)
skew across slices                             120 ps                                 ``scripts/clock_insertion.tcl`` (``make check-skew``)
slice utilization                              63%                                    ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
triplet lanes in the placed slice              the configuration's (1, or 2 for two)  ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
die area, slice and tile                       the outlines of section Floorplan      sign-off goal ``die_area_um2``
channels between slices                        12 um                                  ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
tile aspect                                    within 10% of square                   ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
PLL keep-out                                   8 um, no cells, no M1 to M7 routing    ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
routing layers                                 slice M1 to M6, tile M1 to M7,         sign-off, ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
                                               M8 and M9 for power
static IR drop, core rails                     0.4% slice, 2.6% tile (3% in all)      sign-off ir at each level
static IR drop, PLL rail                       2%                                     ``scripts/pll_rail.py`` (``make check-pll-rail``)
SRAM power for the IR analysis                 3 mW each, PLL 4 mW                    sign-off power settings
SLVT share                                     35% of cells                           ``scripts/slvt_share.py`` (``make check-slvt``)
throughput, one lane                           6.0 core cycles per atom               ``+test=workload`` (``cycles_per_atom``)
flat timing across both levels                 no negative slack                      ``scripts/flat_timing.tcl`` (``make flat-timing``)
no unknown control output after reset          none                                   ``scripts/fourstate.py`` (``make check-fourstate``)
DRC, LVS, antennas                             no class beyond a stock block's        sign-off
=============================================  =====================================  ========================================================================================
