Fifth layout of the repaired RTL: crowded squares held back in the global route
=============================================================================

Run repair-fifth lays out the repaired RTL of commit a156d38 (unchanged
since) with the flow of commit 9bdcfd8, on a machine whose build folder
started empty, with 8 OpenROAD threads up to global route and 14 for the
detailed route. Synthesis, floorplan, placement and the clock tree are
those of run repair-fourth: every stage line up to the tree's repair came
out the same (``PLACED cells 102278``, ``SLACK after repair: ss WNS -1.6``,
densest square 80%). Two changes to the flow make it:

- The global route holds back more of M3 and M4 over the 5 um squares with
  more than 400 signal pins (``flow/crowded.tcl``, the procedure of the ECO
  revision's repair round), in the global route stage and in the ECO round
  eco1's fresh global route. The stage routes once without them to lay
  down the global-route cell grid that the regions follow.
- With two ECO rounds the first detailed route stops after its fourth
  iteration (last iteration 3), since it serves only eco1's extraction.

.. image:: repair-fifth-layout.png

The picture is drawn from the detailed route's database (four
iterations).

Cause
-----

Run repair-fourth's detailed route left 42% of its violations after four
iterations in four 20 um squares of the column at x 100 um (shorts and
end-of-line keep-outs on M2 to M4), where cell area was 80% to 84% after
repair at global route. The ECO revision's repair round, with the same
global-route settings, had brought its router from about 210 violations
to 1 (run eco-tenth).

A probe on the global-route database rebuilt here, which repeated run
repair-fourth's figures, routed with the settings over 509 squares (a
quarter of M3 and M4 held back on average) without overflow, with 1.83 m
of wire against 1.79 m. On that route the repair made on the plain route
read SS WNS -85.6 ps and FF hold -22.6 ps, against -35.1 and +5.6, so the
stage now repairs on the route with the settings.

Stages
------

::

    DENSITY global route: 477 squares of 5 um over 400 signal pins hold back 0.24 of M3 and M4 on average
    SLACK at global route: ss WNS -190.7 TNS -77307.3 hold -39.4, ff WNS 187.2 TNS 0.0 hold -70.6
    SLACK after repair at global route: ss WNS -92.1 TNS -440.6 hold 17.6, ff WNS 194.6 TNS 0.0 hold 0.3
    DENSITY after repair at global route: densest 20 um square 85% at x 100 y 60 um, 10 squares above 80%
    ROUTE violations 8589
    SLACK routed, extracted: ss WNS -157.8 TNS -5102.8 hold 10.6, ff WNS 186.7 TNS 0.0 hold -4.8
    ELECTRICAL route, extracted: 70 pins over the slew limit, 0 over the capacitance limit

Against repair-fourth (plain route): at global route SS WNS -121.4 ps and
FF hold -26.9 ps; after its repair -35.1 ps, TNS -142.6 ps and FF hold
+5.6 ps, with the densest square at 84% and 4 squares above 80%. The
repair at global route inserted 315 hold buffers and ended at -7.8 ps on
the W low gate's enable; the port buffers and the last legalization's
incremental route then took the figure to -92.1 ps, where repair-fourth
went from -10.6 to -35.1. Its last global route had no overflow. The
global route stage took 73 minutes (repair-fourth: 66).

Detailed route
--------------

The route ran 66 minutes on 14 threads. Violations after each iteration,
against run repair-fourth's on the plain route::

    repair-fifth   119880 39167 35399 8589
    repair-fourth  113288 47129 43222 11144

``flow/drc_map.py`` on the report after the fourth iteration::

    DRC MAP build/flow/route_drc.rpt-3.rpt: 8589 violations
    DRC MAP types: Lef58EolKeepOut 3455, Short 2082, Metal Spacing 1118, Lef58SpacingEndOfLine 824, Lef58CutSpacingTable 545, Recheck 484, Cut Short 80, Corner Spacing 1
    DRC MAP square x 100 y 60 um: 1753 (20% so far); Lef58EolKeepOut 753, Short 456, Lef58SpacingEndOfLine 172; M2 486, M3 481, M4 430
    DRC MAP square x 100 y 40 um: 1021 (32% so far); Lef58EolKeepOut 444, Short 237, Metal Spacing 113; M2 395, M3 267, M4 231
    DRC MAP square x 140 y 60 um: 648 (40% so far); Lef58EolKeepOut 274, Short 172, Metal Spacing 74; M2 207, M4 195, M3 146
    DRC MAP square x 120 y 60 um: 596 (47% so far); Lef58EolKeepOut 254, Short 146, Metal Spacing 67; M2 218, M3 177, M4 135

The count after four iterations fell by 23%. The square at the mouth of the
macro channel (x 100, y 80 um), second on repair-fourth with 1,472, is no
longer among the first four; the square at x 100, y 60 um still leads with
about as many as before (1,753 against 1,834).

Slack on the extraction
-----------------------

The worst setup path at SS (-157.8 ps) runs from
``u_ingress.write_hot[5]`` through a chain of 18 slew and wire buffers
(about 700 ps) to the write data register ``wdata[33]`` of bank 0 in
group 3; its last two gates are a NAND2x1 at 160 ps slew and an AO21x2
driving 35.2 fF at 239 ps slew, followed by a 163 ps wire buffer. The
fifteen worst endpoints of the clock group are all write data registers
of the banks (-157.8 to -61.9 ps). The extraction is 65.7 ps worse than
the repair's last figure at global route, where run repair-third's was
36.0 ps worse.

ECO round eco1
--------------

The first session repaired on the route's extraction: 188 slew buffers
on 151 nets, 248 resized gates for setup and 109 hold buffers, after which
the repairs read setup at +10.3 ps (the round's margin is 10) and hold at
+5.0 ps on the route's parasitics. It legalized 407 new or resized cells,
with 851 changed nets (36 clock nets), and cleared every other signal
net's wires. The second session's fresh global route, with
539 squares held back (0.25 of M3 and M4 on average), had no overflow on
any layer; its detailed route of every signal net was then in pin access
and its first iteration when the session ended, so no database of eco1
exists and its slack is not known.

Not run
-------

eco1's route, the swap round, finish, GDS, the whole sign-off and the ECO
revision's layout have not run on this layout. Whether the ECO round's
route converges faster than the first route's, and whether the held-back
squares cost setup on the bank write data paths after eco1, are not known.
The worst paths were read on the route's extraction only; no path was
compared with repair-fourth's, which has no routed database.
