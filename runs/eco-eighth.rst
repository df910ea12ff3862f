ECO revision on clean-first: sixteen room flags, the patch repaired
===================================================================

Run eco-eighth is the fourth attempt at the ECO revision, and the first on
the base database of record: the final routed database of run clean-first,
which ``make signoff`` built from a clean checkout and signed off. It goes
back to the reviewed form of the margin rule, a room flag in every stream
record, places and repairs the patch before it is routed, and routes every
signal net again along a fresh global route. ``make eco-patch
ECO_BUILD=build/eco-eighth ECO_BASE_DB=<clean-first>/flow/final.odb``
drove the patch and the route.

Why the sixteen flags
---------------------

Runs eco-fifth and eco-sixth selected the candidate's occupancy and window
after the candidate register and compared there, about 370 ps short of
the refetch target. Run eco-seventh decided the candidate's room a cycle
early into one register, which put the two selects behind the pick of the
next candidate, 557 ps short of the flow's target on placement estimates.
Both forms were short on timing by a third of the period or more, and
both were over the ECO's 150 cells. The sixteen flags (*Klamath-RBM
specification*, Refetch margin; *Klamath-RBM design review*, ECO revision,
E-1) keep every path as short as the base's full flag, at far more
cells. Of the two misses, the cells are the one that a signed-off block
can carry, so this attempt takes them.

The RTL patch is the form that the review worked through by hand and in a
200,000-cycle random run of the allocator against the rule. E-2 (a global
control write at margin 0) is unchanged and stays listed.

Bench, trace and mutants
------------------------

``make eco-bench eco-trace-match``: all sixteen runs end in BENCH PASS,
and at margin 0 every base run and the margin 0 run give the base trace::

    ECO-TRACE-MATCH PASS every run at margin 0 matches baseline 58826af40ef3

``signoff run signoff/klamath_rbm_eco.toml --only bench,coverage,mutants
-j 3`` (90 minutes)::

    PASS  bench        16 of 16 items passed, 5074 s
    PASS  coverage     3 of 3 items passed, 5077 s
    PASS  mutants      2 of 2 items passed, 5388 s

Lines are 99.7% covered and branches 99.0%, mutants 96.7% of the draw and
100% of the control draw. The one survivor is the base's own
``window_full_step`` of stream 10 stuck at 0, as in run eco-seventh. In
this revision the full flag no longer decides the refetch, only
``must_spill``; the reasoning recorded for eco-seventh (the hold compare
sets the flag a cycle later, and a stream whose tail steps has spilled
lines, so its producer lines spill anyway) applies unchanged, and it is
not proven.

The patch
---------

The patch step (``eco/patch_netlist.py``) on the ECO synthesis of the new
RTL, with each stream's room flag taking the candidate select's loads of
that stream's full flag (``--takeover``)::

    ECO round 1: 2955 cells added, 269 cuts, 2 endpoints repaired in place, 5 whole cones, 0 counterexample patterns; not proven: 495 of 889 endpoints, 476 of 4347 reused nets
    ECO round 5: 2654 cells added, 7 cuts, 30 endpoints repaired in place, 95 whole cones, 235 counterexample patterns; not proven: 0 of 889 endpoints, 0 of 3578 reused nets
    ECO formal check: the patched netlist equals the ECO synthesis at all 24708 endpoints
    ECO patch: 2674 cells added (20 flops), 459 cells removed, 7 cuts

The 889 changed endpoints are those of the flags, the margin field, the
retry flags and every stream record's clock gate, since a global control
write now opens the record's clock to set its retry flag. Ninety-five of
them take their whole cone from the ECO synthesis, which is why the patch
is twice the 1,239 cells that the review synthesized for the flags alone.

Placement and repair of the patch
---------------------------------

The first start of this run placed the new cells where the patch step put
them, at the plain mean of the cells they connect to, and routed at once.
Its fresh global route had no overflow, but with the flow's fitted wire
figures its SS WNS read -1,101.6 ps (TNS -288,649 ps, 911 endpoints), where
the base database reads -8.7 ps (24 endpoints) on the same estimate. The
worst paths ran through the patch: unsized x1 cells driving wires of up to
62 fF, a flag register's output at 81.8 fF, and the patch's cones copied
whole in place of the base's repaired logic. That start was stopped after
three router iterations (100,795, 23,581 and 17,549 violations).

``eco/patch.tcl`` now places and repairs the patch before the route:

