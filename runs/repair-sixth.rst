Sixth layout of the repaired RTL: one detailed route to its end
===============================================================

Run repair-sixth lays out the repaired RTL of commit a156d38 (unchanged
since) with the flow of commit a106983, on a machine whose build folder
started empty, with 8 OpenROAD threads up to global route and 14 from the
detailed route on. Synthesis, floorplan, placement and the clock tree are
those of runs repair-fourth and repair-fifth: every stage line up to the
tree's repair came out the same (``PLACED cells 102278``, ``SLACK after
repair: ss WNS -1.6``, densest square 80%). Two changes to the flow make
it:

- One ECO round, the swap round, by default (``ECO_ROUNDS = 1``): the first
  detailed route runs to ``ROUTE_ITERATIONS`` (30) instead of stopping
  after four iterations for eco1's repairs. By the stage times of runs
  repair-third and repair-fifth, eco1's second detailed route of every
  signal net put synthesis to the base revision's sign-off at about seven
  hours, against about five and a half with one route.
- The global route stage repairs setup and hold once more after the port
  buffers and its last legalization, since in run repair-fifth these took
  SS WNS from -7.8 ps at the end of the repair to -92.1 ps (repair-fourth:
  -10.6 to -35.1).

Stages
------

::

    PLACED cells 102278, SLVT 0.7%, cell area 18783 um2, WNS -8.8 ps, TNS -53.1 ps
    SLACK after repair: ss WNS -1.6 TNS -4.0 hold 7.2, ff WNS 213.2 TNS 0.0 hold 3.8
    DENSITY global route: 477 squares of 5 um over 400 signal pins hold back 0.24 of M3 and M4 on average
    SLACK at global route: ss WNS -190.7 TNS -77307.3 hold -39.4, ff WNS 187.2 TNS 0.0 hold -70.6
    SLACK after the port buffers and legalization: ss WNS -92.1 TNS -440.6 hold 17.6, ff WNS 194.6 TNS 0.0 hold 0.3
    SLACK after repair at global route: ss WNS 0.2 TNS 0.0 hold 17.6, ff WNS 207.3 TNS 0.0 hold 10.0
    DENSITY after repair at global route: densest 20 um square 85% at x 100 y 60 um, 10 squares above 80%

Up to the port buffers and the legalization after them, every line is
run repair-fifth's. The stage's added repair found 42 setup endpoints,
all write data registers of the banks led by bank 0 of group 3 (-92.1 ps,
TNS -440.6 ps); it removed 23 buffers, resized 40 gates (28 of them Vt
swaps), inserted 10 buffers and swapped pins on 12 gates, ending at
+0.175 ps with no violating endpoint. Its hold repair inserted 30 hold
buffers and took FF hold from +0.3 ps to +10.0 ps. After the last legalization
the figures are those the repair ended at, to 0.1 ps. The stage took
about 72 minutes on 8 threads (repair-fifth: 73).

Detailed route
--------------

The route runs on 14 threads to 30 iterations. Violations after each
iteration (minutes of each in brackets)::

    120156 (15) 38642 (12) 34995 (10) 8838 (7) 4859 (4) 3009 (3) 2252 (2)
    1992 (2) 1613 (3) 1213 (4) 643 (5) 389 (6) 310 (4) 249 (6) 235 (8)
    186 (7) 146 (11) 146 (4) 110 (7)

Run repair-fifth's first four were 119880 39167 35399 8589, repair-third's
tenth 4,858. ``flow/drc_map.py`` on the report after the 14th iteration::

    DRC MAP build/flow/route_drc.rpt-14.rpt: 235 violations
    DRC MAP types: Lef58EolKeepOut 69, Short 59, Metal Spacing 42, Recheck 38, Lef58SpacingEndOfLine 17, Lef58CutSpacingTable 9, Cut Short 1
    DRC MAP layers: M3 103, M2 74, M4 29, M5 15, V3 8, M1 4, V4 2
    DRC MAP squares of 20 um with violations: 10
    DRC MAP square x 100 y 60 um: 161 (69% so far); Lef58EolKeepOut 56, Short 38, Recheck 27; M3 53, M2 53, M4 29
    DRC MAP square x 100 y 40 um: 37 (84% so far); Lef58EolKeepOut 9, Recheck 9, Short 7; M3 21, M2 13, V3 3

The square at x 100, y 60 um is the densest after repair at global route
(85%), and led each route of the repaired RTL before.

Not run yet
-----------

The route was in its 19th iteration when this record was written. The
swap round, finish, GDS, the whole sign-off and the ECO revision's layout
have not run on this layout.


