===========================
Wetherby-FPT tile interface
===========================

The tile is seen through two 256-bit streams on ``fabric_clk`` (atoms in on
the west edge, forces out on the east edge), the neighbor tiles' 512-bit
position ring from north to south, an APB3 slave on ``apb_pclk`` that also
loads the function tables, the PLL reference and core reset, and the test
ports. This note gives what a testbench needs to check them. The record and
beat formats are in the Wetherby-FPT tile specification, section Records and
beats, and the arithmetic behind every force bit is in the sections that
follow it.

Tile ports
==========

Budgets are the external delay on the port, counted from the mean clock
arrival at the tile's port registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF. In ``shift`` every port has
4 ns each way.

Atom stream (west edge)
-----------------------

=================  ===  =====  ============  ===========
port               dir  width  clock         budget
=================  ===  =====  ============  ===========
``atom_in_valid``  in   1      fabric_clk    360 ps
``atom_in_data``   in   256    fabric_clk    360 ps
``atom_in_ready``  out  1      fabric_clk    320 ps
=================  ===  =====  ============  ===========

Force stream (east edge)
------------------------

===================  ===  =====  ============  ===========
port                 dir  width  clock         budget
===================  ===  =====  ============  ===========
``force_out_valid``  out  1      fabric_clk    320 ps
``force_out_data``   out  256    fabric_clk    320 ps
``force_out_ready``  in   1      fabric_clk    360 ps
===================  ===  =====  ============  ===========

Position ring (in on the north edge, out on the south edge)
-----------------------------------------------------------

==================  ===  =====  ============  ===========
port                dir  width  clock         budget
==================  ===  =====  ============  ===========
``ring_in_valid``   in   1      fabric_clk    400 ps
``ring_in_data``    in   512    fabric_clk    400 ps
``ring_out_valid``  out  1      fabric_clk    400 ps
``ring_out_data``   out  512    fabric_clk    400 ps
==================  ===  =====  ============  ===========

APB (south edge)
----------------

==================  ===  =====  ============  ===========
port                dir  width  clock         budget
==================  ===  =====  ============  ===========
``apb_pclk``        in   1      clock         10 ns
``apb_presetn``     in   1      asynchronous
``apb_psel``        in   1      apb_clk       4 ns
``apb_penable``     in   1      apb_clk       4 ns
``apb_pwrite``      in   1      apb_clk       4 ns
``apb_paddr``       in   12     apb_clk       4 ns
``apb_pwdata``      in   32     apb_clk       4 ns
``apb_prdata``      out  32     apb_clk       4 ns
``apb_pready``      out  1      apb_clk       4 ns
``apb_pslverr``     out  1      apb_clk       4 ns
==================  ===  =====  ============  ===========

Clocks, resets and test (north and south edges)
-----------------------------------------------

================  ===  =====  ============  =====  ==========================================
port              dir  width  clock         edge   use
================  ===  =====  ============  =====  ==========================================
``fabric_clk``    in   1      clock         north  800 ps
``fabric_rst_n``  in   1      asynchronous  north  fabric reset, aborts the frame
``ring_rst_n``    in   1      asynchronous  north  ring stations only
``pll_ref_clk``   in   1      clock         south  10 ns, PLL reference and shift clock
``core_rst_n``    in   1      asynchronous  south  core reset and PLL control
``test_mode``     in   1      static        south  1 in ``shift``, selects the reference
``scan_en``       in   1      static        south  1 in ``shift``
``scan_in``       in   40     per chain     south  chain inputs, 4 ns in ``shift``
``scan_out``      out  40     per chain     south  chain outputs, 4 ns in ``shift``
================  ===  =====  ============  =====  ==========================================

Chains 0 to 36 shift on the core clock (from ``pll_ref_clk`` in ``shift``),
chains 37 and 38 on ``fabric_clk`` and chain 39 on ``apb_pclk``. The port
order in the module header is the order of the tables above: fabric clock and
resets, atom stream, force stream, ring, APB, PLL reference and core reset,
test.

