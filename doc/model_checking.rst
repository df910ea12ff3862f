Klamath-RBM model checking
==========================

The ordering and replay rules of the ring are the part of the block that is
easiest to get wrong and hardest to find in simulation, so we check them
before the RTL is written. There are three models in ``model/``:

- a transaction-level reference model in Python (``rbm_model.py``), which
  the testbench scoreboard can use, with scenario tests for every rule of
  the interface specification
- a Murphi model of the line protocol (``line_protocol.m``), message by
  message
- a Murphi model of the allocator and the consumer pipeline
  (``allocator_pipeline.m``), cycle by cycle

``make model`` runs the two Murphi models with Rumur in five runs, three at
a time with 4 threads each, in about 3 minutes, and fails on a violated
property or a deadlock. ``make -C model model-bugs`` runs each model with a
known wrong rule and fails if any of them is not caught. Neither target runs
in CI.

Reference model
---------------

The Python model works on whole transfers: an AW burst and its W beats, an
AR burst, one memory response, one register access and the two resets.
After each call it settles, so a line moves as soon as the rules allow. It
gives the B response of a burst, the R beats of a read, why a read waits,
the writes and reads it issues on the memory port with their IDs and
addresses, the counts of every stream and the register read values. A
``Memory`` object stands for DRAM and lets a test perform, reorder or fail
each transfer.

It does not count cycles. Where the block may decide a little earlier or
later, the model takes the earliest legal choice: refetch is reserved as
soon as a stream is eligible, a parked reservation goes back to the
refetch queue as soon as its B is in and the queue holds at most two, and
a consumer line is granted as soon as it is in the window. The R buffer is
not modelled. A bench that compares against the model must therefore
allow, around a disable, a line that the model grants to be refused by the
block instead, and must accept either result of a register write that a
reset cut short.

``python3 -m unittest discover -s model`` runs 76 scenario tests in about
0.1 s. They cover the address decode and burst errors, each producer line
check, W before AW, B and R ordering, waits, spill and refetch with the
DRAM ring limit, the park of a refetch whose line is sent and not
answered, every memory error case, unknown IDs, the turn between streams
with a paused stream, every row of "Outcome where requests meet", the
registers, drain and re-enable, and both resets. To show that the tests
catch a wrong rule, we changed the model once so that a B with an error
frees the spill entry. Three tests failed
(``test_failed_spill_write_marks_line``,
``test_failed_spill_kept_until_read_back``,
``test_failed_entries_freed_by_drain``). Changing the DRAM ring limit from
"fewer than 2^RING_LOG2" to "at most 2^RING_LOG2" failed
``test_no_spill_past_dram_ring``. Removing the DRAM address check of F1
(below) failed ``test_spill_waits_for_read_of_same_dram_line`` and
``test_spill_waits_for_b_of_same_dram_line``. Leaving a parked entry out
of that check failed ``test_parked_line_holds_spill_of_same_dram_line``,
and letting a drain pass a failed entry that holds a parked refetch failed
``test_drain_keeps_failed_entry_of_parked_refetch``. All five edits were
reverted.

Three tests put a refetch that waits for a B beside refetches of another
stream (``test_spill_when_window_full``,
``test_b_and_r_of_different_ids_any_order`` and
``test_refetch_waiting_for_b_holds_no_other_stream``). In each, the other
stream's line is read back while the B is still out.

Line protocol model
-------------------

One stream writes and reads lines 0 to 5 of a frame, then the frame starts
again with DRAM holding what the last frame left. Every rule is one message
or one allocator decision: slot grant, producer slot write, spill grant,
spill fill, AW and W, memory write performed, B, refetch reservation,
spill buffer hit, park in the spill entry, return to the queue, AR, memory
read performed, R, copy, consumer grant and consumer read with release. Memory performs outstanding transfers in any
order, so a write can overtake an earlier read of another ID, and it may
fail one transfer in a frame (DRAM then keeps its old line).

