Layout of the repaired RTL
==========================

Run repair-first takes the repaired RTL (the tracker's spill rate, the
producer and consumer ports' waits and the register error through a core
reset) from synthesis towards GDS with ``make gds``, on the RTL and flow of
commit 499dbd7, with 8 OpenROAD threads up to global route and 14 for the
detailed route. It is the base revision's new layout. Its ECO round, swap
round, finish, GDS and sign-off had not run when this record was written,
and the ECO revision has not been laid out on it.

.. image:: repair-first-layout.png

The picture is drawn from the global route's database, its cells coloured
by unit: the ingress (20,179 cells) now spreads across the western half of
the logic band, where its W buffer sits beside the memory engine's
tracker.

Synthesis and placement
-----------------------

::

    SYNTH cells 144001 flops 27676 clock_gates 86 buffers 52651, 91350 cells without buffers
    FLOORPLAN cells 16848 um2, macros 12074 um2, core 281.664 x 176.040 um, die 283.392 x 178.200 um, utilization 58.3%
    DENSITY after detailed placement: densest 20 um square 74% at x 100 y 60 um, 0 squares above 80%
    PLACED cells 100434, SLVT 0.5%, cell area 18581 um2, WNS 0.4 ps, TNS 0.0 ps
    PATHS ingress                 71       0      0.4       0.0     28  u_ingress.req_hot[7]$_DFFE_PP_ -> ing_req_line[13]$_DFFE_PP_

Against the third placement of run repair-placement (the tracker repair
alone), the port repair adds 4,652 flops, 13,340 placed cells and
2,806 um2, and the frozen outline's utilization goes from 52.9% to 58.3%.
The ingress became the tightest class (design review P-4 and P-5).

Clock tree
----------

The first start of the tree stage stopped at its first legalization
(DPL-0036). The builder had put ``clkload1072`` at 195.8, 177.1 um, in the
pin channel between group 2's upper banks, which has no rows; the nearest
row is about 28 um away across either bank, just beyond the legalizer's
default window. Commit 499dbd7 gives every legalization of the stage the
window of 60 by 90 um that placement and global route already use. The
stage then ran through::

    SLACK after the tree: ss WNS -285.0 TNS -17210.5 hold -87.8, ff WNS 76.3 TNS 0.0 hold -60.9
    CLOCK after repair clk ss: insertion 504.4, registers -57.5 to +77.4, 2195 port registers within 28.8 of the mean, SRAMs -50.2 to +7.4
    SLACK after repair: ss WNS -0.2 TNS -0.3 hold 9.4, ff WNS 186.6 TNS 0.0 hold 4.6
    DENSITY after the tree and repair: densest 20 um square 87% at x 100 y 60 um, 15 squares above 80%

Clean-first's tree stage ended at SS WNS -14.2 ps.

Global route
------------

No overflow on any layer. The repair at global route took the design from
SS WNS -141.4 ps to -23.0 ps, and inserted 2,094 buffers for slew and
capacitance and 1,290 hold buffers::

    SLACK at global route: ss WNS -141.4 TNS -43769.4 hold -11.6, ff WNS 178.9 TNS 0.0 hold -24.8
    SLACK after repair at global route: ss WNS -23.0 TNS -496.8 hold 13.5, ff WNS 218.3 TNS 0.0 hold 6.9
    DENSITY after repair at global route: densest 20 um square 90% at x 100 y 60 um, 20 squares above 80%

Clean-first had SS WNS -24.2 ps and TNS -1,875.3 ps at this point.

Detailed route
--------------

The router ran 31 iterations (``ROUTE_ITERATIONS`` 30, 14 threads) in
3 h 13 min, with a peak of 38.7 GB. Violations after each iteration::

    130407 49673 45183 12164 6364 4500 3305 2627 2248 1864 1069 740 506
    452 330 278 220 218 142 113 110 111 100 99 82 82 81 78 78 43 43

From the tenth iteration on the router used about 2.5 of its 14 threads,
since the violations left sat in a few regions. It ended with::

    ROUTE violations 43
    SLACK routed, extracted: ss WNS -171.9 TNS -11646.3 hold -11.6, ff WNS 214.0 TNS 0.0 hold -11.8

The 43 are 21 shorts, 14 metal spacing and 8 end-of-line violations, 35
of them in the 20 um squares at x 80 to 120 um, y 20 to 100 um, the
column where the densest square reached 90% after repair at global route.
Clean-first's route ended with none, and SS WNS -65.0 ps before its ECO
round.

The setup paths on the route's extraction at SS, by class (the flow's
path report, with the route's parasitics read in place of the placement
estimate)::

    PATHS class                 near failing   WNS ps    TNS ps stages  worst start -> end
    PATHS crossbar into banks    279     156   -171.9   -9708.5     13  me_rwr_slot[0]$_DFF_P_ -> g_group[1].u_group.g_bank[0].u_bank.wdata[11]$_DFF_P_
    PATHS egress                  83      22    -52.9    -560.5     25  u_egress.r_head[0]$_SDFFE_PN0P_ -> cons_rdata[30]$_DFF_P_
    PATHS ingress                 79      22    -45.5    -766.2     27  u_ingress.req_hot[7]$_DFFE_PP_ -> ing_req_line[19]$_DFFE_PP_
    PATHS crossbar read side     128      32    -33.8    -396.6     19  u_crossbar.read_side_data$_DFF_P_ -> cons_rdata[82]$_DFF_P_
    PATHS input port              87      26    -13.7    -214.7      9  mem_arready -> u_memory_engine.ar_spare_address[33]$_DFFE_PP_
    PATHS registers               30       1     -7.9      -7.9     21  reg_disable_stream[2]$_DFFE_PP_ -> reg_rdata[17]$_SDFFCE_PN0P_

Most of the total is the crossbar's bank writes: the memory engine's
refetch write slot selecting write data into group 1's banks, from the
middle of the logic band up past the dense column. The ingress offer path
of review finding P-4 misses by 45.5 ps.

The stage was stopped after the route's extraction, with ``route.odb`` and
``route.spef`` saved. The ECO round ``eco1`` (repair with new and resized
cells, every signal net routed again around the clock), the swap round,
finish, GDS and the whole sign-off have not run. Before they run, the
density in the column at x 100 um and the crossbar's bank write paths
are to be read on the routed database, since the ECO round's route would
meet the same crowding.