``fabric_clk`` and ``apb_pclk`` may stop and restart at any time, and the tile
resumes. ``pll_ref_clk`` must run while the PLL is enabled.

Slice ports
===========

The slice's boundary signals are registered on both sides, so each side owns
half of the 714 ps period (357 ps), counted from the mean register clock
arrival, at all four placements. The ports lie on the slice's east edge in the
third nearest the tile center.

=================  ===  =====  =========  ======================================
port               dir  width  clock      budget
=================  ===  =====  =========  ======================================
``core_clk``       in   1      clock      714 ps
``core_rst_n``     in   1      core_clk   357 ps, synchronous, active low
``feed_valid``     in   1      core_clk   357 ps
``feed_data``      in   128    core_clk   357 ps
``feed_ready``     out  1      core_clk   357 ps
``partial_valid``  out  1      core_clk   357 ps
``partial_data``   out  160    core_clk   357 ps
``partial_ready``  in   1      core_clk   357 ps
``test_mode``      in   1      static
``scan_en``        in   1      static
``scan_in``        in   8      core_clk   357 ps
``scan_out``       out  8      core_clk   357 ps
=================  ===  =====  =========  ======================================

The slice's ``core_rst_n`` is the tile's core reset or a frame abort, already
synchronized to ``core_clk``. The slice has no parameters. Its lane count,
``LANES`` in the package ``lane_count_pkg``, is 1.

Both record ports (feed into the slice, partials out of it) use a registered
grant, because both sides register every boundary signal:

- Every cycle with valid high carries one record, and the receiver takes it
  whatever its ready is in that cycle.
- The sender may send one record in cycle t only if ready was high in cycle
  t-2, and at most one record for each cycle of ready.
- The receiver raises ready only while it has room for every record that its
  earlier ready cycles still allow.

The feed carries the records of the Wetherby-FPT tile specification, section
Records and beats: table writes between frames, then for each owned atom of
the slice its center record and its neighbor records in list order, then one
frame-end record. The slice answers the frame-end record with atom_count
partial records, atoms 0 to atom_count-1 in order.

Streams
=======

A beat moves on a rising edge of ``fabric_clk`` on which valid and ready are
both high. The tile's ready and valid outputs come from flops, so they never
depend on the other side's signals in the same cycle, and they change only on
a rising edge of ``fabric_clk``. The tile keeps ``force_out_valid`` high and
``force_out_data`` stable until the beat is taken. The source may raise or drop
``atom_in_valid`` at any edge, and a beat counts only when it is taken.

Every edge count in this note names the edge that samples a beat or an
access, not the edge on which an output changes. A beat is counted on the edge
that takes it, and an APB access on the edge of its setup phase. An output that
a flop changes on edge n is thus first seen on edge n+1, and "ready is high on
edge n" means that a beat offered then is taken on edge n.

Atom stream
-----------

A frame is a header beat, then ceil(atom_count/2) atom beats, then
ceil(list_words/6) list beats, with no gap rule between them. The header must
have atom_count 1 to 1,024, owned_count 0 to atom_count and list_words 1 to
4,096, and the lists must give every owned atom at least one word, ending in a
word with last set. A frame outside these rules has no defined result until a
fabric reset.

After the last beat of a frame ``atom_in_ready`` is low from the next edge on
and stays low until that frame's last force beat has been taken at the force
port. It is still low on the first fabric edge after the edge that takes that
beat and high on the second, so the next header can be taken from the second
edge, unless a reset comes between. The port also applies
back-pressure while fewer than three entries of the atom FIFO are free, which
happens during the list beats because the neighbor SRAMs take six words in
three core cycles. While ``atom_in_ready`` stays high the port takes one beat
on every fabric edge, for any length of burst.

