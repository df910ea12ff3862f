Placement of the repaired tracker
=================================

Run repair-placement took the RTL with the tracker's spill-rate repair and
the register file's error flop without reset through synthesis, floorplan,
power grid, placement, scan and detailed placement (``make place-detail``
and ``make place-report``, 4 OpenROAD threads), three times, to judge the
repairs before a new layout. The producer and consumer port repair was not
in the RTL of these runs. Timing is at SS on placement estimates with ideal
clocks, as in the other placement runs.

First placement
---------------

With the tracker's D + 8 entries the placed design missed setup on the
memory R inputs::

    PLACED cells 87412, SLVT 0.4%, cell area 15815 um2, WNS -32.1 ps, TNS -153.0 ps
    PATHS input port              13       5    -32.1    -150.9     15  mem_rid[0] -> mem_arid[1]$_SDFFE_PN0P_

The path is the AR handover from the pins. A waiting refetch took the ID of
a last R beat as it was handshaken, so ``mem_rid`` was decoded over every
entry to find whether it closed one, and then selected the next AR's ID.
With 24 entries that decode is deeper than with 16, and the input has only
the 586 ps that its 590 ps budget leaves. The 8 extra entries carry refetch
at full rate without that handover, so commit 29c4b7e takes it out and the
handover comes from the R registers alone. The refetch figure is 956 with
and without it.

Second placement
----------------

Without the pin handover every class met, but the floorplan had grown::

    FLOORPLAN cells 14173 um2, macros 12074 um2, core 285.120 x 178.200 um, die 286.848 x 180.360 um, utilization 51.9%
    PLACED cells 85836, SLVT 0.4%, cell area 15590 um2, WNS 3.4 ps, TNS 0.0 ps

The floorplan derived the outline from the synthesized area at 52%, and the
larger tracker made the die 51,737 um2, over the 50,501 um2 of the
specification's die area. Commit c598e6e keeps the outline as it was frozen
with the RTL, so that the utilization moves instead.

Third placement
---------------

On the frozen outline::

    FLOORPLAN cells 14173 um2, macros 12074 um2, core 281.664 x 176.040 um, die 283.392 x 178.200 um, utilization 52.9%
    DENSITY after detailed placement: densest 20 um square 70% at x 20 y 40 um, 0 squares above 80%
    PLACED cells 87094, SLVT 0.4%, cell area 15775 um2, WNS 3.3 ps, TNS 0.0 ps

=======================  ==============  =============  ==============
figure                   clean-first     first          third
=======================  ==============  =============  ==============
utilization              52% target      51.9%          52.9%
cells after placement    82,012          87,412         87,094
cell area, um2           15,017          15,815         15,775
WNS, ps                  +4.0            -32.1          +3.3
TNS, ps                  0               -153.0         0
=======================  ==============  =============  ==============

The tightest classes after the third placement are the egress (+3.3 ps),
the allocator loop (+3.6 ps) and the crossbar read side (+3.9 ps), as on
clean-first. No clock tree, route or sign-off ran on this RTL.