- Each new cell goes to the mean of the pins it connects to, each net
  weighted by one over its other pins, thirty times over; clock, scan and
  supply pins do not pull. A cell on the reset's 47 loads no longer goes to
  that net's middle::

      ECO wires of the new cells as the patch step placed them: 4531 nets, 59420 um in all, longest 124.9 um
      ECO wires of the new cells placed by weighted means: 4531 nets, 44694 um in all, longest 118.3 um

- The patch is repaired on placement estimates with every base cell that
  is not on a patch net, and every net that no new cell touches, held
  (dont_touch): ``repair_design``, then setup repair to a margin of 60 ps
  without pin swaps or gate cloning (those connect a boundary cell to a
  held net, ODB-0373), hold repair, and setup again. Base cells keep their
  place unless a repair changed their width::

      SLACK ECO placed, before repair: ss WNS -168.4 TNS -5437.5 hold -39.0, ff WNS 221.7 TNS 0.0 hold -28.5
      ECO repair of the patch: 2674 new cells and 9373 cells on their nets free, 96354 base cells and 94787 nets held
      SLACK ECO placed, after repair: ss WNS 13.8 TNS 0.0 hold -3.1, ff WNS 221.7 TNS 0.0 hold -16.2
      REFETCH ECO placed, after repair: setup slack at SS from the candidate registers 55.8 ps
      ECO cells added 2799 against a budget of 150, moved 7 against 400; removed 459, resized 33; nets changed 4869

  The remaining SS WNS is a base path (``cons_rdata``) and the FF hold
  figure a base SRAM input, both held; the base database was not timed on
  placement estimates for comparison.

A repair at a margin of 20 ps (a trial in its own build) left the patch at
+13.8 ps on placement estimates, but its worst patch path, the margin from
the register block to the sixteen flags, read about 60 ps longer on the
fitted global route estimate; the margin of 60 ps covers that.

The route
---------

Every signal net loses its wires, the clock nets keep theirs unless the
patch changed them, and a fresh global route with the base flow's settings
(a tenth of M2 to M7 held back, 50 congestion iterations) gives the
guides. An incremental global route of this patch, the way the base flow's
own ECO rounds route, was still in maze routing after 50 minutes when it
was stopped; on eco-sixth it had crashed after an hour::

    SLACK ECO at global route: ss WNS -77.8 TNS -14803.0 hold -34.4, ff WNS 249.1 TNS 0.0 hold -24.0
    REFETCH ECO at global route: setup slack at SS from the candidate registers 0.7 ps

Of the 502 endpoints under zero at SS on that estimate, one path runs
through the patch; the rest are base paths (the egress line data, the
memory write data and its copy) whose nets the fresh global route takes
other ways than the base's route did. The clock nets keep their wires, but
this estimate times them on global-route lengths, which is where its hold
figures come from: the same estimate put the SRAM inputs of group 2 at
-66 ps of hold, where placement estimates read +51.5 ps on both the base
database and the repaired trial's.

The second start routed that placement. Its router, on twelve threads,
after each iteration::

    iteration    0       1       2       3      4      5      6      7      8
    violations   97,887  20,357  14,620  5,821  4,141  3,539  3,176  3,008  2,923

The base flow's full ECO round (clean-first's eco1, every signal net
routed again around the clock as here) had 88,233, 15,667, 11,200, 2,045,
558 and 292 after its first six. Here the count fell by under 10% an
iteration from the sixth on, mostly shorts and end-of-line keep-outs on
M2 to M4, so the start was stopped after the ninth. In squares of 5 um,
seven that held new cells were 90% full or more (cell area of the global
route database, taps, fill and macros left out):

=========================  ======  ======  ======  =======  =====
squares of 5 um, by area   60-70%  70-80%  80-90%  90-100%  100%+
=========================  ======  ======  ======  =======  =====
base, all                  328     234     92      17       0
ECO, all                   306     247     115     23       1
ECO, with new cells        51      32      25      6        1
=========================  ======  ======  ======  =======  =====

The patch step now spreads the new cells: after the weighted means and a
first legalization, new cells in a square over 75% move, nearest first, to
the nearest squares that stay under 70% with them, and the repair's buffers
are spread the same way after the repair. In a trial in its own build::

    ECO spread: 45 squares of 5 um over 75% held new cells, 741 new cells moved to squares under 70%
    ECO wires of the new cells spread: 4531 nets, 57801 um in all, longest 118.9 um
    SLACK ECO placed, before repair: ss WNS -304.4 TNS -17353.0 hold -36.9, ff WNS 221.7 TNS 0.0 hold -26.3
    ECO spread: 25 squares of 5 um over 75% held new cells, 86 new cells moved to squares under 70%
    SLACK ECO placed, after repair: ss WNS 13.8 TNS 0.0 hold -3.1, ff WNS 221.7 TNS 0.0 hold -16.2
    REFETCH ECO placed, after repair: setup slack at SS from the candidate registers 17.5 ps
    ECO cells added 2827 against a budget of 150, moved 20 against 400; removed 459, resized 42; nets changed 4912

