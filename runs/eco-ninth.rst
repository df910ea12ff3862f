ECO revision on clean-first: a repair round after the route
===========================================================

Run eco-ninth is the fifth attempt at the ECO revision. It keeps run
eco-eighth's patch, placement and bounded route on clean-first's final
database (*ECO revision on clean-first: sixteen room flags, the patch
repaired*), and adds a repair round on the routed database before the
swap round: pins over the slew limit and hold misses are repaired on the
routed parasitics, the new cells are legalized with every other cell
locked, and every signal net is routed again to the router's full
iteration count. Its build began as a copy of eco-eighth's up to the
route, and ``make eco-gds ECO_BUILD=build/eco-ninth
ECO_BASE_DB=<clean-first>/flow/final.odb`` built the rest, the routed
database again included (it read the same figures as eco-eighth's).

What eco-eighth left
--------------------

Its whole sign-off run failed on the route's leftovers and on two small
timing misses, all after its swap round: 299 router violations in one
spot (x 163 to 183, y 42 to 56 um, where the cells fill 74% of the area,
new cells 9%), 4 DRC violations and 27 LVS shorts there, hold at FF
3.6 ps short on 5 base endpoints, and 11 patch pins over the slew limit at
SS (345 ps against 320). Its route had been bounded at 20 iterations so
that the attempt would end in its session.

The first try: only the changed nets routed
-------------------------------------------

The round first ran on eco-eighth's database after the swap round, routed
only the nets that the repairs changed and the 153 signal nets named in
the route's violation report, and kept every other wire (the route of
the ECO section in ``signoff help closing``)::

    ECO route report: 299 violations, 153 signal nets named, 0 with no net
    [INFO RSZ-0038] Inserted 29 buffers in 27 nets.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    ECO eco: 75 new or resized cells legalized, 146 nets changed (0 clock nets), 153 further nets of the route's violations routed again
    [ERROR DRT-1231] Pin u_memory_engine.u_tracker.buffer\[6177\]$_DFF_P_/D does not have access point
    ECO route attempt 1 stopped: DRT-1231
    [ERROR DRT-1231] Pin u_memory_engine.u_tracker.buffer\[2934\]$_DFF_P_/SE does not have access point
    ECO route attempt 2 stopped: DRT-1231
    [ERROR DRT-1231] Pin u_allocator.g_stream\[3\].spilled_q\[7\]$_SDFFE_PP0P_/SE does not have access point
    ECO route attempt 3 stopped: DRT-1231

Each stop was at a D or SE pin of a scan flop that no repair touched, at
x 52 to 195 um, far from the changes. Freeing that pin's net and starting
again only moved the stop to another such pin, and the router's count
carried over from one attempt to the next (675, 1,767, 3,342 violations in
its first iteration), so the try was stopped in its fourth attempt. The
same stop had met runs eco-seventh and route-second when they kept the
other wires. The round therefore routes every signal net again, as the
base flow's routed round does.

The round
---------

``eco/repair.tcl`` runs in two sessions. The first reads the routed
database and its extraction, repairs slew (margin 5 ps), then hold at a
margin of 8 ps with setup kept, then slew again, moves patch cells out of
the squares of 5 um with the most signal pins, legalizes the new and
moved cells with every other cell locked, and removes the wires of every
signal net; the clock nets keep theirs. The second gives every signal net
a fresh global route with the base flow's settings and routes the design
again (14 threads, pinned in ``eco/eco_flow.mk``).

Its starts shaped it. On the first, the incremental global route that
watched the repairs gave guides only to the 260 nets it saw change (5,454
guides), and the router left every other net without wires. On the
second, a fresh global route in the same session stopped on a range
check, so the round became two sessions. The fourth, with the spread
below, was still closing the incremental global route after 18 minutes
(1,726 changed nets) and was stopped, so the first session now leaves it
open.

The hold margin of 8 ps is kept for the new route: eco-eighth's route of
every signal net had taken 5 base endpoints from the base's +3.3 ps at FF
to -3.6.

The route without the spread
----------------------------

