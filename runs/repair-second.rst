Second layout of the repaired RTL
=================================

Run repair-second takes the repaired RTL of commit a156d38 from synthesis
through detailed route with ``make``, on the flow of run repair-first, with
8 OpenROAD threads up to global route and 14 for the detailed route. Its RTL
adds two changes to repair-first's: the refetch of a sent line now waits in
its tracker entry (review finding T-1), and the memory engine registers the
group select of each R beat once for every data bank.

.. image:: repair-second-layout.png

The picture is drawn from the global route's database.

Cause and fix
-------------

On repair-first's routed extraction, 156 endpoints of the crossbar's bank
writes missed by up to 171.9 ps at SS. The worst one started at
``me_rwr_slot[0]`` in the memory engine (x 233 um). Its select, an AND2 and
an OR3 of ``rwr_valid``, ``rwr_slot[0]`` and ``rwr_beat``, drove the 256
write-data gates of group 1 through a chain of seven BUFx24 from x 195 to
x 65 um, each buffer carrying about 20 loads::

    _145418_/Y (OR3x4)            871.5 ps
    load_slew29676/Y (7th BUFx24) 1501.0 ps     623 ps in the chain, 515 at global route
    _158564_/Y (AO21x1, 24.8 fF)  1702.0 ps
    wdata[11]/D                   1731.7 ps     slack -171.9 ps

The select depends only on the R stage's registers, so the engine now
computes it one cycle earlier and registers it once for each of the 16
banks. Each copy drives the 64 gates of its bank, and synthesis keeps the
copies as separate flops. The change is cycle for cycle the same at the
ports, so the bench traces are unchanged by it.

The placer put the 16 copies between x 102 and 142 um, near the R stage,
not beside their banks. We read the stage's database again with a fresh
global route and its parasitics: of the endpoints within 30 ps of failing,
one is a bank's write data register, whose worst path comes from the
ingress (-6.3 ps), and none has its worst path from the R stage.

Figures
-------

Stage lines of both runs, repair-first on the RTL of 499dbd7::

    repair-first   SYNTH cells 144001 flops 27676 clock_gates 86 buffers 52651
    repair-second  SYNTH cells 145843 flops 27740 clock_gates 86 buffers 52986
    repair-second  FLOORPLAN ... utilization 58.7%
    repair-second  PLACED cells 102345, SLVT 1.1%, cell area 18801 um2, WNS -262.6 ps, TNS -67389.5 ps
    repair-second  SLACK after repair: ss WNS -0.7 TNS -0.9 hold 5.2, ff WNS 215.4 TNS 0.0 hold 4.6
    repair-second  SLACK at global route: ss WNS -110.4 TNS -32793.6 hold 3.5, ff WNS 195.4 TNS 0.0 hold -28.5
    repair-second  SLACK after repair at global route: ss WNS -29.3 TNS -227.6 hold 13.8, ff WNS 176.5 TNS 0.0 hold 4.6
    repair-second  DENSITY after repair at global route: densest 20 um square 89% at x 100 y 60 um, 20 squares above 80%

=============================================  ==============  ==============
figure                                         repair-first    repair-second
=============================================  ==============  ==============
flops after synthesis                          27,676          27,740
cells after detailed placement                 100,434         102,345
SS WNS after detailed placement, ps            +0.4            -262.6
SS WNS after the tree and repair, ps           -0.2            -0.7
SS WNS at global route, before repair, ps      -141.4          -110.4
SS TNS at global route, before repair, ps      -43,769         -32,794
SS WNS after repair at global route, ps        -23.0           -29.3
SS TNS after repair at global route, ps        -496.8          -227.6
FF hold after repair at global route, ps       +6.9            +4.6
hold buffers at global route                   1,290           732
densest 20 um square after repair              90%             89%
global route overflow                          0               0
=============================================  ==============  ==============

Detailed placement missed by 262.6 ps on the consumer's R data registers,
and the tree stage's repair took that to -0.7 ps. The density in the
column at x 100 um, where the memory engine's line buffers and the
ingress's W buffer sit, is as before.

A trial on the RTL of d8e20b9 with routability-driven global placement
was stopped at detailed placement: the placer reported that its
routability mode could not reach its target, and it had inflated the
cells by 0.02%. Another trial on the same RTL with the committed flow
reached SS WNS -17.6 ps and TNS -600.9 ps after repair at global route,
with FF hold at -33.7 ps. Its worst FF hold paths ended at the crossbar's
write data registers, whose gated clock reached them 145 ps after the R
stage's clock at FF but earlier than it at SS: the last leaf buffer of
that branch (``clkbuf_leaf_24``) had 125 ps at FF and 159 ps at SS,
mostly wire.

Detailed route
--------------

The detailed route ran on 14 threads for more than three hours and was in its
13th optimization iteration when the session ended, which stopped it. It
left no routed database, extraction or final violation count. The
router's violations after each iteration, against repair-first's::

    repair-second  139612 56879 51460 16818 10393 8166 6978 6047 5254 4858 3218 2428 2071
    repair-first   130407 49673 45183 12164  6364 4500 3305 2627 2248 1864 1069  740  506

From the fourth iteration on it kept about twice repair-first's count,
and iterations 10 to 12 took 10 to 20 minutes each on a few of its
threads. The global route's congestion is about the same as repair-first's
(M2 to M4 at 45% to 49% of their resources, no overflow) and so is the
cell density in the column at x 100 um, so neither explains the slower
route. The router's report of where the violations sit is written only at
the end, and we have not read it for this run.

Not run on this layout: the end of the detailed route, its extraction,
the ECO rounds, finish, GDS, sign-off and the ECO revision.