The tracker has entries and line buffers, as in the block. A spill grant
takes one of each. The buffer is given back when the line is sent (AW and W
are one message), or later if a copy from it is pending then, and the entry
when the B has come and no copy is pending. A reservation whose line is
still in its buffer, or whose write has failed, is copied. One whose line
is sent and not answered leaves the queue and is parked in the line's
entry, with its slot. Once the B is in and the queue place is free, the
reservation is queued again. An answered entry is freed at that moment, so
the refetch reads DRAM. A failed entry stays until the refetch finds it
again and copies the line in the error state.

===================  ======  ================================================
item                 size    note
===================  ======  ================================================
lines in a frame     6       enough for two laps of the DRAM ring
window               2       slots
DRAM ring            2       lines, so line *n* and *n* + 2 share an address
tracker              3       entries, a spill needs two free
line buffers         1       2 in a second run
refetch queue        1       place
error responses      1       a frame, on any B or R
===================  ======  ================================================

A response or copy that its entry or slot does not expect is an assertion
failure. The properties are:

- ownership: a slot is given out only when free, a copy or R fills only the
  slot reserved for its line, an entry holds one line, a parked refetch
  keeps the slot of its line, and two outstanding transfers never name one
  DRAM address
- data: an OKAY read returns exactly the line the producer wrote and is not
  on a line that an error response marked, and a SLVERR read is on a line
  that had an error response. A spilled line stays in its own buffer until
  it is sent and every copy from it is done, and no AR of a line is issued
  while its spill write has no B
- order: the consumer gets lines in order and the window and spill counts
  match the lines in flight
- leaks: a buffer is in use only by an entry that still needs it, a spill
  entry whose B and copy are done is free, one whose B is in and whose line
  is not yet copied stays only while its write failed or it holds a parked
  refetch, and a frame ends with every entry and buffer free
- deadlock: Rumur's deadlock check, and "frame completes" must stay
  reachable from every state

With one buffer a second spill waits until the first is sent, while the
first entry still waits for its B. With two, buffers never run out, since
three entries allow only two spills. A spill of line 4 can meet the parked
refetch of line 2, which shares its DRAM line, and its AW must wait until
that refetch has read DRAM. The model leaves out registers, resets, cycle
timing and more than one stream, so a parked refetch is passed only by
later reservations of its own stream.

=====================  ========  =========  ======
run                    states    rules      time
=====================  ========  =========  ======
1 line buffer          438,356   1,484,562  9 s
2 line buffers         843,242   2,879,208  19 s
=====================  ========  =========  ======

Allocator pipeline model
------------------------

This model runs one rule a cycle. The rule's parameters are the inputs of
that cycle: whether the producer and consumer present their next line,
``rready``, one B and one R beat from memory (either may carry an error),
and a disable. It holds every table of the pipeline: the stream record with
its retry flag, the registered allocator answers, the ingress request and
write port, the egress request, granted lines, both read stages and the
release, the R buffer credit, the three group command registers, the tag
SRAM and ready bits, the data SRAM, the tracker entries and line buffers
with ``spill_ok``, ``spill_entry`` and ``refetch_space``, the refetch queue
and the copy request. It applies only the stalls and bypasses that the
specification states: the answer in *t* + 1 and the next request in
*t* + 2, slot release in the cycle after the read capture and tag check,
ready bits set when the tag bank is written and cleared when the registered
grant is valid, the crossbar priorities, the park of a refetch whose line
is sent and not answered, and the drain rules. AW and W leave in one cycle,
and memory keeps the W data until it returns the B, which writes DRAM. Each
frame ends with a disable, either after the last read or, in frames chosen
at enable, in any cycle. The stream is then enabled again with the SRAM,
ready bits and DRAM left as they were, so every frame starts on stale tags.

A parked refetch goes back to the queue in a cycle that starts with at most
QUEUE - 2 places in use, behind the allocator's push of that cycle, the
lowest entry first. An answered entry is freed then. A failed one keeps the
refetch, and the stream, until the second search copies the line, and
neither the drain pulse nor a disable frees it before.