No square with new cells is then 90% full (nine are 80 to 90%). The
spread costs the patch 13,100 um of wire, which the repair recovers on
placement estimates, but the refetch path's margin there falls from 55.8
to 17.5 ps. The third start routes this placement with the router bounded
at 20 iterations (``ECO_ROUTE_ITERATIONS=20``), so that the attempt ends
with a routed database whatever the count.

The third start
---------------

With the spread, the router's count after each of its 21 iterations
(``-droute_end_iter 20`` counts from 0)::

    iteration   0       1       2       3      4      5      6      7      8      9      10
    violations  97,817  20,072  13,833  5,090  3,118  2,316  1,602  1,456  1,042  790    432
    iteration   11      12      13      14     15     16     17     18     19     20
    violations  337     284     201     130    119    115    1,445  528    352    299

    ROUTE violations after the ECO 299

It fell past the second start's level from the third iteration on (5,090
against 5,821, then 790 against 2,923 at the ninth). At the 17th iteration
the router widened its rip-up, as it does on a schedule, and the count
jumped to 1,445; the bound then ended it at 299, on M1 to M4: 139
end-of-line keep-outs, 52 shorts (33 on M2), 39 end-of-line, 34 metal
spacing, 25 rechecks and 9 cut spacing. The bound was set so that the
attempt would end in the session; the base flow's routes run to 64
iterations, and clean-first's route and its full ECO round had none left
within 17. The route took 1 h 57 min on twelve threads.

Extracted timing of the routed ECO
----------------------------------

``eco/routed.tcl`` read the route back and extracted it (``make eco-gds``)::

    SLACK ECO routed, extracted: ss WNS -96.7 TNS -2258.8 hold 12.0, ff WNS 206.7 TNS 0.0 hold -3.6
    REFETCH ECO routed, extracted: setup slack at SS from the candidate registers -50.2 ps

The base database read +7.6 ps and FF hold +3.3 ps on the same extraction
(clean-first, and this script on the base's own DEF). The refetch line is
measured against the period less DR-10's 120 ps, so the refetch path has
69.8 ps of slack at the full period, against 156.4 ps in the base: DR-10's
120 ps is missed by 50.2 ps.

The worst paths run from the register block's disable-stream register
through the margin select (``refetch_margin_next``) and the patch's
subtract into the room flags: ``reg_disable_stream[2]`` to
``u_allocator.g_stream[10].room_q`` has 1,101 ps of data path, and its
launch clock arrives at 622.3 ps where the flag's arrives at 493.5 ps. The
flags sit on the register tree's leaf nets nearest to them, 129 ps earlier
than the register block's clock, and that skew is more than the miss. The
review had named this route, from the register block at the west edge to
the sixteen flags, as the one with close to a full cycle.

The base flow's threshold-swap round (``flow/eco.tcl`` with ``ECO_MODE =
swap`` on the ECO build), which changes masters between LVT and SLVT twins
and moves no wire::

    SLACK route, extracted: ss WNS -96.7 TNS -2258.8 hold 12.0, ff WNS 206.7 TNS 0.0 hold -3.6
    ELECTRICAL route, extracted: 59 pins over the slew limit, 0 over the capacitance limit
    ECO eco: 14 drivers of pins over the slew limit at SS, 13 of them to SLVT
    ECO eco: 974 cells swapped to SLVT, 1 taken back to LVT for hold, 0 kept for setup
    SLACK after eco, extracted: ss WNS -1.5 TNS -4.0 hold 12.0, ff WNS 209.1 TNS 0.0 hold -3.6
    CLOCK after eco: 0 register clock pins moved at SS, at most 0.1 ps

Setup at SS is then 1.5 ps short, and hold at FF 3.6 ps short; a swap
cannot mend a hold miss that the new wires made, only take back its own.

