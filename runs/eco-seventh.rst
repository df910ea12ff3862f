ECO revision on route-sixth-eco4: the room decided a cycle early
================================================================

Run eco-seventh is the third attempt at the ECO revision, again on the
signed-off base database of run route-sixth-eco4. It changes the ECO's RTL
and its patch step, and routes the patch incrementally. ``make eco-patch
ECO_BUILD=build/eco-seventh ECO_BASE_DB=build/closure/final.odb`` drove the
patch and the route. The route had no database at the end of the session,
and the new register's input path misses timing (below), so this attempt
closes neither the ECO's timing nor its cells.

The RTL change
--------------

In runs eco-fifth and eco-sixth the ECO selected the candidate's occupancy
and window after the candidate register, added MARGIN and compared. The
refetch path through the loop then carried two 10-bit selects, an adder
and a compare, and was about 370 ps short of its target. The restructured
base has no selected record to start from, so the compare cannot be made
shorter there.

A first rework kept a room flag in every stream record, stepped like the
full flag. It passed the ECO bench, but a review of the change (*Klamath-RBM
design review*, ECO revision, E-1) synthesized it at 88 cells a stream and
1,239 in all. The patch step's attempt on it had reached 2,856 cells when
its final check failed, before the matching faults below were found. The ECO now decides the room of the next candidate in the
cycle in which it is picked, from its selected occupancy and window, steps
it by that stream's events of the same cycle and registers it as
``candidate_room``. The candidate's examination reads that register
directly. The selects are still there, but they sit between registers
away from the loop.

Both reworks give exactly the first ECO's port trace on all sixteen bench
runs, and the margin 0 runs match the base trace::

    ECO-TRACE-MATCH PASS every run at margin 0 matches baseline 58826af40ef3

The same review found that, at margin 0, a global control write that sets
every retry flag can delay a refetch by two cycles against the base
revision (E-2). No bench run has that sequence. It is listed in
signoff/pending and is not changed here.

The patch
---------

Three faults of the patch step showed up on this synthesis and were fixed
in ``eco/patch_netlist.py``:

- Yosys widened the tracker's line memory by 2 in the ECO synthesis and by
  8 in the base, so 280 flops had other names. They are now matched by
  their place in the memory.
- One register had an enable in one synthesis and not the other
  (``u_allocator.after_candidate[1]``). It is matched by its name up to the
  cell type.
- The eight unnamed flops were matched in the order of their numbers,
  which had paired them wrongly. That alone had made 173 endpoints of the
  egress and the memory engine look changed. They are now matched by the
  named endpoints they reach and the named leaves of their inputs.

The general cut search cannot express the new decision, because every
changed endpoint depends on all sixteen streams' full flags at once. The
patch step now takes a hint, ``--takeover``, from ``eco/patch.tcl``: the
new register takes the loads of every stream's full flag that the ECO
synthesis no longer has, where every endpoint that a load reaches is a
changed one. The final formal check proves the result like any other
patch::

    ECO flag loads carried over: 32 pins, 869 of 869 changed endpoints right in simulation (other polarity 266)
    ECO round 1: 329 cells added, 0 cuts, 0 endpoints repaired in place, 0 whole cones, 0 counterexample patterns; not proven: 41 of 874 endpoints, 14 of 470 reused nets
    ECO round 5: 684 cells added, 0 cuts, 26 endpoints repaired in place, 10 whole cones, 105 counterexample patterns; not proven: 0 of 874 endpoints, 0 of 1123 reused nets
    ECO formal check: the patched netlist equals the ECO synthesis at all 24693 endpoints
    ECO patch: 690 cells added (5 flops), 53 cells removed, 0 cuts
    ECO cells added 690 against a budget of 150, moved 0 against 400; removed 53, resized 0; nets changed 1694

The first round's 329 cells are close to what the new logic needs. The 41
endpoints that it left unproven, mostly of the global control write,
cost the later rounds another 355 cells in repairs and whole cones. The
patch is a third of eco-sixth's and 4.6 times the budget.

==========================  =========  =========  ===========
figure                      eco-fifth  eco-sixth  eco-seventh
==========================  =========  =========  ===========
cells added                 567        2,356      690
new flops                   4          4          5
cells removed               56         922        53
cells moved                 0          0          0
nets changed                1,352      4,624      1,694
==========================  =========  =========  ===========

