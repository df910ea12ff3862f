Runs
====

One row per run that decided something. Timing is at SS with scan flops,
clock gates, 5% OCV and the setup uncertainty; before the clock tree the
clocks are ideal. Area is the placed standard-cell area without macros.

=================  =======================  ======  =======  ======  ========  ======  ==========  ========
run                stage reached            WNS ps  TNS ps   hold    overflow  DRC     area um2    cells
=================  =======================  ======  =======  ======  ========  ======  ==========  ========
placement-first    detailed placement       -26.7   -279.3   n/a     n/a       n/a     14,535      78,590
(plain allocator)
placement-first    detailed placement       +0.8    0        n/a     n/a       n/a     14,603      80,667
(restructured)
backend-first      clock tree               -43.6   -990.7   -76.5   n/a       n/a     29,055 (1)  n/a
(plain allocator)
backend-first      global route, stopped    -115.4  -19,248  -99.3   478       n/a     29,055 (1)  n/a
route-congestion   global route             -46.8   -422.3   -61.5   78        n/a     n/a         81,398
(grid of 9-cut                                                                                     (placed)
stacks)
route-first        GDS, detailed route      -121.0  -13,920  -13.7   0         20,752  29,749 (1)  98,272
                   bounded at 5 iterations                   (FF)
route-second       GDS, detailed route      -62.0   -8,095   -9.5    0         32      29,634 (1)  103,345
                   bounded at 6 iterations                   (FF)
route-third        GDS, ECO and full        -42.8   -1,135   -29.9   0         8 (2)   29,907 (1)  104,977
                   route, patches lost                       (FF)
route-fourth       detailed route           -95.6   -5,435   -10.4   0         1 (3)   29,459 (1)  109,425
                   (3)                                       (FF)                                  (4)
route-fifth        GDS, threshold-swap      -72.2   -5,779   -22.0   0         0 (5)   29,018 (1)  103,110
                   ECO, sign-off in four                     (FF)                                  (6)
                   runs
route-sixth        GDS, threshold-swap      -19.2   -73      -15.0   0         0 (5)   28,712 (1)  98,005
                   ECO, one whole                            (FF)                                  (6)
                   sign-off run
route-sixth-eco2   route-sixth's routed     -19.0   -67      +0.6    0         0 (5)   28,712 (1)  98,173
                   database, two-round ECO                   (FF)                                  (6)
                   and full reroute, GDS
route-sixth-eco4   route-sixth-eco2 after   +8.6    0        +0.036  0         0 (5)   28,712 (1)  98,250
                   a full closure round                      (FF)                                  (6)
                   and a swap round, GDS,
                   SIGNOFF PASS
clean-first        clean-checkout make      +11.8   0        +3.3    0         0 (5)   n/a         98,450
                   signoff of 3d11fc7: GDS                   (FF)                                  (6)
                   after two ECO rounds,
                   SIGNOFF PASS
repair-placement   repaired tracker,        -32.1   -153.0   n/a     n/a       n/a     15,815      87,412
(first)            detailed placement
repair-placement   frozen outline, no       +3.3    0        n/a     n/a       n/a     15,775      87,094
(third)            AR handover from the
                   pins, detailed
                   placement
repair-first       detailed route, stopped  -171.9  -11,646  -11.8   0         43      n/a         119,284
(port repair)      before its ECO round                      (FF)
repair-sixth       GDS after one route to   -18.7   -32.8    -4.5    0         15      n/a         122,043
(one route to its  its 30th iteration and                    (FF)               (15)
end)               the swap round (15)
repair-fifth       detailed route bounded   -157.8  -5,103   -4.8    0         8,589   n/a         121,997
(crowded squares   at 4 iterations, its                      (FF)               (14)
held back)         ECO round stopped (14)
repair-fourth      global route; detailed   -35.1   -142.6   +5.6    0         11,144  n/a         120,353
(room for the      route stopped in its                      (FF)               (13)
tree in the west)  5th iteration (13)
repair-third       detailed route bounded   -65.3   -2,436   -13.9   0         4,858   n/a         119,802
(route bounded at  at 10 iterations, its                     (SS)
10 iterations)     ECO round not run
repair-second      global route; detailed   -29.3   -227.6   +4.6    0         2,071   n/a         119,802
(refetch park,     route stopped in its                      (FF)               (12)
per-bank select)   13th iteration (12)
eco-twelfth        eco-tenth after its      +2.7    0        -1.7    n/a       0       29,592 (1)  98,450
                   swap round: closing                       (FF)               (11)               + 3,019
                   round, only its own                                                             - 459
                   nets routed again, GDS;                                                         (11)
                   LVS 36 shorts
