ECO revision on clean-first: the crowded squares held back in the global route
==============================================================================

Run eco-tenth is the sixth attempt at the ECO revision. It keeps run
eco-eighth's patch, placement and bounded route on clean-first's final
database and eco-ninth's repair round (*ECO revision on clean-first: a
repair round after the route*), drops the move of the patch's cells out of
the crowded squares, and lets the repair round's global route hold back
more of M3 and M4 over them. Its build began as a copy of eco-ninth's up to
the routed database (the same files as eco-eighth's). ``make
build/eco-tenth/route.odb ECO_BUILD=build/eco-tenth
ECO_BASE_DB=<clean-first>/flow/final.odb`` ran the repair round's first
session; its second session was started by hand with the command and
environment that the make rule gives (14 threads, 64 iterations), after a
first start of it had been stopped (below). ``make
build/eco-tenth/final.gds`` and ``make eco-signoff ECO_FLOW_THREADS=8
ECO_SIGNOFF_ARGS=--record`` built and signed off the rest. The scripts are
those of commit 972d7e1; the header comment of ``eco/repair.tcl`` changed
after the route had started, its code did not.

Moving the patch's cells costs the clock
----------------------------------------

The repair round's first session now times the same placement estimate
before and after the cells move. Three ways of moving them were tried in
builds of their own on the same repaired database, each against
``SS WNS 2.5 ps`` and a refetch figure of 2.5 ps before the move::

    eco-ninth's move (446 cells out of 53 squares over 480 signal pins):
    SLACK placement estimate, after the spread: ss WNS -201.7 TNS -2425.3 hold -77.5, ff WNS 212.8 TNS 0.0 hold -122.3
    REFETCH placement estimate, after the spread: setup slack at SS from the candidate registers -96.0 ps

    a wider move (1,382 cells out of 187 squares over 420 pins or 66% of the area, to squares at or under 62%):
    SLACK placement estimate, after the spread: ss WNS -789.4 TNS -105410.7 hold -77.5, ff WNS 26.4 TNS 0.0 hold -121.6
    REFETCH placement estimate, after the spread: setup slack at SS from the candidate registers -700.6 ps

A global placement of the 2,787 movable cells with every other cell fixed
(target density 0.65) was stopped at its 1,440th iteration, still at 25%
overflow and with the wirelength 1.6 times its start (1.97 against
1.22 m); a timing-driven one inserted 226 buffers of its own and was
stopped. The patch's cells sit where their cones need them, so this run
leaves them there: after legalization of the round's 134 new cells the
estimate reads the same as before (SS WNS 2.5 ps).

The crowded squares in the global route
---------------------------------------

Eco-eighth's last 299 violations were shorts and end-of-line keep-outs on
M2 to M4 among base nets of the allocator's stream records, where the
patch took 5 um squares from 355 to 490 signal pins to 470 to 640, while
the fresh global route had no overflow and used about 35% of M2. The base
has 345 squares over 70% of their area and routed clean, so area alone does
not explain it; pins do. The repair round's global route therefore holds
back a tenth more of M3 and M4 for each 40 signal pins over 400 in a
square, up to a half, so that wires that only pass go round::

    ECO global route: 255 squares of 5 um over 400 signal pins hold back 0.25 of M3 and M4 on average
    M3         Vertical      1645697       1336649          18.78%
    M4         Horizontal    1265679        998002          21.15%
    Total          6817763       2054042           30.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1410608 um

The first start held back M2 and M3. On M2 the region adjustment
underflowed in cells where M2 has no room left (``GRT-0113 Underflow in
reduce: cap, reducedCap: 0, 65528``), and M2's resource rose from
1,269,783 to 1,654,814 instead of falling, so that start was stopped at
its global route. Short trials of the global route alone showed M3 and M4
taking the adjustment without underflow; M2 keeps the base flow's tenth.
The total wirelength is within 0.1% of eco-ninth's (1,409,922 um).

The router's count after each iteration::

    iteration   0        1       2       3      4    5    6    7    8   9   10  11  12  to 15  16 on
    violations  107,126  15,079  10,138  2,393  921  401  187  109  99  60  18  18  2   2      1

Eco-ninth's start without the move had 117,965, 20,115, 14,297 and 5,036
over the first four and held at about 210 from its 15th; this one follows
the base flow's own route (80,549, 22,876, 19,750, 2,579) and ended in 45
minutes with one violation::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_allocator.g_stream\[8\].record_clk
        bbox = (168.7500, 53.7130) - (168.7530, 53.7470) on Layer M3

It lies between the supply and a clock net that keeps its wires from the
base, and the router did not clear it in 48 further iterations.

Timing after the route
----------------------

Every signal net was routed again, so base nets took new routes::

    SLACK after route, extracted: ss WNS -74.5 TNS -1744.0 hold -11.5, ff WNS 173.4 TNS 0.0 hold 0.4
    ELECTRICAL after route, extracted: 69 pins over the slew limit, 0 over the capacitance limit
    ECO eco: 1026 cells swapped to SLVT, 5 taken back to LVT for hold, 2 kept for setup
    SLACK after eco, extracted: ss WNS -35.9 TNS -73.6 hold -11.5, ff WNS 175.7 TNS 0.0 hold 0.4
    ELECTRICAL after eco, extracted: 18 pins over the slew limit, 0 over the capacitance limit
    REFETCH setup slack at SS from the candidate registers -6.8 ps

The worst setup path is a base path, mem_wready to the enable of the
memory write data's clock gate (``u_memory_engine.u_w_low_gate``): the same
cells read +16.3 ps on clean-first's database and -35.9 ps here, where the
hold buffer's output wire went from 57.7 to 91.0 ps and the gate's input
from 34.8 to 46.4 ps. The hold miss is a scan input in group 3
(``g_group[3].u_group.addr[4]`` SI), whose wire fell from 21.1 to 8.5 ps
against 113 ps of clock skew between the two registers. The refetch figure
is slack against the flow's bound on paths from the candidate registers,
the period less review finding DR-10's 120 ps: the refetch path has
113.2 ps at the full period, 6.8 ps under DR-10's 120 (eco-eighth 118.8,
the base 156.4).

