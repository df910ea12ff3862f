Fifth pass: hold margin, threshold-swap ECO and the whole sign-off
===================================================================

The fifth pass (run route-fifth) rebuilt the level from synthesis in an
empty build folder, with the flow of commit c24e1a7 and the ECO stage of
the commit that carries this record. Synthesis, floorplan, placement and
scan stitching gave the same database as route-fourth: 81,514 cells after
detailed placement, SLVT 0.3%, and the same tree and hold census before
repair. The changes of this pass start at the tree's hold repair.

Hold margin at the tree
-----------------------

In route-fourth the tree's hold repair worked to 15 ps on top of the 10 ps
hold uncertainty, saw 14,814 endpoints of which 9,159 lay only inside the
margin, and stopped at its buffer limit with hold still failing. With the
margin at 5 ps, on the same placement and tree:

======================================  ===========  ===========
after the tree's repair (estimate)      route-fourth route-fifth
======================================  ===========  ===========
hold margin                             15 ps        5 ps
hold buffers inserted                   10,675       6,413
SS setup WNS                            -36.6 ps     -10.9 ps
SS hold                                 -43.4 ps     +6.8 ps
FF hold                                 -46.5 ps     +3.4 ps
======================================  ===========  ===========

Global route repairs hold again with 10 ps on its own parasitics (2,963
more hold buffers in this pass).

Scan hops between clock leaves
------------------------------

