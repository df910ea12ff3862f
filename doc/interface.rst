Klamath-RBM interface
=====================

This document says what is seen at every port and register of ``klamath_rbm``,
fully enough to write a checking testbench from it. Cycles are cycles of
``clk`` unless ``hclk`` is named. The pipeline inside the block is described in
the specification and is not needed to verify the block.

The block has two revisions. The ECO revision adds the refetch margin, the
field MARGIN in bits [11:8] of CTRL, and differs from the base revision
only where this document says so. With MARGIN at 0 the two revisions behave
identically at every port.

Terms
-----

A *line* is 64 bytes, carried as two 32-byte beats (beat 0 first). The block
holds 512 line *slots* of on-chip SRAM. A *stream* (0 to 15) owns a *window*
of consecutive slots and a *DRAM ring* of 2^k lines. Lines of a stream are
numbered from 0 after the stream is enabled, and the number wraps at 2^20.

Each stream keeps these counts, which verification needs:

=================  ==========================================================
count              meaning
=================  ==========================================================
next write line    the only line number the producer may write next
next read line     the only line number the consumer may read next
occupancy          slots of the window held by lines that are taken and not
                   yet read out, including slots reserved for a refetch
spilled            lines taken by the producer that went to DRAM and have not
                   yet been reserved for refetch
=================  ==========================================================

Address map of the producer and consumer ports
----------------------------------------------

Both AXI4 slaves decode the same 32-bit address.

=========  =========================================================
bits       use
=========  =========================================================
[31:30]    must be 0
[29:26]    stream
[25:6]     line number
[5]        beat of the line, must be 0 at the start of a burst
[4:0]      byte in the beat, must be 0
=========  =========================================================

A burst is accepted by the checks below only when all of these hold, else the
whole burst is a *burst error*:

- ``size`` is 5 (32 bytes a beat) and ``burst`` is INCR (``2'b01``)
- ``len`` is odd and at most 15, so a burst carries 1 to 8 whole lines
- address bits [31:30] and [5:0] are 0

Line *i* of a burst (counting from 0) has line number (address line number +
*i*) modulo 2^20, of the stream in bits [29:26]. A burst never changes
stream.

Producer port (``prod_``)
-------------------------

Normal operation
~~~~~~~~~~~~~~~~

The producer writes lines of a stream strictly in order. A line is *taken*
when the block accepts it into the stream, and it is *stored* once both of
its beats are written to the window or to the spill buffer. A taken line is
placed in the window when the stream has no spilled lines and its occupancy
is below the window size. Otherwise, while ``SPILL_EN`` is 1, it is *spilled*
to the stream's DRAM ring. While ``SPILL_EN`` is 0, a line that would spill
waits (the port back-pressures) until the window has room and no spilled
lines remain.

The write response comes once every line of the burst is stored or
discarded. ``bid`` is the burst's ``awid``. B responses of one ID come in the
order of their AW handshakes. Responses of different IDs may come in any
order. ``bresp`` is OKAY when every line was taken and stored, else SLVERR.

W beats are matched to bursts in AW order. A burst takes exactly ``len + 1``
W beats, whatever ``wlast`` says. W beats may arrive before their AW. At full
rate, with AW and W driven every cycle and ``bready`` held high, the port
accepts one beat every cycle.

A line that waits holds back only the later lines of its own stream. Lines
of other streams that arrive behind it are taken and stored without waiting
for it, and their bursts get their B once no older burst of their ID is
left. The port holds up to 12 lines, each from its first W beat until it is
stored or discarded, and up to 8 bursts from the AW handshake to the B. A
burst whose lines are all stored keeps its place while its B waits for an
older burst of its ID. While at most 11 lines wait and fewer than 8 bursts
are held, lines of other streams still pass. When waiting lines fill all 12
places, the port takes two more W beats into its input registers and then
W waits until one of the places is freed, and when 8 bursts are held, AW
waits until a B leaves. Bursts with the waiting burst's ID therefore pass it
at most 7 at a time: when every burst carries one AWID, the eighth AW after
a waiting burst waits for it.

Checks and errors
~~~~~~~~~~~~~~~~~

A burst error discards every line of the burst: its beats are accepted and
dropped, no count of the stream changes, and ``bresp`` is SLVERR.

Otherwise each line is checked when both of its beats have arrived:

- every bit of ``wstrb`` is 1 on both beats
- ``wlast`` is 1 on the burst's last beat and 0 on every other beat
- the stream is enabled and not draining
- the line number equals the stream's next write line

The first line that fails is discarded together with every later line of
its burst. Earlier lines of the burst stay taken. ``bresp`` is SLVERR, and the
stream's next write line is the first discarded line, so the producer can
resend from there. ``ERR_PORT`` bit *s* is set for a discarded line of
stream *s* (also for a burst error, with *s* from address bits [29:26]).

Consumer port (``cons_``)
-------------------------

Normal operation
~~~~~~~~~~~~~~~~

The consumer reads lines of a stream strictly in order. The read of a line
is *granted* when the line is its stream's next read line and is in the
window. A read of the next read line that is not in the window yet (not yet
taken by the producer, or spilled and not yet back from DRAM) waits, and
so do the later lines of its burst, every later burst of its ID and every
later burst of its stream. Bursts of other IDs and streams are granted past
it. A granted line whose beats are not yet stored waits for them.

R beats of one ID come in the order of the AR handshakes, with ``rid`` equal
to ``arid`` and ``rlast`` on the burst's last beat. Bursts of different IDs
may pass each other and interleave at line boundaries, so the two beats of
a line always come together, beat 0 first. At full rate, with ``rready``
held high and the lines present, the port gives one beat every cycle. The
first beat of an uncontended read of a stored line is valid at most 8 cycles
after its AR handshake.

The port holds up to 4 bursts from the AR handshake until their last line
is granted or refused. When all 4 wait, or wait behind a waiting burst of
their ID or stream, AR waits until one of them moves.

Beyond these places the two ports can still wait on each other, and then
only a disable of a stream or a core reset ends the wait. This happens when
more lines wait than the producer port holds, when 8 write bursts are held
behind waiting lines or the B of a waiting burst of their ID, when all 4
read bursts wait, or when a read waits for a line that the producer sends
only after a later read of the same ID has freed room.

A line's slot is freed once both of its beats have been read out of the
window, which can be before they reach the port.

Checks and errors
~~~~~~~~~~~~~~~~~

A burst error returns ``len + 1`` beats of SLVERR with zero data and changes
nothing. A line of a checked burst is refused when its stream is not
enabled, is draining, or when its line number is not the stream's next read
line. The refused line and every later line of the burst return SLVERR beats
with zero data, and the stream's counts do not change. A line that is
granted but was marked by a memory error (see below) returns both beats with
SLVERR and zero data, and it is still counted as read. ``ERR_PORT`` bit 16 +
*s* is set for a refused line of stream *s* or a burst error.

Memory port (``mem_``)
----------------------

The memory port carries spilled lines to DRAM and back. Every transfer is one
line: ``len`` 1, ``size`` 5, ``burst`` INCR, ``wstrb`` all ones, ``wlast`` on
beat 1. The ID is the number of the tracker entry that holds the transfer,
0 to D + 7 for a tracker depth D (0 to 23 in this design), so several lines
can be outstanding at once and responses of different IDs may come back in
any order, also interleaved beat by beat on R. An ID is used again only
after the response that ends its transfer.

The DRAM address of line *n* of stream *s* is::

    DRAM_BASE(s) + 64 * (n mod 2^RING_LOG2(s))     (40 bits, wraps at 2^40)

Ordering rules on the memory port:

- a line is read back (AR) only after the B of its spill write has
  returned, unless the refetch is served from the spill buffer, in which case
  no AR is issued for it
- a line is spilled only while fewer than 2^RING_LOG2 lines of the stream
  are in DRAM or on their way back
- the AW of a spill waits while a read or write of the same DRAM address is
  outstanding, or a refetch of that address is waiting to be issued. The
  count above alone does not ensure this, because lines come back out of
  order once the window has room again, so no write can overtake an earlier
  read or write of the same DRAM address
- spilled lines of a stream are read back oldest first, except that a line
  whose spill write has no B yet when its refetch is made is read after that
  B, and later lines may be read before it
- ``bready`` and ``rready`` are high whenever the core is out of reset and
  its sweep has ended. R beats are never back-pressured

Error responses:

- a B with SLVERR or DECERR marks the line, which is then read back with no
  AR. ``ERR_MEM`` bit *s* is set. When the B error arrives in the cycle the
  line is copied back from the spill buffer, the copy may keep the state it
  was copied with, so the consumer then gets either the right data with
  OKAY or SLVERR
- an R beat with SLVERR or DECERR marks the line. ``ERR_MEM`` bit *s* is set
- a marked line is read by the consumer as SLVERR with zero data
- a B or R with an ID that names no outstanding transfer is dropped, and
  ``ERR_MEM`` bit 16 is set

Refetch
~~~~~~~

A stream with spilled lines is eligible for refetch while it is enabled and
not draining and its occupancy is below its window size. The oldest spilled
line is then given the next slot of the window and read back. Eligible
streams are served in turn. A stream that was passed over because its window
was full is tried again once it frees a slot or spills its first line. When
the consumer reads one stream alone and the memory returns each line's two R
beats together, the refetch path brings back at least 950 beats per 1,000
cycles at a memory round trip (AR handshake to last R beat) of up to twice
the tracker depth in cycles. Otherwise refetch with a full window follows the
consumer, which loses bank groups to the R beats. With R beats of different
IDs interleaved the figure falls to about 880, and beside another stream's reads
to about 840 at a depth of 16 and 860 at 48; the project's bench does not
run these two inputs. Each direction holds this rate alone, spill writes
up to a write round trip of twice the tracker depth. With both busy the two
share the tracker, and spill writes beside a refetch of 250 beats per 1,000
cycles get about 870 at a depth of 16 and 800 at 48 (bench
``test=refetch``: 874 and 794). The round trip of a spill write is from its
AW handshake to its B.

In the ECO revision a stream with spilled lines is eligible while it is
enabled and not draining and either its occupancy plus M is below its
window size, or its occupancy is zero. M is 0 while a producer line of the
stream waits for spill room, and MARGIN otherwise. A line waits for spill
room when it must spill and cannot, because SPILL_EN is 0, because
2^RING_LOG2 of the stream's lines are in DRAM or on their way back, or
because the tracker has no free entry or line buffer (entries held by
failed spill writes, for example). M falls to 0 one cycle after the line
first waits and returns to MARGIN one cycle after it is taken, and in the
cycle after a refetch of the stream M may stay at MARGIN. While lines of
other streams pass the waiting line, it is offered to the allocator in
turns of at least two cycles. M is then 0 only in the cycle after each
cycle of a turn and MARGIN between turns, so a refetch of the stream may
wait for a later turn. The sum does not wrap. A stream that was passed
over is also tried again after every write of CTRL that lowers MARGIN,
and after every turn in which a producer line of the stream waited for
spill room while its window was not full. Refetch raises a window above
L = max(SIZE - MARGIN, 1) lines only while M is 0, and a stream that still
has spilled lines is never left at rest below L. At rest, with no transfer
in flight on any port, no producer line waits, and S_LEVEL shows:

- with spilled lines, an occupancy of at least L, which is exactly L when
  the consumer has read the window down to L or below since the producer
  last filled it, since a producer line last waited for spill room, and
  since MARGIN was last raised
- without spilled lines, an occupancy equal to the lines taken and not yet
  read out

For example, SIZE 8 and MARGIN 15 give L = 1, so the window refills one
line at a time once it is empty, and SIZE 24 with MARGIN 9 gives L = 15.
Neither margin stops a stream or lets its occupancy exceed SIZE, and no
producer line waits for a read of a line that is in DRAM.

Outcome where requests meet
---------------------------

===================================================  ========================================================
case                                                 outcome
===================================================  ========================================================
producer and consumer on one stream in one cycle     both see the stream as it was at the start of the
                                                     cycle, and both updates apply
two requests to one stream in consecutive cycles     the second sees the first one's update
consumer reads a line the producer has taken but     the read waits until both beats are stored
not yet stored
producer takes a slot in the cycle the consumer      the slot is not given out again until the consumer has
frees it                                             read both beats (the slot is freed only after that)
refetch and producer spill on one stream in one      the spill counts first, the oldest spilled line is
cycle                                                reserved, and no line is lost or duplicated
refetch of a line whose spill write has no B yet     served from the spill buffer with no AR if both W beats
                                                     are not yet sent. Otherwise the refetch waits for the
                                                     B and then reads the line with an AR (after a B error
                                                     the line is given in the error state, with no AR).
                                                     Later refetches of every stream, its own included, go
                                                     ahead meanwhile
several memory R beats, consumer reads and           memory data always wins its bank group, then copies
producer writes on one bank group                    from the spill buffer, then consumer reads, then
                                                     producer writes. The loser waits, no data is lost
B and R responses of different IDs                   any order, handled as they come
on the memory port
a producer line waits, a later line of another       the later line does not wait for it. The later burst's
stream arrives                                       B may come first when the IDs differ, else it follows
a producer line waits, a later line of its stream    the later line waits behind it
arrives
a consumer read waits, a later burst of another ID   the later burst is granted first, and its R beats
and stream arrives                                   come before or between those of the waiting burst, a
                                                     whole line at a time
a consumer read waits, a later burst of its ID or    the later burst waits behind it
its stream arrives
two bursts of one AXI ID on the producer or          their responses come in AW or AR order
consumer port
===================================================  ========================================================

Register interface (AHB-Lite)
-----------------------------

The registers are 32 bits wide at word addresses of a 4 KB region. An access
must be a word (``hsize`` 2) at an aligned address, else it ends with an
ERROR response. An AHB transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are 1. Every access crosses to the core clock and back, so it
inserts wait states (about 10 ``hclk`` cycles). A write takes effect in the
core before its response. An ERROR response takes two cycles, as AHB-Lite
requires. Addresses that name no register read as zero and ignore writes.
Writes to RO registers are ignored and end with OKAY. Bits that name no
field read as zero and ignore writes. ``hclk`` may stop while no access is
in progress, also from power-up. The core does not need it.

================  =====  ======================================================
address           kind   fields
================  =====  ======================================================
0x000 CTRL        RW     [0] SPILL_EN (reset 1). [11:8] MARGIN, the refetch
                         margin in lines (reset 0), in the ECO revision. The
                         base revision reads [11:8] as zero and ignores
                         writes to them
0x004 STATUS      RO     [15:0] stream enabled, [31:16] stream draining. A
                         draining stream reads as not enabled
0x008 ERR_MEM     W1C    [15:0] memory error response on a line of stream s,
                         [16] memory response with an unknown ID. An error in
                         the cycle of its clearing write leaves its bit set
0x00C ERR_PORT    W1C    [15:0] producer line or burst refused, stream s,
                         [31:16] consumer line or burst refused, stream s.
                         An error in the cycle of its clearing write leaves
                         its bit set
0x100 + 0x20 s    RW     S_CTRL. [0] ENABLE. Reads [0] ENABLE, [1] enabled,
                         [2] draining
0x104 + 0x20 s    RW     S_WINDOW. [8:0] BASE slot, [18:9] SIZE in lines,
                         [23:19] RING_LOG2
0x108 + 0x20 s    RW     S_DRAM_LO. [31:6] DRAM ring base address bits 31:6
0x10C + 0x20 s    RW     S_DRAM_HI. [7:0] DRAM ring base address bits 39:32
0x110 + 0x20 s    RO     S_LEVEL. [9:0] occupancy, [31:12] spilled
0x114 + 0x20 s    RO     S_PROD_COUNT. [19:0] lines stored since enable
0x118 + 0x20 s    RO     S_CONS_COUNT. [19:0] lines read out since enable
================  =====  ======================================================

S_WINDOW, S_DRAM_LO and S_DRAM_HI live in SRAM and keep their values through
a core reset. S_PROD_COUNT and S_CONS_COUNT are copied to SRAM a few cycles
after the counts change, so a read can lag the port by up to 40 cycles.

Enabling and disabling a stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing ENABLE = 1 to an idle stream enables it when its descriptor is
valid: SIZE from 8 to 512, BASE + SIZE at most 512, RING_LOG2 from 3 to 19.
The stream then starts empty with next write line and next read line 0, and
S_PROD_COUNT and S_CONS_COUNT read 0 once copied. With an invalid descriptor
the write ends with ERROR and the stream stays idle. Windows of streams
that are not idle must not overlap. The block does not check that.

Writing ENABLE = 0 to an enabled stream starts a drain. The stream takes no
new lines on either port. Granted reads are read out of the window, which
waits for room in the R buffer. Lines that are taken are stored, spill
writes wait for their B, and refetches in flight complete. Lines still in
DRAM are abandoned. Then the stream is idle, and STATUS and S_CTRL show it.
Until the next enable, S_LEVEL shows the lines left unread in the window
with a spilled count of 0, and S_PROD_COUNT and S_CONS_COUNT keep their
values. A write of ENABLE = 1 to a draining stream, and a write to
S_WINDOW, S_DRAM_LO or S_DRAM_HI of a stream that is not idle, ends with ERROR
and changes nothing. Writing the ENABLE value that a stream already has does
nothing and ends with OKAY.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are asserted asynchronously and
released through a two-flop synchronizer in their own clock domain.

Core reset alone
~~~~~~~~~~~~~~~~

Every stream, the tracker, all three AXI interfaces and every register
except the descriptors return to their reset state, MARGIN included. Transfers in flight on
the producer, consumer and memory ports are lost, as the slice resets its
crossbar and memory path with the same reset. After release the core sweeps
the tag banks and the committed counts, which takes 256 cycles. Until the
sweep ends every AXI ready and valid output is low. ``prod_awready``,
``prod_wready`` and ``cons_arready`` rise at most 264 cycles after ``rst_n``
rises.

While the core is in reset or sweeping, an AHB access ends with ERROR. An
access that the slave ends at once while the core is in reset or sweeping
has no effect. An access that was waiting for the core when its reset came
ends with ERROR too, or with the answer that the core had already given
before the reset. A write that ends with ERROR so may or may not have taken
effect.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Only the AHB access in progress is aborted. Traffic and configuration carry
on. After release, the first access waits until the handshake with the core
is idle, and then completes exactly once. ``hreadyout`` is 1 during and
after the fabric reset until an access is taken.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 the reset synchronizers are bypassed. ``scan_en``,
``test_mode`` and ``scan_in`` must be 0 in functional operation, and
``scan_out`` then carries no meaning.

Integration
-----------

The block's supply pins are its M9 straps, 1.6 um wide, which run north to
south at a pitch of 21.6 um for each net. VDD straps lie at x = 15.664 +
21.6 k um and VSS straps at x = 4.864 + 21.6 k um (k = 0 to 12). The slice
grid must join every strap at least every 21.6 um along its length. The
static drop at sign-off is computed with the block fed at exactly those
points (y = 11.88 + 21.6 j um, j = 0 to 7), so a sparser connection adds
drop that the block's figure does not include.

Signal pins are on M4 at the west edge and alternate between M3 and M5 at
the south edge. Signal routing inside the block uses M2 to M7.