The port takes each beat into a register at the west pins, which adds one
fabric cycle to the stream's latency, and the register keeps only beats that
were taken. A beat that the source holds with ``atom_in_valid`` high while
``atom_in_ready`` is low is taken once, on the edge where ready is high.

Force stream
------------

A frame gives exactly atom_count beats, atoms 0 to atom_count-1 in order, halo
atoms included, with bit 154 set on the last. Bit 155, the frame error, is the
same on every beat of a frame. Bits [255:156] are zero. The sink may hold
``force_out_ready`` low for any time. The tile then holds its drain, and the
next frame's header is not taken until the drain completes.

The frame error is set when a neighbor entry's index is at least atom_count
(the entry is dropped) or when a center has more than six kept neighbors (the
pairs beyond the sixth are dropped). The forces are still those of the kept
pairs.

Position ring
-------------

``ring_out_valid`` and ``ring_out_data`` repeat ``ring_in_valid`` and
``ring_in_data`` two fabric cycles later. There is no back-pressure. The data
bits have no reset and follow the input whatever the valid, so only beats with
valid high count. The ring is independent of the frame, of the APB and of
every reset but ``ring_rst_n``.

APB registers
=============

The slave follows APB3 with 32-bit data, word addresses and no byte strobes.
A transfer is recognized at its setup phase. Registers in the APB domain (ID,
STATUS, PLL_CTRL) and every error given at the setup phase complete without
wait states. Core registers cross to the core through a handshake, and an
access to one, a TABLE_DATA_HI write with nothing ahead of it included,
completes with four wait states at the rated clocks (PREADY low meanwhile). A
TABLE_DATA_HI write completes once the entry is queued on the feeds, which
takes longer while an earlier table write or a frame end is still being sent
(Table load).

=======  ==================  ======  ===========  ===========  ====================================================
address  register            domain  access       reset        fields
=======  ==================  ======  ===========  ===========  ====================================================
0x000    ID                  APB     RO           5446_0001    [31:0] identity
0x004    STATUS              APB     RO           live         [0] pll_lock, [1] core_in_reset, [2] fabric_in_reset,
                                                               [3] frame error of the last completed frame
0x008    PLL_CTRL            APB     RW           0000_0E11    [0] enable, [7:4] refdiv, [13:8] fbdiv,
                                                  after the    [17:16] postdiv (2^postdiv)
                                                  sequence
0x010    FRAME_CYCLES        core    RO           0            core cycles of the last completed frame, from its
                                                               header to its last force beat into the FIFO
                                                               (Frame counters)
0x014    COMPUTE_CYCLES      core    RO           0            core cycles of the last completed frame, from its
                                                               first feed record to the last slice's first partial
                                                               record, which follows that slice's last bank write
                                                               (Frame counters)
0x018    FRAME_COUNT         core    RO           0            frames completed since the core reset
0x020    TABLE_SELECT        core    RW           0            [6:0] entry, [10:8] table
0x024    TABLE_DATA_LO       core    RW           0            data[31:0] of the next table write
0x028    TABLE_DATA_HI       core    WO           none         data[63:32], the write sends the table write
=======  ==================  ======  ===========  ===========  ====================================================

Bits not listed read as zero and are ignored on writes. A STATUS read whose
setup is on the third APB edge after a frame's last force beat is taken, or
later, shows that frame's error in STATUS[3]. The reset values of the core
registers are set by the core reset. TABLE_SELECT and TABLE_DATA_LO are
also cleared by the APB reset, because they sit in the core half of the
handshake, which either reset clears.

The outcome of every other access:

================================================================  ==============================================
access                                                            outcome
================================================================  ==============================================
any address not in the table, including unaligned ones            PSLVERR at once, nothing written
write to ID, STATUS, FRAME_CYCLES, COMPUTE_CYCLES or FRAME_COUNT  completes without error, nothing written
read of TABLE_DATA_HI                                             reads zero, without error
core register while the core is in reset                          PSLVERR at once, nothing written
core register when the core enters reset during the access        PSLVERR. The core reset clears the core
                                                                  registers, and a TABLE_DATA_HI write may
                                                                  have reached some slices only (Table load)