eco-tenth          ECO revision on          -35.9   -73.6    -11.5   0         1       29,586 (1)  98,450
                   clean-first: repair                       (SS)               (10)               + 2,960
                   round with the crowded                                                          - 459
                   squares held back in
                   the global route, swap
                   round, GDS
eco-ninth          eco-eighth's route and   n/a     n/a      n/a     0         239     n/a         98,450
                   a repair round: hold,                                        (9)                + 2,827
                   slew, patch spread,                                                             - 459
                   every signal net routed
                   again; stopped after
                   the router's 17th
                   iteration
eco-eighth         ECO revision on          -1.5    -4.0     -3.6    0         299     29,574 (1)  98,450
                   clean-first, sixteen                      (FF)               (9)                + 2,827
                   room flags; patch                                                               - 459
                   spread and repaired,
                   route bounded at 20
                   iterations, swap round,
                   GDS
eco-seventh        ECO revision on          -557.4  n/a      n/a     n/a       1,221   n/a         98,250
                   route-sixth-eco4, room                                       (9)                + 690
                   registered a cycle                                                              - 53
                   early; patch and
                   incremental route,
                   stopped after the
                   router's 9th iteration
eco-sixth          ECO revision on          -370.1  n/a      n/a     n/a       9,245   n/a         98,250
                   route-sixth-eco4, patch                                      (9)                + 2,356
                   and route, stopped in                                                           - 922
                   the router's 7th
                   iteration
eco-fifth          ECO revision on          -506.1  -245119  -21.7   n/a       35,125  29,887 (1)  103,621
                   route-fifth, GDS; route                   (FF)               (7)                (8)
                   bounded at 3 iterations
=================  =======================  ======  =======  ======  ========  ======  ==========  ========

(1) design area after the clock tree and its repair, macros included.

(2) the router's count; the database lost the router's patches, and
sign-off found thousands of misses (see the record).

(3) timing of the routed design on its extraction, before the ECO; DRC is
the router's count (global route had read -56.0 ps after repair).

(4) instances at detailed route, taps and the 20 macros included.

(5) sign-off's deck on 105 of the die's 522 windows. The router left 3
violations on route-fifth (2 M2 shorts, which lvs also finds, and 1 M3
spacing), 1 on route-sixth (an M3 spacing at a bank pin) and none on
route-sixth-eco2, route-sixth-eco4 and clean-first.

(6) placed cells on the final database, sign-off's placement figure.

(7) the router's count after its third iteration; timing and area are the
ECO finish stage's own figures on its extraction.

(8) route-fifth's 103,110 with 567 cells added and 56 removed by the patch.

(9) the router's count when the route was stopped (after its sixth
iteration for eco-sixth, its ninth for eco-seventh); WNS is the worst path
from the candidate registers against the flow's target, on the base
extraction with placement estimates on the patch's nets for eco-sixth and
on placement estimates throughout for eco-seventh. For eco-eighth, the
router's count at the end of its 21 iterations (bounded at 20), and WNS,
TNS and hold from the flow's extraction after the swap round.

(10) the router's count at the end of the repair round's route (64
iterations), as sign-off's routing check read it; timing is the flow's
extraction after the swap round, hold at SS (FF +0.4).

(11) the router's count at the end of the closing round's route of its
182 nets, which did not see the other nets' wires: sign-off's LVS found 36
shorts. Timing is the flow's extraction after the finish, hold at FF (SS
+17.6); no overflow figure, since the round's global route is
incremental. Cells from sign-off's frozen check.

(12) timing after repair at global route, hold at FF (SS +13.8); DRC the
router's count after its 12th iteration; cells those of the global
route's database.

(13) timing after repair at global route, hold at FF (SS +32.6); DRC the
router's count after its fourth iteration (0 to 3); the route was in its
fifth when the session ended, and no routed database was written; cells
those of the global route's database as the layout picture counts them.

(14) timing on the extraction of the detailed route, bounded at four
iterations (0 to 3) since it serves only the ECO round's repairs, hold at
FF (SS +10.6); DRC the router's count after its fourth iteration; the ECO
round eco1 repaired and its route was stopped when the session ended;
cells those of the route's database as the layout picture counts them.

(15) timing on the flow's extraction of the final database after the
swap round, hold at FF (SS +8.1); sign-off's slack check read setup met
at every corner and hold -8.1 ps at SS, -4.0 ps at FF; DRC the router's count after its 30th
iteration; cells those of the final database as the measurement counts
them.