Sign-off
--------

``signoff run signoff/klamath_rbm_eco.toml --record`` (signoff 1.6d, 86
minutes on 8 jobs)::

    PASS  frozen       10 of 10 items passed, 184 s
    FAIL  lvs          7 of 8 items passed, 1115 s
            fail pending/*: nothing fails under the pending row klamath_rbm_eco:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 4187 s
            fail pending/*: nothing fails under the pending row klamath_rbm_eco:drc: remove the row
    OPEN  routing      4 of 5 items passed, 5178 s
            fail rules/Metal_Spacing/M3: 1 ... VDD and clknet_0_u_allocator.g_stream[8].record_clk at 168.751 53.730 um
    OPEN  slack        39 of 42 items passed, 3568 s
            fail setup/func/SS: -0.02792 ns (at least 0), mem_wready to u_memory_engine.u_w_low_gate.u_icg/ENA; 2 of 46339 endpoints miss
            fail hold/func/SS: -0.01152 ns (at least 0), g_group[3].u_group.g_bank[1].u_bank.wdata[11]$_DFF_P_/QN to g_group[3].u_group.addr[4]$_DFFE_PP_/SI; 1 of 46334 endpoints miss
            fail hold/shift/SS: -0.01152 ns (at least 0), (the same path)
    OPEN  electrical   7 of 13 items passed, 3560 s
            fail slew/func/SS: 18 pins over; worst _129046_/A 0.4514 ns (at most 0.32)
    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_added: 2960 (at most 150)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row klamath_rbm_eco:record: remove the row
    SIGNOFF FAIL klamath_rbm_eco (not signed off): 23 passed; failed: drc, lvs, record; open: routing, slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults

LVS, DRC and the record now pass in substance: each fails only because its
pending row, written for eco-eighth's 27 shorts, 4 spacing violations and
missing rows, no longer covers a miss, and the rows are removed with this
record. The run wrote the ECO revision's 17 figures to runs/signoff.csv
(setup -27.9 ps, hold -11.5 ps, 1,340,100 um of wire, 112.6 mW). The frozen
check's figures: 2,960 cells added (the patch's 2,674, the patch step's
153 repair cells and this round's 133 buffers), 459 removed, 21 moved, 895
resized (mostly the swap round's threshold swaps) and 85,702 nets routed
again; macros, pins, power grid and clock tree pass unchanged, the 20 new
flops under ``except``.

Own checks
----------

``make eco-signoff`` then ran the project's own checks on the final
database; each passed::

    SCAN PASS 32 chains, 22459 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    XCHECK PASS 834 core and 393 fabric cycles checked, 3 B responses, 8 R beats, 12 AHB accesses
    ECO-TRACE-MATCH PASS every run at margin 0 matches baseline 58826af40ef3
    MEASURE slvt_pct 2.3536 0..35 PASS
    MEASURE port_register_offset_ps 52.0537 <=58.8 PASS

and the other 26 measure lines pass too (clock insertion 548.0 ps mean,
skew 127.9 ps, 20 SRAMs). The make target ends in failure because the
sign-off run failed.

Hand-off views
--------------

``make views-eco ECO_BUILD=build/eco-tenth`` built and read back the ECO
revision's views: 94 of 95 read-backs pass, and one fails on the same path
as sign-off's setup miss::

    VIEWS FAIL ss memory inputs setup: model +11.0 ps, flat -27.9 ps, budget missed
    VIEWS CHECK FAIL build/views/eco

The producer and consumer inputs keep +44.0 ps at SS on the flat netlist.

A closing round that was not landed
-----------------------------------

A closing round on the swapped database was tried by hand in build
eco-eleventh (a script kept beside that build, not in the flow): setup,
hold and slew repairs on the route's extraction, legalization with every
other cell locked, and a route of only the nets whose pins changed::

    SLACK eco, extracted, after the repairs: ss WNS -11.8 TNS -11.8 hold 16.7, ff WNS 192.6 TNS 0.0 hold 5.7
    ELECTRICAL eco, extracted, after the repairs: 1 pins over the slew limit, 0 over the capacitance limit
    ECO fix: 70 new or resized cells legalized, 175 nets routed again

The database carries the repair round's guides for every net, and with
them the router took up the whole design (1,144,719 guides, 494,516 wires
in track assignment), so that start was stopped. With the guides of every
other net taken away, the router stopped twice on DRT-1231 at scan-enable
pins of unchanged registers, also with every access point destroyed
first; freeing those two nets and routing again gave no violation, but the
router then wrote back no wires for any net (``ECO 99459 nets have no
wires after fix``). No database of the round exists, and the repairs'
figures above are on the extraction with estimates for the changed nets.

What is left
------------

Eco-tenth is the ECO revision of record: its route, its sign-off and its
own checks replace eco-eighth's. Its misses are the 2,960 cells against
150 (the formulation, unchanged since eco-eighth), two setup endpoints at
SS (-27.9 ps) and one hold endpoint at SS (-11.5 ps), all base paths moved
by routing every signal net again, 18 pins over the slew limit at SS, and
one spacing violation between VDD and a held clock net. The next step is a
closing round that routes only its own nets while every other wire stays
(the held-net route of the ECO section of ``signoff help closing``), or a
route that also frees the one clock net.

.. image:: eco-tenth-layout.png