TABLE_DATA_HI with table 4 (G) and an entry above 31              writes G entry (entry mod 32)
TABLE_DATA_HI to table 5 past entry 0, or to table 6 or 7         completes without error, and every slice
                                                                  drops the record
================================================================  ==============================================

Table load
----------

A table entry is written with three writes: TABLE_SELECT (table and entry),
TABLE_DATA_LO (data[31:0]) and TABLE_DATA_HI (data[63:32]). The last one sends
the 64-bit entry to all four slices as a table-write record. Tables 0 to 3 are
T0 to T3 (entries 0 to 127), 4 is G (entries 0 to 31), and 5 is the parameter
register (entry 0 is CUTOFF in data[15:0]). TABLE_SELECT and TABLE_DATA_LO
keep their values, so entries that differ only in the high word need one
write each. The tables and CUTOFF have no reset and must be loaded before the
first frame. A core reset or a fabric reset leaves the entries already written
as they were.

The distributor takes the record from the APB registers into its broadcast
register (the take), and each feed sends it once that feed is free. PREADY
means that the entry is queued on the feeds. It follows the take by a few
cycles of each clock, and a slice need not have written the entry by then. A
second TABLE_DATA_HI is taken only after every feed has sent the first, so
entries reach each slice in the order they were written.

A table write is complete when every slice has written the entry. The
distributor keeps the record, and which feeds still owe it, in state that only
the core reset clears. A frame abort (fabric reset) at any time from the take
until three core cycles after the last of the four feeds has sent the record
re-arms all four feeds, so that every slice writes the entry once the abort and
its bank clear are over. A slice may thus write an entry twice, which is
harmless. A frame starts only when every table write taken before its start is
complete.

A core reset clears that state too, so an entry whose write was not complete
may be missing in some slices after it. Software loads again, once the core is
up, the entries written since the last completed frame (FRAME_COUNT shows
which frames completed).

Frame counters
--------------

Each counter holds the core cycles from its start edge to its end edge. The
table gives both edges and how far they lie from the port events, at the
rated clocks, with the slices ready for their feeds and no table write
pending.

==============  ==========================================  ==========================================
counter         start (core edge)                           end (core edge)
==============  ==========================================  ==========================================
FRAME_CYCLES    the core takes the header from the atom     the last force beat is written into the
                FIFO. This is the 4th core edge after the   force FIFO. That beat is offered from the
                fabric edge that follows the one taking     4th fabric edge after it, one edge later
                the header at the pins (4.1 to 5.1 core     for each beat still ahead of it in the
                cycles after that).                         FIFO.
COMPUTE_CYCLES  a slice takes the frame's first feed        the 3rd core edge after the one on which
                record (its frame-end record when it has    the tile takes the last slice's first
                no owned atom). With owned atoms this is    partial record. The first force beat is
                the 11th core edge after the one that       offered from the 4th fabric edge after
                takes the last list beat from the atom      the 2nd core edge after it (3.8 to 4.6
                FIFO.                                       ns).
==============  ==========================================  ==========================================

The core takes a list beat from the atom FIFO on the 6th core edge after the
fabric edge that follows the one taking it at the pins, or on the 3rd core
edge after the one that took the beat before it, whichever is later. A frame
with owned atoms whose last list beat finds no other beat ahead of it thus
starts COMPUTE_CYCLES 17.1 to 18.1 core cycles after that beat is taken at the
pins, and 3 core cycles later for each beat that waits ahead of it. A
synchronizer that catches a pointer one edge late adds one edge of the
receiving clock to any of these counts, and a sink that holds
``force_out_ready`` low delays the force beats by as many fabric edges.

