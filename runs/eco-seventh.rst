ECO revision on route-sixth-eco4: the room decided a cycle early
================================================================

Run eco-seventh is the third attempt at the ECO revision, again on the
signed-off base database of run route-sixth-eco4. It changes the ECO's RTL
and its patch step, and routes the patch incrementally. ``make eco-patch
ECO_BUILD=build/eco-seventh ECO_BASE_DB=build/closure/final.odb`` drove the
patch and the route at six router threads, beside another run.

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