The census before repair at FF still reads 3,116 of the 6,578 hops between
leaves failing (worst -22.5 ps) and none of the hops within a leaf. A study
of the tree stage's database before repair (the stage rerun from
route-fifth's placement up to the census) found the cause. The reorder does
what it intends: launch and capture clock pins differ by a median of
+0.09 ps on the same figure that the census uses, and pin arrivals at the
reorder and at the census agree on all 22,466 clock pins. The hold check,
though, takes 5% off the launch clock and adds 5% to the capture clock
(the SDC's 0.95/1.05 derate), and the clock reconvergence pessimism removal
returns that only on the part of the tree the two registers share. Leaves
sorted by arrival alone put side by side leaves that meet only at the
trunk centre or near the top of a quadrant, with about 200 ps of clock path
each below the split:

==========================================  =======  ======  ========  ==========
where the two clock paths split             failing  inside  CRPR      derate
                                                     margin  (median)  (median)
==========================================  =======  ======  ========  ==========
trunk centre (east and west halves)         1,131    262     4.8 ps    -36.0 ps
branch (north and south of one half)        124      107     8.4 ps    -31.9 ps
tap                                         40       46      10.9 ps   -28.8 ps
top three levels of a quadrant tree         1,821    1,276   14.7 ps   -26.4 ps
deeper (inside a gated tree, or siblings)   0        n/a     ~35 ps    ~-5 ps
==========================================  =======  ======  ========  ==========

With the unshared derate taken out, all 3,116 pass at +12.8 ps or better,
the floor of the hops within a leaf (+12.7 ps). The worst hop joins two
registers 3.2 um apart on either side of the centre line (one behind a
tracker clock gate on the south-east tap, the other behind an ingress gate
on the south-west tap): CRPR -4.81 ps, library hold time 5.39 ps, slack
-22.51 ps. SI hold time (median 4.97 ps), clock to QN (27.8 to 47.2 ps),
the wire (median 0.7 ps) and the spread of pins within a leaf (median
0.27 ps) do not separate failing hops from passing ones.

The fix is to order scan registers by the tree itself. Taking every
register of a clock in a depth-first walk of its tree (each branch in
falling arrival) and cutting the walk back into chains of their former
lengths left 4,023 hops between leaves and 5 failing ones (worst -14.6 ps),
against 6,578 and 3,116; SS TNS after the tree went from -13,943 to
-12,550 ps, and the scan wire between registers from 240.6 to 224.6 mm.
Only the stage up to the census was run with it: hold repair, routing and
sign-off were not. Registers then move between chains, and the ECO
revision's patch reads the scan stage's chain list, so that change waits
for a pass of its own and is not in the flow of this one.

Global route
------------

A layer trial took M4 down to 65% of its tracks and M5 and M7 up to 95%
(route-third's routing picture had M4 at 65 to 80% over the logic band and
M7 at 2%). It was still removing overflow at its 14th extra iteration
when it was stopped, where the stock adjustment of 10% ended its overflow
after 9. The horizontal layers carry the same share of their tracks (M2
40%, M4 45%, M6 42% in the kept route), so the demand cannot move from M4
to another horizontal layer, and M5 and M7 are vertical. The 10%
adjustment stays::

    Layer  Resource  Demand   Usage
    M2     1136617   454418   39.98%
    M3     1512470   569699   37.67%
    M4     1148119   516303   44.97%
    M5     1205702   261663   21.70%
    M6     1047749   441186   42.11%
    M7     1211054    23895    1.97%
    Total wirelength: 1539288 um, 979,835 vias, no overflow

Repair now works slew and capacitance to 80% of their limits, since
route-fourth's extraction had 993 pins over the slew limit that the repair
had left within it: it found 1,639 slew and 50 capacitance violations and
inserted 3,391 buffers in 1,497 nets. Setup repair ended at -17.6 ps with
40 endpoints failing, and the stage's last figure reads::

    SLACK at global route: ss WNS -214.9 TNS -22903.1 hold -58.3, ff WNS 152.0 TNS 0.0 hold -73.4
    SLACK after repair at global route: ss WNS -61.7 TNS -6719.9 hold 10.4, ff WNS 127.6 TNS 0.0 hold -9.8
    PORTS after repair: 141 ports that meet logic buffered

A fresh global route of the stage's database in a separate session read
-46.3 ps (TNS -1,256 ps), so about 15 ps of the gap between -17.6 and
-61.7 ps is the incremental route after the last legalization, and the
rest comes from the port buffers and the legalizing moves. The worst
endpoints of that session are the data bank write data from
``me_rwr_valid`` (-46.3 ps), the memory write clock gate's enable from
``mem_wready`` (-30.5 ps), ``cons_rdata`` (-25.6 ps) and ``mem_wdata``
(-24.6 ps). The refetch path reads 87.8 ps over its flow-only 120 ps
tightening.

ECO revision: the patch step
----------------------------

The ECO revision's patch step chose the changed register inputs and the
existing nets it could reuse by random simulation, and checked its patch
by the same simulation. A write of the global control register almost
never appears in random register states, so it missed the changes at the
16 record clock-gate enables, the MARGIN read-back (``reg_rdata[11:8]``)
and the retry flags, and it reused constant-valued nets for unrelated
functions (the MARGIN flops' inputs came from the candidate occupancy
select). ABC, with register outputs as free inputs, found 869 changed
endpoints where simulation saw 598 to 613, and found the 250-cell patch of
the fourth pass different from the ECO synthesis at 873 endpoints, while
the step reported agreement. Sign-off's equivalence check would have
failed that patch.

ABC now confirms every changed endpoint, every endpoint behind a cut and
every reused net, its counterexamples join the simulation patterns, nets
that are constant on random patterns are never reused, and the step fails
unless the patched netlist is proven equal to the ECO synthesis at every
endpoint, or when the prover is missing, times out or answers
unreadably. ``make eco-patch-check`` (in CI) shows the check failing on a
patch that ignores a register write, which 4,096 random patterns pass,
and on a run without the prover.

On a copy of route-fifth's placed database the patch converged in three
rounds:

=====  ===========  ===============  ===============  ===================
round  cells added  counterexamples  endpoints not    reused nets not
                                     proven           proven
=====  ===========  ===============  ===============  ===================
1      251          0                36               9 of 680
2      509          45               26               25 of 1,181
3      567          96               0                0 of 1,228
=====  ===========  ===============  ===============  ===================

The 567 added cells (4 flops) are proven equal at all 24,692 endpoints,
and the budget check stops the step there against 150. Most of them are
the two 10-bit, 16-way selects of the candidate stream's occupancy and
window, which the base revision does not have (it selects only a
per-stream full flag for the candidate). No formulation of the specified
rule within 150 cells was found: borrowing the occupancy select of the
register read changes the specified behaviour and still needs a window
select, and a form written as window minus occupancy above the margin
took 298 cells in a separate measurement. The patch was not placed,
routed or timed on a routed database, and the formal check does not cover
the new flops' clock and scan hookup.

Detailed route
--------------

The router ran at 14 threads and took 1 h 39 min (peak 22.6 GB), against
2 h 57 min at 8 threads in route-fourth. It printed these counts and
stopped with three violations that it held from the 23rd iteration on::

    93574 31865 26974 6064 2999 1673 1219 1006 800 684 375 221 150 120 105 64 61 61 46 41 41 15 4 3 3 3 3 3 3
    violation type: Short       net39433 and the inside of u_memory_engine.u_tracker.buffer[4670], M2 at (103.819, 81.180)
    violation type: Short       _045864_ and clknet_leaf_22_u_ingress.g_line[3].beat1_clk, M2 at (103.819, 77.364)
    violation type: Metal Spacing  VDD and _097133_, M3 at (98.550, 74.233)
    SLACK routed, extracted: ss WNS -99.9 TNS -9827.2 hold -0.4, ff WNS 103.6 TNS 0.0 hold -22.0

The two shorts lie in one column of M2 at x 103.8 um, in the densest part
of the logic band (84% in a 20 um square after repair). Wire came to
1,351,783 um with 1,566,826 vias. No violation lies at a bank pin.

Setup went from -61.7 ps at global route to -99.9 ps extracted, so the
estimate was again about 40 ps optimistic on the worst path, as in
route-fourth, and the fitted layer figures did not close that gap on this
placement either.

Threshold-swap ECO
------------------

The ECO read the routed database afresh with its extraction and swapped
cells for their SLVT twins (``ECO_MODE = swap``, the default from this
pass), which moves no wire::

    ELECTRICAL route, extracted: 50 pins over the slew limit, 0 over the capacitance limit
    ECO eco swap pass 1: 473 endpoints within 10 ps of setup at SS, 1181 cells to SLVT
    ECO eco swap pass 2: 198 endpoints within 10 ps of setup at SS, 4 cells to SLVT
    ECO eco: 19 drivers of pins over the slew limit at SS, 19 of them to SLVT
    ECO eco: 1212 cells swapped to SLVT, 5 taken back to LVT for hold, 5 kept for setup
    SLACK after eco, extracted: ss WNS -60.7 TNS -3696.7 hold -0.4, ff WNS 105.8 TNS 0.0 hold -22.0
    ELECTRICAL after eco, extracted: 12 pins over the slew limit, 0 over the capacitance limit
    CLOCK after eco: 0 register clock pins moved at SS, at most 0.0 ps

The swaps took setup at SS from -99.9 to -60.7 ps and TNS from -9.83 to
-3.70 ns. From the second pass on, the 198 endpoints left had only 12 LVT cells
left on their paths in all (the per-pass WNS printed is that of the first path group,
not the design's, and is wrong). The stage took 5 minutes. The register
clock arrivals did not move.

Finish and sign-off
-------------------

The finish stage (fill, extraction of the final database) read::

    SLACK extracted: ss WNS -60.7 TNS -3696.7 hold -0.4, ff WNS 105.8 TNS 0.0 hold -22.0
    REFETCH setup slack at SS from the candidate registers 20.4 ps
    SRAM setup slack at SS from the SRAM outputs 37.8 ps, into the SRAM inputs 103.1 ps; hold at FF into the SRAM inputs -5.5 ps

The refetch line is timed against the flow's own tightening of 120 ps, so
the refetch path keeps 140.4 ps of setup slack at SS at the full period on
the final database, where it needs 120 (review finding DR-10; route-third
was 27.9 ps short). The SRAM figures rest on typical-only views with the
10% derate and are estimates (review finding DR-11).

``signoff run`` (signoff 1.6d) ran on this database in four runs of its
own, each with ``--only`` and its own ``--out``, so that they shared the
machine (drc; placement, macros, grid, routing, antenna, lvs; the timing
checks; power, ir and the logic checks). Each of those ends SIGNOFF FAIL or
PARTIAL, and the goals item, which needs the bench figures of the same
run, errs in a run without the bench. Bench, coverage, mutants and gatesim
were not run on this database; bench, coverage and mutants pass in CI on
the same RTL.

===============  =========================================================
check            route-fifth
===============  =========================================================
drc              pass: 0 violations (the deck ran on 105 of the die's 522
                 windows; 95,253 markers in 17 rules that stock blocks
                 break too are not judged)
lvs              2 shorts on M2 at x 103.8 um, the router's last two
routing          the router's 3 violations (2 M2 shorts, 1 M3 spacing)
placement, grid, pass
macros
antenna          not applicable (the kit has no antenna rules)
slack            func SS setup -72.2 ps on 199 endpoints (TNS -5.78 ns);
                 hold -0.4 ps at SS, -4.9 at TT, -22.0 at FF (88
                 endpoints); shift SS setup +59.8 ps, hold as in func
clocks           port registers 70.7 ps from the mean at SS (6 of 2,056
                 over 58.8), 75.1 at TT, 78.2 at FF; one register clock
                 pin at 77 ps of slew at TT (limit 60)
electrical       1 pin over the slew limit at SS (374 ps), 11 at FF; every
                 port has its buffer
parasitics,      pass
corners, sdc,
constrained,
exceptions
power            112.9 mW on the workload, 90.0 mW of it the SRAMs'
                 estimate; leakage 4.8 mW
ir               VDD 2.05% (12.9 mV, limit 2%) at the north-west tap's
                 first clock buffer; VSS 1.47% (9.3 mV)
lock, size,      pass
equiv, rtl,
structure,
crossings,
record
===============  =========================================================

Every failing setup endpoint starts at an input port with 590 ps of
budget: ``mem_wready`` to ``mem_wdata`` (177), ``cons_rready`` to
``cons_rdata`` (18) and ``mem_rid`` to ``mem_arid`` (4). The ready input
selects, through the write data capture enable, 256 data registers spread
along the memory write group, and its pin sits at one end of that group.
The threshold swap has nothing left to swap on those paths. What remains
is the pin's place (the middle of its group, a new floorplan) and a
bound that keeps the data registers near the pins; neither is in this
pass.

The hold misses at FF end almost all in the ingress line registers, 50
from the ingress write data and 24 as scan hops from the tracker. The
routed clock spread the registers to -57.1/+83.9 ps around the mean at SS,
where the tree stage had estimated -57.7/+49.3, and the same late leaves
give the port-register skew. The clock nets route on M4 to M7 while their
estimate uses M5's resistance, which is a likely cause that was not
checked in this pass.

The static drop on VDD rose from 1.61% (the seven-row grid on route-third's
database) to 2.05%, at a clock buffer in the logic band's densest corner,
not at a stream table bank.

The project's own checks on the final database all pass::

    SCAN PASS 32 chains, 22439 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    XCHECK PASS 834 core and 393 fabric cycles checked, 3 B responses, 8 R beats, 12 AHB accesses
    TRACE-MATCH PASS every run matches baseline 58826af40ef3
    MEASURE slvt_pct 2.5235 0..35 PASS
    MEASURE port_register_offset_ps 34.6489 <=58.8 PASS

``checks/measure.py`` times 391 port registers, those that a port reaches
in one step, where sign-off's port skew takes 2,056 and finds 6 of them
over the limit. Its figure is therefore narrower than sign-off's, and the
sign-off figure is the one that stands.

Cells by stage: 81,514 after detailed placement; 6,413 hold buffers at the
tree; 3,391 slew and capacitance buffers and 2,963 hold buffers at global
route; 103,110 placed cells on the final database (sign-off's placement
figure), SLVT 2.5%.

Trial: hold buffers and the router's last violations on the routed database
---------------------------------------------------------------------------

A trial on a copy of the ECO's database (not part of the flow) repaired
hold to 3 ps on the extraction, placed the new cells with every other cell
locked, took the wires off the nets whose pins changed and off the three
nets of the router's last violations, and routed in incremental mode::

    [INFO RSZ-0046] Found 310 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 85 hold buffers.
    FIX 173 cells placed, 347 nets routed again

The router stopped three times with DRT-1231, each time at an unchanged
pin some distance from the new cells, and the trial then took the wires
off that cell's nets and started again::

    FIX try 1 stopped: DRT-1231 at u_ingress.g_line\[0\].beat1_q\[42\]$_DFF_P_/D
    FIX try 2 stopped: DRT-1231 at u_egress.unit_line\[5\]$_DFFE_PN_/SE
    FIX try 3 stopped: DRT-1231 at me_copy_data\[97\]$_DFF_P_/SI

The fourth start got through, but its violations fell from 3,128 to 1,777
by the 7th iteration and stayed there to the 15th::

    3128 2004 1918 1822 1793 1782 1780 1777 1777 1777 1777 1777 1777 1777

Each start took 5 to 10 minutes. Routing only the nets that an ECO
touches therefore does not work on this database as the flow writes it,
which is why the flow's ECO swaps thresholds only. Whether the stuck
violations come from the nets whose wires were taken off without new
guides was not checked.

What did not run
----------------

- Bench, coverage, mutants and gatesim of ``signoff run`` on this
  database, and a single whole ``signoff run`` or ``make signoff`` from a
  clean checkout (the checks ran in four ``--only`` runs).
- The tree-ordered scan stitch, a new place for ``mem_wready`` in its pin
  group, bounds for the memory write data registers, and any change to the
  grid near the north-west tap: each needs a pass of its own.
- The ECO revision's placement, route, GDS and sign-off, since its patch
  is over budget.