PLL control
-----------

PLL_CTRL drives the PLL's enable and dividers directly. The core clock is the
reference times fbdiv / (refdiv x 2^postdiv). refdiv and fbdiv must not be 0,
and the core clock must not exceed 1.4 GHz.

The reset of PLL_CTRL comes from the ``core_rst_n`` pin alone and runs the
sequence of the specification, section Resets. PLL_CTRL reads enable 0 from
the fourth APB edge after the pin falls. It reads the default dividers (refdiv
1, fbdiv 14, postdiv 0) from the 7th APB edge after the pin rises and enable 1
from the 11th, and it takes writes from the 11th. The PLL then locks (20
reference cycles in its model), and the core leaves reset 16 core cycles after
its synchronized lock.

A PLL_CTRL write takes effect on the APB edge that ends its setup phase, and a
loss of lock from clearing enable counts from that edge.

=================================================================  =========================================
PLL_CTRL write                                                     outcome
=================================================================  =========================================
while the PLL control is in its reset or its sequence              PSLVERR, nothing written
on the APB edge on which the PLL control's reset starts            answered as on any other edge, but
                                                                   nothing is written, and the sequence
                                                                   then sets the defaults
dividers unchanged, any enable                                     enable written
dividers changed, enable 0 before and 0 in the written value       dividers written
dividers changed while enable is 1                                 PSLVERR, nothing written
dividers changed with enable 1 in the written value                PSLVERR, nothing written
=================================================================  =========================================

The PLL control's reset is the ``core_rst_n`` pin as seen on ``apb_clk``,
from the third APB edge after the pin falls. A core reset from loss of lock
alone does not reset the PLL control, so PLL_CTRL writes are taken then.
Clearing enable unlocks the PLL, which is a core reset, below. To change the
dividers, software clears enable, writes the dividers with enable 0, and then
sets enable with the same dividers. In
``test_mode`` the PLL's enable input is held low whatever PLL_CTRL holds, and
PLL_CTRL still reads the register. PLL_CTRL, enable included, has no defined
value until the first core reset, so ``core_rst_n`` must be asserted from
power-up.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource. Where the order is free, it says so.

=====================================================  ======================================================================
case                                                   outcome
=====================================================  ======================================================================
TABLE_DATA_HI write while a frame is in progress       PSLVERR, nothing written. A frame is in progress from the cycle its
                                                       header is taken by the core until its last force beat has entered the
                                                       force FIFO, and never during a frame abort.
TABLE_DATA_HI write and a header in the same cycle     The core decides on one edge. If the frame was not yet in progress,
                                                       the write is accepted and every slice writes the entry before the
                                                       frame's first feed record. Otherwise it is refused as above.
TABLE_SELECT or TABLE_DATA_LO write during a frame     accepted, and only the next TABLE_DATA_HI write uses them
core register read during a frame                      accepted, and the counters show the last completed frame
accepted table write and the next frame                PREADY comes once the entry is queued on the feeds, and the frame
                                                       starts only when every slice has written it
two APB accesses                                       APB allows one at a time, so there is nothing to order
two TABLE_DATA_HI writes                               the second is taken only after every feed has sent the first, so each
                                                       slice writes them in order
TABLE_DATA_HI write during a frame abort               accepted. PREADY may wait until the abort has ended and the record is
                                                       taken, and every slice writes the entry before the next frame's first
                                                       feed record.
