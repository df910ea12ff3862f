ECO revision on route-sixth-eco4: the patch again, and a route around the clock
===========================================================================

Run eco-sixth is the second attempt at the ECO revision. It starts from
the signed-off base database, run route-sixth-eco4. ``make eco-flow
ECO_BASE_DB=build/closure/final.odb ECO_BUILD=build/eco-sixth`` drove it.
The ECO synthesis is the RTL of commit 9badb21 with ``eco/rtl.patch``
applied (119,654 cells, 22,450 flops).

The patch
---------

The patch step found more to change than on route-fifth's database::

    ECO formal check: the patched netlist equals the ECO synthesis at all 24692 endpoints
    ECO patch: 2356 cells added (4 flops), 922 cells removed, 3 cuts
    ECO cells added 2356 against a budget of 150, moved 0 against 400; removed 922, resized 0; nets changed 4624

On route-fifth's database the same patch had added 567 cells and removed
56. The rounds of the cut search compare as follows::

    route-fifth:      ECO round 1: 251 cells added, 1 cuts, ... 9 whole cones ...; not proven: 36 of 873 endpoints
    route-sixth-eco4: ECO round 1: 295 cells added, 31 cuts, ... 4 whole cones ...; not proven: 216 of 873 endpoints
    route-sixth-eco4: ECO round 2: 1921 cells added, 3 cuts, 27 endpoints repaired in place, 185 whole cones, ...

Here the first round left six times as many endpoints unproven, and the
later rounds copied 185 to 194 whole cones. The same happened in a trial on
route-sixth-eco2's database (2,356 cells added, 922 removed). That points
at the repaired base netlist, whose nets match the ECO synthesis less
often. The cause was not traced further. The patch is proven either way.
It is 16 times the 150-cell budget.

Sizing the patch (tried, taken out)
-----------------------------------

The refetch path runs through the patch. On the base's extraction, with
placement estimates on the patch's own nets, it was 370.1 ps short of the
flow's target, which is the period less DR-10's 120 ps. One trial held
every base cell and every net that meets no patch cell, and let
``repair_timing`` size the patch's cells alone. After 1,400 iterations it
had resized 42 cells and read -372.4 ps, and it was stopped. The path's
depth is in the patch's logic, the two 16-way selects and the compare
after the candidate register, so sizing cannot recover it. The step is
not in ``eco/patch.tcl``.

The route
---------

Run eco-fifth routed the touched nets with every other net held as
special wiring. It was left with 35,125 violations, because the new
cells stood under held wires. Two other ways were tried here:

- An incremental global route around the patch
  (``global_route -start_incremental`` before the patch,
  ``-end_incremental`` after it) crashed after an hour, with signal 11
  in ``grt::GlobalRouter::updateDirtyRoutes``. By then the patch had
  removed 922 cells and 919 nets.
- The base flow's full ECO round routes every signal net again, and the
  clock nets keep their wires unless the patch changed them. The patch
  session now does the same (``ECO_ROUTE_MODE = reroute``, the default),
  at 12 threads and up to 64 router iterations::

      ECO 88466 further signal nets lose their wires, clock nets keep theirs

  The frozen check counts every rerouted net. Requirements item 7 asks
  for the changed nets alone, so this route does not meet it either.

The router's violations after each iteration, beside the base's closure
round eco3 on the same database::

    iteration      0        1       2       3       4       5      6
    eco-sixth      109,821  29,379  21,846  12,740  10,759  9,897  9,245
    eco3 (base)    88,380   14,825  10,557  1,729   454     211    123

After the fifth iteration, most of what was left stood on M2: 1,759 shorts
and 2,256 end-of-line keep-outs. Those are the layers of the cells' pins,
where 2,356 new cells stand in the gaps between base cells. Each
iteration took about 11 minutes at 12 threads. The run was stopped after its
sixth iteration, before the end of the session, so it has no routed
database, finish stage or sign-off.

What this attempt settled
-------------------------

- With every other net free to move, the router does make progress
  around the patch, which the held route of eco-fifth did not. It came
  down by a factor of 12 in six iterations, but it converged far more
  slowly than the base's round. A full run (64 iterations) was not
  tried, so whether it reaches zero is not known.
- The patch is 2,356 cells, against 150, and is proven. The refetch path
  through it is about 370 ps short of DR-10's target on the placement
  estimate, and sizing does not recover it. A patch that keeps the
  select out of the refetch path is an RTL change to the ECO. One
  example: a per-stream registered eligibility, like the base's
  ``window_full_q``. Such a change has not been written.