Bench, coverage and mutants
---------------------------

``signoff run signoff/klamath_rbm_eco.toml --only bench,coverage,mutants
-j 4`` on the new ECO RTL (102 minutes)::

    PASS  bench        16 of 16 items passed, 5814 s
    PASS  coverage     3 of 3 items passed, 5816 s
    PASS  mutants      2 of 2 items passed, 6170 s

Lines are 99.7% covered and branches 99.0%. Of the 30 mutants drawn, 29
were caught (96.7%), and all 20 of the control draw. The survivor sets
``window_full_step`` of stream 10 to 0. The ECO bench's traffic run was
moved to streams 0, 5 and 10 to reach it, and a copy of the ECO RTL with
that mutant still passed the moved run with the same port trace. The
reason is that the full flag that the mutant leaves clear on a step is set
one cycle later by the hold compare, and a stream takes at most one
producer line every two cycles; a refetch step comes only with spilled
lines, when producer lines spill anyway. The mutant changes no port in
any reachable state that we found, but this rests on that reasoning and
was not proven. The moved run was taken back out, since it did not kill
the mutant and the figures above were taken without it.

The route
---------

The patch session now follows the patch with an incremental global route
and hands the router only the nets without wires. Five starts were needed:

- With every other wire held, the router stopped in its first iteration
  on ``DRT-1231`` at a scan-enable pin of an unchanged flop
  (``u_ingress.stored_stream_q[5]/SE``). It stopped the same way, at
  ``u_memory_engine.u_tracker.buffer[1504]/SE``, with the base route's
  access points removed. The Tcl error carries only the code, so the
  retry now reads the pins from the session's log.
- The 916 scan-enable nets now lose their wires with the patch's own
  nets, and the router passed that point. Two starts were stopped by a
  memory guard while the base run's own ECO round and sign-off held
  20 GB or more, and one at four threads was stopped to restart at twelve.

The last start ran at twelve threads. The router's count after each
iteration::

    iteration    0       1      2      3      4      5      6      7      8
    violations   26,398  6,275  4,820  2,322  1,760  1,582  1,427  1,298  1,221

It was falling by less than 10% an iteration when the session ended, and
it was stopped after its ninth, so there is no routed database, finish or
sign-off. Most of what was left was M2 to M4 shorts and end-of-line
keep-outs (213, 88 and 69 shorts on M2, M3 and M4; 195, 105 and 166
keep-outs). The base's closure round eco3 had 454 after five iterations
and none after twelve, with every signal net free to move.

The new register's input path
-----------------------------

The candidate's room is now a register, so the examined refetch path is
as short as the base's. Its input is not. Timed on placement estimates at
SS against the flow's target for paths from the candidate registers (the
period less DR-10's 120 ps), on the base and on the patched database::

    REFETCH build/closure/final.odb placement estimate: setup slack at SS from the candidate registers 29.5 ps
    REFETCH build/eco-seventh/eco_placed.odb placement estimate: setup slack at SS from the candidate registers -557.4 ps

The worst path starts at ``u_allocator.candidate_hot[2]``, runs through
the round-robin pick of the next candidate (12 cells, about 720 ps to
``_138666_``, fanout 26), then through the patch's select (``eco_cell_383``,
fanout 24, 126 ps), the subtract and the compares (15 cells) into
``candidate_room``: 1,549 ps of data path against 1,056. At the full
period that is -437 ps. Deciding a cycle early moved the selects off the
refetch path, but onto the pick of the next candidate, which the base
already spends 60% of the cycle on.

What this attempt settled
-------------------------

- The patch step now expresses the new decision in 690 cells, proven,
  and its first round needs 329. The renamed flops and the hint were the
  causes of eco-sixth's 2,356.
- Neither form of the early decision closes. Sixteen flags stepped like
  the full flag (E-1) keep both the refetch path and the pick short, at
  about 1,240 cells. The one register costs fewer cells but puts the
  selects behind the pick. A form that fits both the clock and 150 cells
  is not known: the base selects neither the candidate's occupancy nor
  its window.
- An incremental route of the patch needs the scan-enable nets routed
  again, and then converges slowly, at about 2.5 minutes an iteration on
  twelve threads.