TABLE_DATA_HI write during the slices' bank clear      PREADY once the record is queued. The feeds send it after the clear
                                                       (256 core cycles from the end of the slices' reset).
taken table write and a frame abort                    From the take until three core cycles after the last of the four feeds
                                                       has sent the record, an abort re-arms all four feeds, so every slice
                                                       writes the entry after its bank clear. An abort after that window
                                                       finds the entry written. The order of the abort and the sends is free.
TABLE_DATA_HI write and a core reset                   PSLVERR if the core reset comes before PREADY. The core reset clears
                                                       the distributor's record, so the entry may be missing in some slices
                                                       whether or not PREADY came (Table load).
TABLE_DATA_HI write and an APB reset                   The access is abandoned. A record not yet taken is dropped with the
                                                       core half of the handshake, and a taken one reaches every slice, so
                                                       the entry reaches all four slices or none.
core register access as the core reset ends            PSLVERR at once until the APB side sees the core up (STATUS[1] clear),
                                                       and normal from then on
APB access as ``apb_presetn`` ends                     An access whose setup phase is on the first or second APB edge after
                                                       the pin rises completes normally, with two or one more wait states,
                                                       as in Resets at the ports (``apb_presetn``).
register access as a fabric reset ends                 not affected, but for the TABLE_DATA_HI cases above
PLL_CTRL write as the PLL control's reset starts       answered, and nothing written, as in the PLL_CTRL table
PLL_CTRL divider write while enabled                   refused with PSLVERR, as in the PLL_CTRL table
fabric reset and core reset together                   as a core reset. The FIFO halves reopen only once both domains are out
                                                       of reset, so the order of the two is free.
header offered while a reset holds the atom port       ``atom_in_ready`` is low, and the header waits at the source until the
                                                       port opens
beat held in the atom port's register at a reset       dropped with the frame, like a beat in the atom FIFO
next header in the cycle after a frame's last beat     ``atom_in_ready`` is already low, and the header waits until the
                                                       frame's last force beat has been taken
atom beat while the atom FIFO is full                  ``atom_in_ready`` is low and the beat waits at the source
atom beat after a frame's last beat                    ``atom_in_ready`` is low until that frame has drained
atom FIFO empty                                        the core's load waits and nothing is lost
force beat while the sink holds ready low              ``force_out_valid`` stays high with the same data, the force FIFO
                                                       fills, the reduction stops and the slices hold their partials
force FIFO empty                                       ``force_out_valid`` is low
slice feed_ready low                                   the distributor holds that feed only, and the other three go on
slice partial_ready low                                the slice holds its partial record, and the reduction waits for all
                                                       four partials of an atom
table-write record at a slice with atoms in flight     the slice holds the record until its atoms have left, so a table write
                                                       never changes the tables under a running atom
two read-modify-writes of one force-bank word          both contributions are kept. A read of the word in the cycle after the
                                                       first read takes the first one's sum from the write stage
                                                       (forwarding), a read waits while its bank group is written, and a
                                                       later read finds the written word. Two atoms share each word
                                                       (atom[1]), and atoms n and n+1 share neighbors.
force contributions to one atom                        48-bit sums that wrap, so their order is free and the result exact
ring beat and a ring reset in the same cycle           A beat offered on the first fabric edge after ``ring_rst_n`` falls is
                                                       dropped, as is the beat in the north station. The south station's
                                                       beat is still seen at the south pins on that edge. When the pin falls
                                                       within a setup time of that edge, the edge may or may not see it, so
                                                       that beat is passed or dropped and the order is free. A passed beat is
                                                       never altered.
ring beat and any other traffic or reset               independent, because the ring shares no resource and takes no other
                                                       reset
=====================================================  ======================================================================

Resets at the ports
===================

Each reset pin acts at once in its own domain. Every other domain that it
reaches takes it through a synchronizer, so there it asserts and releases on
that domain's clock, and a pulse of any length is seen. No port output changes
except on a rising edge of its clock, and no port accepts or offers a transfer
once the logic behind it is in reset. The table gives, in fabric edges after
the pin falls, the last edge on which a beat can still move at the stream
ports and the first on which none can.

======================  ===============  ===============  ======================================
reset                   last beat on     no beat from     note
======================  ===============  ===============  ======================================
``fabric_rst_n``        first edge       second edge      the fabric's own reset
``core_rst_n``          third edge       fourth edge      whether the core clock runs or not
loss of lock            third edge       fourth edge      counted from the fall of lock
``apb_presetn``         not shut                          the streams go on
``ring_rst_n``          not shut                          no ring beat at the south pins from
                                                          the second edge
======================  ===============  ===============  ======================================

A beat that moves on one of these last edges belongs to the frame that the
reset drops. The APB slave takes the core and fabric resets the same way, so
STATUS[1] and STATUS[2] show a reset from the third APB edge after its pin,
and a core register access in progress ends with PSLVERR on the fourth. A pin
that falls within a flop's setup time of an edge may miss that edge, and every
count in this section then starts at the next one.

Both FIFOs clear their pointers after a reset of either domain, and their two
halves then reopen together once both are out of reset. After a fabric reset
alone the first edge on which the header can be taken is the 13th or 14th
fabric edge after the pin rises (``atom_in_ready`` changes on the 12th or
13th), with both clocks at their periods.

What each reset alone does, and what the first cycles after it see:

``fabric_rst_n``
  A beat can still move on the first fabric edge, and none from the second.
  Both FIFOs and the frame in progress are dropped. The core's load, compute
  and drain state, the distributor, the reduction and the slices are reset,
  and the slices clear their force banks before they take a feed. The
  distributor's table record is kept, and a table write taken before the
  abort is sent again to all four slices (Table load). The tables, CUTOFF, the
  PLL, the APB registers and the frame counters keep their values, and
  STATUS[2] shows the reset. The ring is not touched. After the release the
  source starts again with a header and the whole frame, and may offer the
  header from the first fabric cycle. ``atom_in_ready`` rises once both halves
  of the atom FIFO have left their reset together, and the frame then gives its
  forces exactly. Force beats of the aborted frame that were not taken are
  lost, so the sink discards a frame that ends without its last beat.
``core_rst_n``
  Beats can still move on the first three fabric edges, and none from the
  fourth. Both FIFOs, the frame in progress, the core registers, the
  distributor's table record and the APB handshake are reset. A core register
  access in progress ends with PSLVERR, and every later one ends with PSLVERR
  at once until the core is up. ID, STATUS and PLL_CTRL answer throughout. The
  PLL control runs its sequence and the PLL relocks, so the core is up
  (STATUS[1] clear) at most 400 ns after the pin rises with the PLL model's 20
  reference cycles to lock (sequence, lock, synchronizers and the 16-cycle
  hold). The sequence runs on ``apb_pclk``, so the core comes up only while
  ``apb_pclk`` and ``pll_ref_clk`` run. The entries already
  written keep their values, and an entry whose write was not complete may be
  missing in some slices. A header offered from the first fabric cycle after
  the release waits until the atom port opens, which is not before lock.
loss of lock
  The core is reset as by the pin, counted from the fall of lock, but the PLL
  control is not. PLL_CTRL keeps its value and takes writes, and the core
  stays in reset until the PLL locks again. When the lock was lost because
  software cleared enable, software sets it again.
``apb_presetn``
  The APB slave and both halves of the handshake are reset. An access in
  progress is abandoned. TABLE_SELECT and TABLE_DATA_LO are cleared, and a
  table write not yet queued on the feeds is dropped, so a table write
  reaches either all four slices or none. PLL_CTRL, the PLL and the core are
  not touched, and a frame in progress completes. An access whose setup phase
  is on the first or second APB edge after the pin rises completes normally,
  with two or one more wait states than usual while the slave's synchronizer
  releases, so a core register access then has six or five wait states and an
  ID, STATUS or PLL_CTRL access two or one.
``ring_rst_n``
  The beat in the south station is still seen at the south pins on the first
  fabric edge, and ``ring_out_valid`` is low from the second. The beat in the
  north station is dropped. Beats offered in the two fabric cycles after the
  release may also be dropped. A beat that is passed is never altered. The
  streams, the core and the APB are not touched.