The third start (``ECO_REPAIR_ITERATIONS`` 64, no spread) repaired and
routed::

    SLACK routed, extracted: ss WNS -96.7 TNS -2258.8 hold 12.0, ff WNS 206.7 TNS 0.0 hold -3.6
    ELECTRICAL routed, extracted: 59 pins over the slew limit, 0 over the capacitance limit
    [INFO RSZ-0038] Inserted 40 buffers in 35 nets.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    ECO route: 134 new or resized cells legalized, 260 nets changed (0 clock nets), 94154 further signal nets routed again

The fresh global route had no overflow (1,375,582 um). The router's count
after each iteration::

    iteration   0        1       2       3      4      5      6      7      8      9
    violations  117,965  20,115  14,297  5,036  3,006  2,099  1,520  1,270  1,050  824
    iteration   10       11      12      13     14     15     16     17
    violations  451      348     321     269    269    214    209    213

From the 15th iteration each one took four to five minutes on about
one and a half threads and left about 210 violations, as eco-eighth's
route had stayed at 115 to 300 with all its violations in one spot, so
the start was stopped in its 19th iteration: the bound of 64 would have
taken about three more hours, and its violation report was not written.
Eco-eighth's spot (291 of its 299 violations) has squares of 5 um with
560 to 600 signal pins each, the most of the core, while its cells fill
70 to 76% of the area, where 92 squares of the base are 80 to 90% full.
The reading taken from that is that the router is short of pin access
there rather than of area; it was not checked on the router's own
figures.

The spread
----------

Patch cells (``eco_*``) and the round's new cells, flops left out so that
no clock wire moves, leave squares of 5 um with more than 480 signal pins,
those with the most pins first, for the nearest square that stays at or
under 400 pins and 70% of its area with them. The placer then legalizes
them with every other cell locked::

    ECO spread: 53 squares of 5 um over 480 signal pins held movable cells, 446 of them moved to squares at or under 400 pins and 70% of the area
    ECO route: 571 new or resized cells legalized, 1726 nets changed (0 clock nets), 92688 further signal nets routed again

The fifth start, with the spread, bounded the router at 30 iterations
(``make eco-gds ECO_BUILD=build/eco-ninth
ECO_BASE_DB=<clean-first>/flow/final.odb ECO_REPAIR_ITERATIONS=30``).
Its router's count after each iteration::

    iteration   0        1       2       3      4      5      6      7      8      9
    violations  122,503  22,173  15,311  6,059  3,911  2,874  2,192  1,793  1,383  1,200
    iteration   10   11   12   13   14   15   16   17
    violations  692  491  385  331  231  230  210  239

The count fell more slowly than on the third start (692 against 451 at
the tenth iteration) and came to the same level, 210 to 240 from the
14th iteration on, so the spread did not clear it. The start was stopped
after its iteration 17, 239 violations, so that the session's work could
land before its end; no routed database of this start exists, and the
swap round, finish, GDS and sign-off did not run on it. The routes'
violation reports were not written, so where the violations of the third
and fifth starts lay was not read.

What is left
------------

Run eco-ninth produced no final database. The ECO revision of record
stays eco-eighth's (its sign-off, views and own checks), and the repair
round is committed with the evidence above:

- Routing only the changed nets, with every other wire kept, stops on
  DRT-1231 at unchanged scan flops' pins, here as on eco-seventh.
- The hold and slew repairs themselves are small: 40 buffers on 35 nets
  and 93 hold buffers at a margin of 8 ps, on eco-eighth's routed
  parasitics.
- Routing every signal net again reaches about 210 violations in about an
  hour on 14 threads and then stays there, as eco-eighth's route stayed in
  the spot whose squares hold the most signal pins of the core. Moving 446
  patch cells out of those squares left the count at the same level
  (239 after 18 iterations).

The next attempt should read the router's violation report of a bounded
route of the spread placement (``ECO_REPAIR_ITERATIONS`` at about 20, so
that the report is written), to see whether the violations are still in
the spot and which pins and cells they involve, before a wider spread or
a change of the base cells there (which ``cells_moved``, at 20 of 400,
has room for).