===================  ======  ================================================
item                 size    note
===================  ======  ================================================
streams              1
lines in a frame     3       the frame number is part of each line's data
window               2 or 1  run at both sizes
DRAM ring            2       lines
tracker              3       entries, 2 in the window 1 run with errors
line buffers         1
refetch queue        2       places
granted lines        2       held by the egress
R buffer             4       beats
bank groups          2       one for beat 0, one for beat 1 of every slot
===================  ======  ================================================

Two bank groups instead of four make reads and writes of different slots
contend, which the full-size design does only for slots that share a
group. The ingress holds one unwritten line and does not present the next
one until it is written. The properties are those of the line protocol
model, with ownership checked per slot from grant to read capture, and an
idle stream must hold no tracker entry. Liveness asks that the stream can
always return to idle, and a frame that may not be aborted can only get
there by reading every line.

Only a window of one slot spills two lines of a frame, so only there does
a spill wait for the buffer while the entry of the line before it waits for
its B. That run takes every error response out to stay under five minutes
(662,949 states and 394 s with them), and a third run puts them back with
two entries. At these sizes a copy is granted in the cycle after its hit,
as no other refetch's R beat can take its group, so a copy is never pending
when its line is sent. The line protocol model covers that case.

It leaves out the turn between streams (the reference model tests it with a
paused stream), the ports' turns between streams and IDs when a line must
wait (the reference model and the bench's port-wait cases test them), register
accesses and resets, producer line errors and the committed counts. With one
stream and no port errors, a waiting request stays shown until its answer,
as in the model. The model's ``refetch_space`` counts a reservation from
the cycle in which the allocator makes it, and the block's from the cycle
after, when it enters the queue. With one stream and at most two slots, no
more than two reservations are queued or parked at a time, so the model
never brings a parked refetch back to a queue that two other reservations
are about to fill, and it does not show whether the four places of the
block suffice then.

===============================  ========  =========  ======
run                              states    rules      time
===============================  ========  =========  ======
window 2                         119,557   1,563,040  56 s
window 1, no errors              260,907   4,358,016  161 s
window 1 with errors, 2 entries  422,555   6,267,488  148 s
===============================  ========  =========  ======

Every run includes the liveness proof, which takes most of the time.

Findings and decisions
----------------------

The models need these rules to pass. The specification states the ones
marked "stated". The others are missing from it and must be added before
the RTL is written.

=====  =====================================================  ==============
item   rule                                                   in the spec
=====  =====================================================  ==============
F1     A spill's AW waits while any tracker entry has a       missing
       write without B or a read without its last R beat to
       the same DRAM address, or while a reservation for
       that address is in the refetch queue or parked in an
       entry. The count of lines in DRAM alone does not
       ensure this.
F2     Spill writes are issued in grant order.                stated
F3     A ready bit is set when the tag bank is written, one   stated
       cycle after the command register is loaded, so it
       never meets the clear of the same slot.
F4     A release sets the retry flag even when a refetch      missing
       refusal clears it in the same cycle.
F5     An entry that fails while its stream is draining is    missing
       freed at once, as the drain pulse has passed.
F6     A B error marks the line only if it arrives before     implied
       the copy from the spill buffer is granted. A later
       one leaves the copied line ready.
F7     A spill needs two free entries and a free line         stated
       buffer, so spills that wait for F1 cannot hold the
       last entry that a refetch needs.
F8     A spill entry stays until both its B and its copy      stated
       are done, and a failed entry stays until read back.
       Its line buffer is given back once the line is sent
       and no copy from it is pending.
F9     A slot is released after the read capture and tag      stated
       check, not at the allocator grant.
F10    A refetch whose line is sent and has no B leaves the   stated
       queue and is parked in the line's spill entry. After
       the B it is queued again and reads DRAM, or after a
       B error copies the line in the error state. A line
       still in its buffer is copied and never waited for.
F11    A failed entry that holds a parked refetch stays       stated
       until the refetch's second search copies the line,
       and neither the return to the queue nor a drain
       frees it.
=====  =====================================================  ==============

F1 is the important one. The interface specification (Memory port) says
that spilling only while fewer than 2^RING_LOG2 lines are in DRAM or on
their way back means no write can overtake an earlier read or write of the
same DRAM address. That holds only while the lines in DRAM are consecutive.
Once refetch catches up, new lines go to the window again, so a line in
flight and a new spill can be 2^RING_LOG2 apart while the count is still
low. For F3, setting the bit as the command register is loaded would meet
the clear in the same cycle in ordinary traffic, since the ingress asks for
the write in the cycle it sees the grant, and a clear that wins leaves the
line unreadable for good. F4 only
matters when the release empties a full window, which needs a window of
one line. Legal windows are at least 8 lines, so F4 is not reachable on the
block, but it costs nothing to state. The park of F10 lets later
reservations of every stream go ahead while the B is out, and a parked
refetch still holds its DRAM line under F1, so a new spill to that line
waits until the refetch has read it (line protocol BUG 10). The second half
of F10 is needed for more than speed. Under F1 a queued reservation holds
the AW of its own line, so a reservation that waited at the queue head for
the B of a line still in its buffer would wait for good (line protocol
BUG 9, pipeline BUG 10). Without F11 the failed write has left the old line
in DRAM, and the refetch reads it back with OKAY (line protocol and
pipeline BUG 11).

Review cases
------------

=====================================================  =====================
case                                                   covered by
=====================================================  =====================
a new spill must not overwrite a DRAM line whose       line protocol (BUG 1),
refetch read is in flight when memory performs the     bench case 1
write first
disabling and re-enabling a stream with refetches in   allocator pipeline,
flight and stale ready tags                            every frame, and
                                                       reference model test
a failed spill write must not yield stale DRAM data    line protocol (BUG 2),
with OKAY                                              bench case 3
B must not free a spill entry while its buffer is      line protocol (BUG 3),
being copied back                                      bench case 4
a refetch of a line that is sent and has no B must     line protocol (BUG 5),
not read DRAM before the B                             pipeline (BUG 6),
                                                       bench case 2
a refetch that waits for the B of its line must not    reference model tests,
hold the refetches of other streams                    bench ``test=refetch``
a new spill must not overwrite the DRAM line of a      line protocol (BUG 10),
parked refetch before the refetch reads it             reference model test
a parked refetch of a line whose write failed must     line protocol (BUG 11),
not read the line from DRAM                            pipeline (BUG 11)
a line buffer must not be reused while a copy from it  line protocol (BUG 6),
is pending                                             no bench case
buffers and entries must come back once the line is    line protocol (BUG 7,
sent and answered                                      8), pipeline (BUG 8, 9)
a core reset during a register access must not hang    reference model test
AHB                                                    (the Murphi models
                                                       leave out registers)
refetch rotation with paused streams                   reference model test,
                                                       allocator pipeline at
                                                       one stream (F4)
=====================================================  =====================

The register handshake across a core reset is left to the bench. The
reference model only states the outcome: the access ends with ERROR and a
write may or may not have taken effect.

Runs with a known wrong rule
----------------------------

Each model has a ``BUG`` constant. ``make -C model model-bugs`` builds every
variant with one thread, so that Rumur gives the shortest counterexample,
and keeps the traces in the build folder. Every one of them fails, which
shows that the properties catch it.

============================  ====================================  =======
variant                       failed property                       steps
============================  ====================================  =======
line protocol, BUG 1          stale data returned with OKAY         24
(no DRAM address check)
line protocol, BUG 4          one owner per DRAM line               16
(as BUG 1, with the address
invariant)
line protocol, BUG 2          stale data returned with OKAY         19
(failed entry freed at B)
line protocol, BUG 3          copy from an entry that no longer     13
(B frees entry during copy)   holds the line
pipeline, BUG 1               slot given out while still owned      7
(release at grant)
pipeline, BUG 2               deadlock                              7
(ready set at command load,
clear wins)
pipeline window 1, BUG 3      deadlock                              14
(retry clear wins)
pipeline, BUG 4               an idle stream holds no tracker       11
(failed entry kept)           entry
line protocol, BUG 5          a refetch read follows the B of its   10
(AR before the B of a sent    line's write
line)
line protocol, BUG 6          a spilled line is in its buffer       10
(buffer given back at the     until sent and copied
send, copy still pending)
line protocol, BUG 7          no line buffer leak                   11
(copy after the send keeps
the buffer)
line protocol, BUG 8          no tracker entry leak                 13
(copy after the B keeps the
entry)
line protocol, BUG 9          deadlock                              14
(wait at the queue head for
the B of a line still in its
buffer)
line protocol, BUG 10         one owner per DRAM line               21
(parked entry left out of
the DRAM address check)
line protocol, BUG 11         stale data returned with OKAY         21
(failed entry freed as its
parked refetch is queued
again)
pipeline, BUG 6               a refetch read follows the B of its   12
(AR before the B of a sent    line's write
line)
pipeline window 1, BUG 7      a spilled line is in its buffer       11
(``spill_ok`` without buffer  until sent and copied
room)
pipeline, BUG 8               no line buffer leak                   9
(buffer given back with the
entry)
pipeline, BUG 9               no tracker entry leak                 13
(B of a copied line keeps
the entry)
pipeline, BUG 10              deadlock                              12
(wait at the queue head for
the B of a line still in its
buffer)
pipeline, BUG 11              wrong data returned with OKAY         21
(failed entry freed as its
parked refetch is queued
again)
============================  ====================================  =======

The data checks alone also catch line protocol BUG 5 and pipeline BUG 6,
later in the trace, and the invariant names the rule at the AR. In line
protocol BUG 10, line 2 spills and its refetch parks. Once its B is in, the
consumer reads line 1, line 3 takes the freed slot and line 4 spills to
DRAM line 0. Its AW leaves before line 2 is queued again and issues its AR
to the same line. In pipeline window 1 BUG 7, line 1 spills as the
consumer empties the window and is reserved at once, which holds its AW,
and line 2's spill is granted two cycles later on the only buffer.

The release at grant (pipeline BUG 1) is the slot hazard of the plan
review. Lines 0 and 1 are written to slots 0 and 1 of a full window. The
consumer's request for line 0 is granted in cycle 5, which with this bug
frees slot 0 at once. In cycle 6 the producer's request for line 2 is
granted slot 0, while the read of line 0 has not yet been issued to the
bank, and the ownership check fails. With ``rready`` low the read would
then return line 2 with a tag mismatch, or line 2's data.

Counterexamples and bench cases
-------------------------------

Each case is written for the full-size block, with a window of 8 lines
(SIZE 8) and a DRAM ring of 8 lines (RING_LOG2 3) on stream 0, SPILL_EN 1,
one-line bursts, and the memory model holding or reordering responses as
stated. Line *n* carries a data pattern that names its stream and number.
DRAM line *a* is ``DRAM_BASE + 64 * a``.

1. Read in flight, new spill to the same DRAM line (F1, line protocol
   BUG 1). Write lines 0 to 7. Write line 8, which spills to DRAM line 0,
   and return its B OKAY. Read line 0, so that line 8 is reserved and its AR
   to DRAM line 0 is issued. Hold that read in the memory model. Read lines
   1 to 7. Write lines 9 to 15, which go to the window. Write line 16. The
   block must not issue the AW of line 16 (DRAM line 0) until the last R
   beat of line 8 has been taken. Then return the R of line 8 with the DRAM
   contents at that time, and read lines 8 to 16. Each must return its own
   data with OKAY. A memory model that performs the write of line 16 ahead
   of the held read exposes the fault as line 16's data on line 8.

2. Two writes to one DRAM line (F1 and F10, line protocol BUG 4 and 5,
   pipeline BUG 6). Write lines 0 to 7. Write line 8, which spills to DRAM
   line 0, and hold its B. Read line 0, so line 8 is reserved, and its
   refetch is parked in line 8's entry until the B, since both beats are
   sent. Read lines 1 to 7. Write lines 9 to 15 to the window and line 16,
   which spills to DRAM line 0. Neither the AR of line 8 nor the AW of line
   16 may appear until the B of line 8 has been returned. Let the memory
   model perform line 16's write first whenever both are outstanding. Read
   lines 8 to 16, and check line 16 has its own data with OKAY.

3. Failed spill write over a stale DRAM line (F8, line protocol BUG 2).
   Run lines 0 to 15 through the ring so that DRAM line 0 holds line 8.
   Write lines 16 to 23 to the window and line 24, which spills to DRAM
   line 0. Return its B with SLVERR without writing DRAM. ERR_MEM bit 0 must
   be set. Read lines 16 to 24. No AR may be issued for line 24, and line 24
   must return two SLVERR beats with zero data. S_CONS_COUNT must still
   count it.

4. B during the copy from a spill buffer (F8 and F10, line protocol BUG 3
   and 9, pipeline BUG 10). Write lines 0 to 7 and line 8, which spills,
   while the memory takes no W data, so line 8 stays in its buffer. Read
   line 0, so that line 8 is copied from the buffer and never read from
   DRAM. Keep the copy waiting by driving memory R beats of another
   stream's refetch into the same bank group, and in that time let the
   memory take line 8's W beats and return its B with OKAY. Then write line
   9, which spills and may reuse line 8's entry number only after the copy
   is done. Read lines 1 to 9 and check every line's data. Line 8 is sent
   while its copy waits, but no spill takes its buffer before the copy
   reads it, so the case does not show a buffer given back early (line
   protocol BUG 6).

5. Slot released at grant (F9, pipeline BUG 1). Fill the window with lines
   0 to 7, then hold ``cons_rready`` low and issue the read of line 0 and
   the write of line 8 in the same cycle, and keep ``rready`` low for at
   least 4 cycles. Line 0 must return its own data with OKAY, and the write
   of line 8 must wait until line 0's beats have been read from the bank.

6. Ready bit and slot grant (F3, pipeline BUG 2). On an empty, freshly
   enabled stream, write line 0 and read line 0 with no other traffic, so
   that the ingress write is granted in the cycle after the allocator
   grant. The read must return line 0 with OKAY within 8 cycles of its AR
   handshake. Repeat after a disable and re-enable, when the slot still
   holds a ready tag of line 0 of the old frame, and check that the read
   returns the new frame's data.

7. Failed spill after the drain pulse (F5, pipeline BUG 4). Write lines 0
   to 8 so that line 8 spills, and hold its B. Disable stream 0, wait 10
   cycles, then return the B with SLVERR. STATUS must show the stream idle.
   Enable the stream again, write and spill lines until every tracker ID
   but one has been used for a spill write, and read every line back with
   OKAY. A failed entry left behind would either never be used again or
   answer the new frame's line 8 from its old buffer with SLVERR.

On the block, case 5 shows at the ports only when the R buffer is already
full, so the bench first fills it with lines of another stream, and with
SPILL_EN at 1 line 8 spills rather than waits. Case 7 needs a second stream,
because a ring of 8 lines allows at most 8 spills in flight. Cases 1, 2 and 4
are in the bench run ``test=hazards``, case 3 in ``test=mem_errors``, cases 5
and 6 in ``test=latency`` and case 7 in ``test=registers``, each under a step
labelled "model case N". In every run the scoreboard also fails an AR of a
spilled line that comes before the B of its spill write. No bench case
shows a leaked buffer or entry (line protocol BUG 7 and 8, pipeline BUG 8
and 9) on its own. None aims at the parked refetches of line protocol
BUG 10 and 11 and pipeline BUG 11, a spill to the DRAM line of a refetch
that is still parked after its B and a B error for a line whose refetch is
parked.

8. Retry flag (F4, pipeline at window 1, BUG 3). Not reachable on the
   block, because the smallest legal window is 8 lines. No bench case.