The base flow's finish (``flow/finish.tcl`` on the ECO build: fill, final
database, extraction) and the GDS::

    SLACK extracted: ss WNS -1.5 TNS -4.0 hold 12.0, ff WNS 209.1 TNS 0.0 hold -3.6
    REFETCH setup slack at SS from the candidate registers -1.2 ps
    SRAM setup slack at SS from the SRAM outputs 37.3 ps, into the SRAM inputs 125.3 ps; hold at FF into the SRAM inputs -0.9 ps
    CLOCK extracted clk ss: insertion 550.4, registers -59.3 to +71.8, 1999 port registers within 53.7 of the mean, SRAMs -86.4 to -10.5
    Design area 29574 um^2 60% utilization.
    GDS cells 182, empty: fakeram7_256x32 fakeram_256x64 fakeram_32x46

The refetch path has 118.8 ps at the full period, 1.2 ps under DR-10's
120 (the base's finish read 156.4 ps). Clean-first's design area was
29,311 um2.

.. image:: eco-eighth-layout.png

``runs/eco-eighth-layout.png`` is ``make layout-image`` on the ECO build's
final DEF (100,818 standard cells). The patch has no module names, so the
picture gives each new cell the unit of most of its neighbours on its
nets.

Hand-off views
--------------

``make views-eco ECO_BUILD=build/eco-eighth`` built the ECO revision's
views, each timing view in a session of its own corner, and read them
back::

    VIEWS CHECK PASS ss
    VIEWS CHECK PASS ff
    VIEWS CHECK PASS func netlist
    VIEWS CHECK PASS shift netlist
    VIEWS CHECK PASS gds
    VIEWS ss flat memory input setup 9.1 ps
    VIEWS ss flat producer_consumer input setup 27.4 ps
    VIEWS ff flat ahb input hold 11.2 ps
    VIEWS ff flat scan input hold 7.8 ps

All 95 read-backs pass, none fails.

Frozen check
------------

The whole sign-off run below failed ``frozen`` on one item: its
``except`` list still named ``reg_refetch_margin*``, a pattern from the
first ECO that matches no cell of this netlist (the margin flops are
``u_registers.refetch_margin[*]``). The pattern was taken out of
``signoff/klamath_rbm_eco.toml``, and ``signoff run --only frozen`` on the
same database then passed::

    PASS  frozen       10 of 10 items passed, 184 s
            note: clock_tree: frozen.except allows 20 changes
    figures: cells_added=2827 cells_removed=459 cells_resized=790 cells_moved=20 nets_rerouted=85161

Ports, pins, pin order, outline, clock tree (the 20 new flops excepted)
and the power grid on V7 to M9 are the base's. 85,161 nets were routed
again: every signal net, by the route mode's choice.

Whole sign-off run
------------------

``make eco-signoff ECO_BUILD=build/eco-eighth ECO_BASE_DB=<clean-first>
ECO_FLOW_THREADS=12`` ran the whole ``signoff run`` of
``signoff/klamath_rbm_eco.toml`` (77 minutes, -j 12) before the frozen
fix above::

    SIGNOFF FAIL klamath_rbm_eco (not signed off): 22 passed; failed: frozen, record; open: routing, drc, lvs, slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults

======================  =====================================================
check                   result
======================  =====================================================
bench, coverage,        pass (16 of 16; mutants 2 of 2)
mutants
gatesim, equiv, rtl     pass (the final netlist equals the ECO synthesis)
frozen                  failed on the stale except pattern; passes without it
slack                   setup met at every corner, SS +9.1 ps; hold at FF
                        -3.6 ps on 5 of 46,334 endpoints (open)
electrical              11 pins over the slew limit at SS, all on patch
                        cells, worst 345 ps against 320 (open)
routing                 the bounded route's violations (open)
drc                     4 M4.S.2 spacing violations (open)
lvs                     27 shorts, among them VDD and VSS to signal nets
                        (open)
goals                   cells_added 2,827 against 150 (open); cells_moved 20
ir, power, grid,        pass; power 112.52 mW at the workload
clocks, macros
record                  failed: runs/signoff.csv has no rows for the ECO
                        revision (no run with --record)
======================  =====================================================

Sign-off's setup figure (+9.1 ps at SS) is better than the flow's own
extraction (-1.5 ps), as the base's was (+11.8 against +7.6).

The project's own checks on the ECO revision's final database, from the
same ``make eco-signoff``::

    SCAN PASS 32 chains, 22459 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    XCHECK PASS 834 core and 393 fabric cycles checked, 3 B responses, 8 R beats, 12 AHB accesses
    ECO-TRACE-MATCH PASS every run at margin 0 matches baseline 58826af40ef3
    MEASURE slvt_pct 2.2675 0..35 PASS
    MEASURE port_register_offset_ps 53.7018 <=58.8 PASS

Every MEASURE line passes. ``make eco-signoff`` ended with ``failed:
signoff``, the sign-off verdict above; its own checks all passed.