Records:

- *First legal placement* covers the two placement rows.
- *First clock tree and global route* covers the two backend rows.
- *Route congestion over the banks* covers the route-congestion row (timing
  after the clock tree and its repair, overflow at global route).
- *First full pass to GDS and the whole sign-off* covers the route-first row
  (sign-off timing on extracted parasitics, overflow at global route, the
  router's violation count, design area with macros).
- *Second pass: density, scan port and clock buffers* covers the
  route-second row (the same figures as route-first's row; DRC is the
  router's count, sign-off's deck judged none).
- *Third pass: power grid, ECO on the routed design, port and clock
  buffers* covers the route-third row (the same figures; the power grid
  trials are in it too).
- *Fourth pass: closure by violation class* covers the route-fourth row,
  with a section for each class of route-third's misses, the power grid
  trial at the stream table banks and the ECO routing trials on the second
  and third passes' databases.
- *Fifth pass: hold margin, threshold-swap ECO and the whole sign-off*
  covers the route-fifth row (sign-off timing, drc and area; the tree's
  hold margin, the cause of the scan-hop hold misses, the layer trial at
  global route and the ECO revision's patch step are in it too).
- *Sixth pass: ready ports off the data selects, tree-ordered scan stitch*
  covers the route-sixth row (sign-off timing, drc and area; the RTL change
  at the ready ports, the stitch, a study of the routed clock against its
  estimate and a tree trial at global route are in it too), and the
  route-sixth-eco2 row.
- *Closure rounds on route-sixth's database: rail stacks, port clock
  delay, far sinks* covers the route-sixth-eco4 row (sign-off timing, drc
  and placed cells; the diagnosis of each class that route-sixth-eco2
  left open, and the whole sign-off run that passed).
- *Clean-checkout make signoff of commit 3d11fc7* covers the clean-first
  row (sign-off timing, drc and placed cells, the flow's stage lines and the
  project's own checks on that run's final database).
- *Layout of the repaired RTL* covers the repair-first row (timing from
  the route's extraction, DRC the router's count, cells those of the global
  route's database).
- *Sixth layout of the repaired RTL: one detailed route to its end* covers
  the repair-sixth row.
- *Fifth layout of the repaired RTL: crowded squares held back in the
  global route* covers the repair-fifth row (timing from the route's
  extraction, DRC the router's count after its fourth iteration, cells
  those of the layout picture, from the route's database).
- *Fourth layout of the repaired RTL: room for the clock tree in the west*
  covers the repair-fourth row.
- *Third layout of the repaired RTL: the first route bounded* covers the
  repair-third row (timing from the route's extraction, DRC the router's
  count after its tenth iteration, cells those of the global route's
  database).
- *Second layout of the repaired RTL* covers the repair-second row
  (timing after repair at global route, cells those of the global route's
  database).
- *Placement of the repaired tracker* covers the two repair-placement rows
  (its second placement, on an outline over the die area, is in the record).
- *ECO revision on clean-first: a closing round that routes only its own
  nets* covers the eco-twelfth row (timing from the flow's extraction after
  the finish, DRC the router's count, area the flow's design area); its
  whole sign-off run is in it.
- *ECO revision on clean-first: the crowded squares held back in the
  global route* covers the eco-tenth row (timing from the flow's
  extraction after the swap round, DRC the router's count, area the flow's
  design area, cells those of sign-off's frozen check); its whole sign-off
  run, own checks and a closing round that was not landed are in it.
- *ECO revision on clean-first: a repair round after the route* covers the
  eco-ninth row (no timing: the repair round's route was stopped before
  its database was written; DRC the router's count; cells those of
  eco-eighth's final database, before the round's 133 buffers).
- *ECO revision on clean-first: sixteen room flags, the patch repaired*
  covers the eco-eighth row (timing from the flow's extraction after the
  swap round, DRC the router's count, area the flow's design area).
- *ECO revision on route-sixth-eco4: the room decided a cycle early*
  covers the eco-seventh row (its WNS is the new register's input path on
  placement estimates, against the flow's target for paths from the
  candidate registers).
- *ECO revision on route-sixth-eco4: the patch again, and a route around
  the clock* covers the eco-sixth row.
- *ECO revision on route-fifth: the refetch margin to GDS* covers the
  eco-fifth row (the patch, the five starts of the ECO route, finish and
  sign-off of the ECO revision).
- *Estimate against extraction: the wire estimate at global route* compares
  the estimate with sign-off's extraction on route-third's worst 20
  endpoints and derives the fitted layer and via figures.
