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

The route ran 2 hours 33 minutes on 14 threads to its 30th iteration
(peak 27.4 GB) and ended at 15 violations. Violations after each
iteration (minutes of each in brackets)::

    120156 (15) 38642 (12) 34995 (10) 8838 (7) 4859 (4) 3009 (3) 2252 (2)
    1992 (2) 1613 (3) 1213 (4) 643 (5) 389 (6) 310 (4) 249 (6) 235 (8)
    186 (7) 146 (10) 146 (4) 110 (7) 81 (5) 85 (1) 32 (11) 21 (0) 20 (2)
    20 (0) 20 (2) 20 (0) 16 (6) 16 (0) 15 (3) 15 (1)

Run repair-fifth's first four were 119880 39167 35399 8589, repair-third's
tenth 4,858. ``flow/drc_map.py`` on the report after the 14th iteration
and on the route's last report::

    DRC MAP build/flow/route_drc.rpt-14.rpt: 235 violations
    DRC MAP types: Lef58EolKeepOut 69, Short 59, Metal Spacing 42, Recheck 38, Lef58SpacingEndOfLine 17, Lef58CutSpacingTable 9, Cut Short 1
    DRC MAP square x 100 y 60 um: 161 (69% so far); Lef58EolKeepOut 56, Short 38, Recheck 27; M3 53, M2 53, M4 29

    DRC MAP build/flow/route_drc.rpt: 15 violations
    DRC MAP types: Metal Spacing 8, Short 6, Lef58EolKeepOut 1
    DRC MAP layers: M3 12, M2 3
    DRC MAP square x 100 y 60 um: 11 (73% so far); Short 5, Metal Spacing 5, Lef58EolKeepOut 1; M3 8, M2 3
    DRC MAP square x 140 y 60 um: 2 (87% so far); Short 1, Metal Spacing 1; M3 2
    DRC MAP square x 100 y 80 um: 2 (100% so far); Metal Spacing 2; M3 2
    DRC MAP most named: net:VSS 9, net:VDD 3, net:_114493_ 2, net:net37031 2, ...

The square at x 100, y 60 um is the densest after repair at global route
(85%) and led each route of the repaired RTL before. Twelve of the 15
name a supply net: signal wires on M3 against the rails' straps.

Swap round and finish
---------------------

::

    SLACK route, extracted: ss WNS -94.9 TNS -3642.2 hold 8.1, ff WNS 195.1 TNS 0.0 hold -4.5
    ELECTRICAL route, extracted: 67 pins over the slew limit, 0 over the capacitance limit
    ECO eco: 1317 cells swapped to SLVT, 2 taken back to LVT for hold, 0 kept for setup
    SLACK after eco, extracted: ss WNS -18.7 TNS -32.8 hold 8.1, ff WNS 195.1 TNS 0.0 hold -4.5
    ELECTRICAL after eco, extracted: 16 pins over the slew limit, 0 over the capacitance limit
    CLOCK extracted clk ss: insertion 503.4, registers -50.5 to +90.5, 2195 port registers within 37.4 of the mean, SRAMs -60.3 to +24.3
    REFETCH setup slack at SS from the candidate registers 31.6 ps
    SRAM setup slack at SS from the SRAM outputs 29.3 ps, into the SRAM inputs 153.1 ps; hold at FF into the SRAM inputs -4.0 ps
    GDS cells 185, empty: fakeram7_256x32 fakeram_256x64 fakeram_32x46

The route's extraction read SS WNS 95.1 ps below the last figure at
global route (+0.2 ps); the swap round's 1,317 SLVT swaps took it to
-18.7 ps (TNS -32.8 ps), and slew pins from 67 to 16. FF hold stayed at
-4.5 ps (-4.0 ps into the SRAM inputs). The refetch path from the
candidate registers keeps 31.6 ps at SS, against the 120 ps that review
finding DR-10 asks for (run clean-first: 156.4 ps on the RTL before the
repairs): a miss. The swap round's pass lines print the worst slack of
the first path group that ``find_timing_paths`` returns (``SS WNS 268.9``),
not the design's; its ``SLACK after eco`` line is the design's. Synthesis
to GDS took 4 hours 46 minutes.

Sign-off
--------

The whole ``signoff run`` of the base configuration (6 jobs) started on
the final database at 04:28 and had not ended when the work stopped, 73
minutes in (its deck had finished 7 windows); lock, design, size,
structure, equiv (6 of 6, compared with scan_en = 0), crossings (5 of 5)
and placement (4 of 4) had passed. A ``signoff run --only
slack,electrical,clocks,routing`` in a folder of its own gave, in 12
minutes (clocks and routing had not reported when the work stopped)::

    FAIL  electrical   9 of 13 items passed, 717 s
            fail slew/func/SS: 16 pins over; worst g_group[2].u_group.g_bank[0].u_bank.wdata[56]$_DFF_P_/D 0.4564 ns (at most 0.32)
            fail slew/func/TT: 2 pins over
    FAIL  slack        36 of 42 items passed, 719 s
            fail hold/func/SS: -0.00809 ns (at least 0), scan_in[14] to u_tag_store.ready[245]$_SDFF_PN0_/SI; 1 of 56898 endpoints miss
            fail hold/func/TT: -0.002626 ns (at least 0), scan_in[14] to u_tag_store.ready[245]$_SDFF_PN0_/SI; 1 of 56898 endpoints miss
            fail hold/func/FF: -0.004023 ns (at least 0), g_group[3].u_group.g_bank[3].u_bank.wdata[62]$_DFF_P_/QN to g_group[3].u_group.g_bank[3].u_bank.u_macro/wd_in[62]; 3 of 56898 endpoints miss
            (the same three in the shift mode)

Setup passes at every corner in both modes on sign-off's extraction,
where the flow's read SS WNS -18.7 ps. The SS hold miss is the scan
input budget that the views' read-back misses flat (-8.1 ps).

Own checks on the final database::

    SCAN PASS 32 chains, 27733 flops, lengths 86 to 892, 956 shift cycles on both clocks and 150 on hclk alone
    MEASURE cells 122043 - PASS
    MEASURE slvt_pct 2.4057 0..35 PASS
    MEASURE utilization_pct 67.674 50..70 PASS
    MEASURE clk_insertion_mean_ps 503.37 - PASS
    MEASURE clk_skew_ps 141.029 - PASS
    MEASURE port_register_offset_ps 36.4359 <=58.8 PASS

All 28 measure lines pass. The layout picture counts 11,379 clock tree
cells, 5,672 hold buffers and 12,167 repair buffers.

The hand-off views (``make views``) pass 93 of their 95 read-backs; the
scan inputs miss their hold budget on the flat netlist, by 8.1 ps at SS
and 2.5 ps at FF (their Liberty models read +28.9 and +20.4 ps). Every
other port group meets its budget flat, the tightest the memory inputs'
setup at SS (+31.5 ps).

.. image:: repair-sixth-layout.png

The picture is drawn from the final database.

Not run
-------

The ECO revision has not been laid out on this database. The trace match
(every run matches baseline 58826af40ef3 with 5 mends, 12 runs) and the
four-state check (834 core and 393 fabric cycles) passed on the RTL of
this run. No route violation and no setup, hold or slew miss was repaired
after the swap round.



