Fourth layout of the repaired RTL: room for the clock tree in the west
=====================================================================

Run repair-fourth lays out the repaired RTL of commit a156d38 (unchanged
since) with the flow of commit 600160f, with 8 OpenROAD threads up to global
route and 14 for the detailed route. Its synthesis, floorplan and power grid
are run repair-third's. Two changes to the flow make it:

- Global placement holds part of the logic band's west free with partial
  blockages, which are removed before legalization: 18% of the sites from
  x 0 to 160 um and 10% from 160 to 200 um, over the band's height (y 0 to
  80 um).
- After the tree-order stitch, each scan chain ends on its register nearest
  its scan output, with its order rotated to start after that register.

.. image:: repair-fourth-layout.png

The picture is drawn from the global route's database.

Cause
-----

On run repair-third's route, 93% of the router's violations lay in seven
20 um squares at x 80 to 120 um, where cell area reached 85% to 89% after
repair at global route. The logic band (y 0 to 80 um under the banks) holds
most standard cells. Its mean density went from 59% after global
placement to 65% after detailed placement and 72% after the tree. The west
of the band grew most, since the tracker's line buffers and the ingress's W
buffer put most registers there, and the clock tree took 5% to 14% of the
cell area in the squares from x 20 to 120 um, against 1% to 4% east of
x 160 um (repair-third's global route database). The squares at x 100 um,
y 20 to 60 um went from 64% after global placement to 85% to 87% after the
tree. Global placement had left the west a few points denser than the east
(62% to 66% against 54% to 58%), so the tree and its repairs found no room
there.

Trials
------

Each trial ran from repair-third's power grid in a scratch copy of the
checkout, with its own build folder and 8 threads. Densities are cell area
in 20 um squares (``density_report``), and the regions are in die
coordinates.

============================  ==========  ==============  ================  ======================
blockage, sites free          detailed    after the tree  SS WNS / FF hold  after repair at global
                              placement   and repair      after the tree's  route
                                                          repair
============================  ==========  ==============  ================  ======================
none (repair-third)           75%, 0      88%, 20         -0.7 / +4.6       89%, 20; -29.3 / +4.6
A: 85% over x 20 to 140       75%, 0      85%, 5          -25.4 / -6.8      87%, 6; -17.4 / -12.2
B: 78% over x 20 to 140       78%, 0      stopped         n/a               n/a
C: 85% to x 140, 92% to 180   73%, 0      83%, 10         -42.6 / -16.3     not run
D: 82% to x 160, 90% to 200   71%, 0      80%, 1          -149.6 / +3.8     84%, 4; -133.3 / +6.1
============================  ==========  ==============  ================  ======================

Density cells give the densest square and the number of squares above
80%, slack cells ps.
A and B pushed the cells just past the region's east edge: x 140 um reached
65% and 68% after global placement and 87% after A's tree. C and D graded
the edge. D left the band most even after the tree (54% to 80%, against
repair-third's 60% to 87%).

Nearly all of D's SS TNS after the tree's repair (-153.6 ps) was one
endpoint, ``scan_out[29]``, in the flow mode. The tree-order stitch had
ended chain 29 on ``u_allocator.candidate_hot[3]``, at x 210, y 36 um.
Its QN reached the port on the west edge (y 90 um) through four buffers,
two of them in the macro channels, and after repair at global route it still missed by
133.3 ps against the func mode's output budget. The chain ends had come
out of the tree order by chance. The flow now rotates each chain so that it
ends on its register nearest its port. One more hop between clock leaves
per chain is the cost.

Stages
------

::

    PLACED cells 102278, SLVT 0.7%, cell area 18783 um2, WNS -8.8 ps, TNS -53.1 ps
    DENSITY after detailed placement: densest 20 um square 71% at x 200 y 60 um, 0 squares above 80%
    SCAN 32 chains reordered, hops between clock leaves 25574 before and 5639 after, 2 ports taken off a buffer shared with logic
    SCAN chain ends at most 218.5 um from their ports
    CLOCK after the tree clk ss: insertion 460.4, registers -48.4 to +51.0, 2195 port registers within 28.1 of the mean, SRAMs -24.6 to +17.2
    SLACK after the tree: ss WNS -244.5 TNS -13814.9 hold -94.1, ff WNS 97.4 TNS 0.0 hold -62.5
    SLACK after repair: ss WNS -1.6 TNS -4.0 hold 7.2, ff WNS 213.2 TNS 0.0 hold 3.8
    DENSITY after the tree and repair: densest 20 um square 80% at x 100 y 60 um, 1 squares above 80%
    SLACK at global route: ss WNS -121.4 TNS -45397.0 hold 0.3, ff WNS 182.7 TNS 0.0 hold -26.9
    SLACK after repair at global route: ss WNS -35.1 TNS -142.6 hold 32.6, ff WNS 171.2 TNS 0.0 hold 5.6
    DENSITY after repair at global route: densest 20 um square 84% at x 100 y 60 um, 4 squares above 80%

Against repair-third: the insertion delay at SS fell from 478.0 to
460.4 ps and the registers' spread from -46.6 to +84.5 ps to -48.4 to
+51.0 ps.

Global route had no overflow on any layer (its first pass took 5 minutes).
Its repair ended at SS WNS -10.6 ps on the W low gate's enable, and the
port buffers placed after it took the figure to -35.1 ps. The tree stage
took 24 minutes and global route with its repair 66.

Detailed route
--------------

The route started at 00:50 on 14 threads, bounded at ten iterations as
before the ECO round. Its violations after each iteration, against run
repair-third's::

    repair-fourth  113288 47129 43222 11144
    repair-third   139612 56879 51460 16818 10393 8166 6978 6047 5254 4858

By the reports' times, pin access and iterations 0 and 1 took 47 minutes,
iteration 2 took 18 and iteration 3 took 12, with a peak of 25.5 GB (run
repair-third: 39, 13 and 10).
``flow/drc_map.py`` on the report after the fourth iteration (0 to 3)::

    DRC MAP build/flow/route_drc.rpt-3.rpt: 11676 violations
    DRC MAP square x 100 y 60 um: 1834 (16% so far); Lef58EolKeepOut 810, Short 491, Lef58SpacingEndOfLine 178; M2 557, M4 507, M3 469
    DRC MAP square x 100 y 80 um: 1472 (28% so far); Lef58EolKeepOut 627, Short 356, Metal Spacing 150; M2 471, M3 389, M4 361
    DRC MAP square x 100 y 40 um: 831 (35% so far); Lef58EolKeepOut 360, Short 217, Metal Spacing 85; M2 301, M3 222, M4 183
    DRC MAP square x 100 y 20 um: 732 (42% so far); Lef58EolKeepOut 300, Short 188, Metal Spacing 78; M2 235, M3 220, M4 157
    DRC MAP square x 220 y 60 um: 566 (47% so far); Lef58EolKeepOut 275, Short 133, Lef58SpacingEndOfLine 65; M2 334, M3 153, M4 52

The column at x 100 um still leads, with 42% of the violations in four
squares (66% on repair-third's last report), and the square at the mouth
of the macro channel (x 100, y 80 um) is now the second. The report
counts 11,676 where the log's line gives 11,144.

The route was still running when the session ended, so its database, its
extraction, the ECO round eco1, the swap round, finish, GDS and sign-off
have not run on this layout. Whether the router reaches few enough
violations in the ECO round's route, and the slack on the route's
extraction, are not known.

ECO round in two sessions
-------------------------

Commit ffa27c0 splits the ECO round eco1 in two sessions. On run
repair-third's routed database, the first session's repairs and their
legalization took 10 minutes (701 new or resized cells, 1,421 changed
nets, 75 of them clock nets), as before. The second session's fresh
global route took 9 minutes with no overflow, where closing the first
session's incremental global route had run 60 minutes on one thread
without an end. Its detailed route was started and then stopped in its
second iteration (145,225 violations after the first), since the
placement it served was being replaced. The register clock arrivals,
kept by pin name across the two sessions, were read back for all 27,650
register clock pins in a check of their own.

Not checked
-----------

- The comment in ``flow/place.tcl`` gives the clock tree's share of the
  west squares as about 12% against 5% elsewhere in the band; the squares
  read 5% to 14% in the west and 1% to 4% east of x 160 um.
- The blockage fractions come from four trials, judged after the tree and
  at global route; none was routed.
- ``load_extracted`` in ``flow/eco.tcl`` repeats most of the ECO
  revision's own procedure of that name in ``eco/eco_common.tcl``, which
  also reports the refetch path; the ECO scripts were left as they are.
