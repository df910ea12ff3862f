ECO revision on clean-first: a closing round that routes only its own nets
===========================================================================

Run eco-twelfth is the seventh attempt at the ECO revision. It takes run
eco-tenth's database after the swap round, with that round's extraction
and the repair round's last violation report (*ECO revision on
clean-first: the crowded squares held back in the global route*), and adds
the closing round of ``eco/close.tcl``: slew, setup and hold repaired on
the extraction, a buffer halfway along a long wire of a setup path that
still misses, the new and resized cells legalized with every other cell
locked, and only the nets whose pins changed or moved, with the nets of
the repair round's last violation, routed again while every other net
keeps its wires.
The build links eco-tenth's swap round output as its ``swap.odb`` and
``swap.spef``; ``make build/eco-twelfth/final.gds ECO_BUILD=build/eco-twelfth
ECO_BASE_DB=<clean-first>/flow/final.odb`` built the closing round (6
threads), the finish and the GDS, with ``swap.odb`` and then ``eco.odb``
given to make as old files (``-o``), and ``make eco-signoff
ECO_FLOW_THREADS=10 ECO_SIGNOFF_ARGS=--record`` ran its sign-off. The
scripts are those of commit fd67375, where the round was part of the
flow; commit cd0ddfe after it only moved the loading of the database and
the start of the repairs into procedures of ``eco/eco_common.tcl``, and
commit 421f9bf took the round out of the default flow (``ECO_CLOSE=1``
runs it) once sign-off had found the shorts below.

The repairs
-----------

The round starts from the flow's figures of eco-tenth after its swap
round, and repairs slew (49 buffers on 52 nets), setup at a margin of
10 ps (22 cells resized, pins swapped on 17, 3 cells cloned), hold at 5 ps
(6 buffers) and slew again::

    SLACK swap, extracted: ss WNS -35.9 TNS -73.6 hold -11.5, ff WNS 175.7 TNS 0.0 hold 0.4
    ELECTRICAL swap, extracted: 18 pins over the slew limit, 0 over the capacitance limit
    SLACK swap, extracted, after the repairs: ss WNS -11.8 TNS -11.8 hold 16.7, ff WNS 192.6 TNS 0.0 hold 5.7
    ELECTRICAL swap, extracted, after the repairs: 1 pins over the slew limit, 0 over the capacitance limit

The setup repair left one endpoint, the base path from ``mem_wready`` to
the enable of ``u_memory_engine.u_w_low_gate``. Its last stage is a
130 um wire from ``_168047_`` (x 229 um) to the clock gate (x 115 um),
30.7 fF with 46.4 ps of wire delay and 186 ps of slew at the pin, against
a clock gate that sits early in the tree (402.3 ps of clock latency
against the port's 594). The round now splits such a wire, over 80 um on
a setup path that still misses, with a buffer halfway along::

    ECO wire into u_memory_engine.u_w_low_gate.u_icg/ENA split at 172.0 18.9 um
    SLACK swap, extracted, after splitting long wires: ss WNS 7.4 TNS 0.0 hold 16.7, ff WNS 199.7 TNS 0.0 hold 5.7

The round added 59 cells and resized 12, 71 cells legalized in all.

The route of the round's nets
-----------------------------

Three ways were run.

1. Every net but the round's held as special wiring in a scratch
   session from the DEF (``eco/hold_wires.py hold`` and ``eco/route.tcl``,
   eco-fifth's route), with the nets that have M1 to M3 wires within
   0.3 um of a new cell routed again too: 1,347 nets for the router,
   1,145 of them for that reason. Its counts over eleven iterations were
   22,233, 8,609, 6,073, 3,443, 2,461, 2,009, 1,673, 1,498, 1,421, 1,372
   and 1,105, mostly M2 and M3 shorts and end-of-line keep-outs, and it was
   stopped there.
2. On the database itself, with guides for the round's nets alone: the
   router works only on nets with guides, and its write-back left every
   other net without wires (eco-eleventh). This run writes the database as DEF before the
   route, with every other net's wires, and splices the router's wiring
   of the round's nets into it (``eco/hold_wires.py splice
   --only-listed``), which ``eco/routed.tcl`` reads. Its first start ended
   with two nets without wires in the spliced DEF (``_090509_`` and
   ``net26326``, whose pins had not changed): the incremental global route
   had taken their wires. The round now routes every signal net that has
   no wires after the global route too.
3. The same with that change, the run of record::

    ECO close: 71 new or resized cells legalized, 177 nets changed, 1 nets of the last route's violations: {clknet_0_u_allocator.g_stream\[8\].record_clk}, 2 further nets without wires after the global route: _090509_ net26326
    ECO close route attempt 1 stopped: DRT-1231
    ECO close: nets that lost their wires at the router's stops: 2 net27254 net27196
    ROUTE violations after close 0
    ECO 182 routed nets spliced into the patched DEF, 0 without wires

The first router start stopped on DRT-1231 at the scan-enable pins of
``u_memory_engine.u_tracker.buffer[1504]`` and
``u_allocator.g_stream[3].next_read_q[0]``, as eco-eleventh's had; those
two nets then lost their wires and got guides as well, and the second start
went 38, 10, 1 and 0 over its first four iterations (3.5 minutes). The
clock net of eco-tenth's last violation was routed again with the round's
nets; the clock tree's cells, places and sinks are unchanged.

Timing after the round
----------------------

The spliced DEF read into the database and extracted (``eco/routed.tcl``),
then the finish (fill, final database, extraction)::

    SLACK ECO eco, extracted: ss WNS 2.7 TNS 0.0 hold 17.6, ff WNS 201.6 TNS 0.0 hold -1.7
    ELECTRICAL ECO eco, extracted: 2 pins over the slew limit, 0 over the capacitance limit
    REFETCH ECO eco, extracted: setup slack at SS from the candidate registers 12.7 ps
    SLACK extracted: ss WNS 2.7 TNS 0.0 hold 17.6, ff WNS 201.6 TNS 0.0 hold -1.7
    SRAM setup slack at SS from the SRAM outputs 48.3 ps, into the SRAM inputs 128.0 ps; hold at FF into the SRAM inputs -1.7 ps
    GDS cells 181, empty: fakeram7_256x32 fakeram_256x64 fakeram_32x46

The refetch path has 132.7 ps at the full period, over review finding
DR-10's 120 (eco-tenth 113.2, the base 156.4). The hold miss at FF is a
base path into an SRAM's write data (``g_group[2].u_group.g_bank[2]``,
``wd_in[35]``, the SRAM's 50 ps hold); after the repairs, on estimates for
the changed nets, the flow had read +5.7 ps of hold at FF over the whole
design. The hand-off views of this database (``make views-eco
ECO_BUILD=build/eco-twelfth``) read back 95 of 95, the memory inputs at SS
+10.8 ps on the flat netlist (eco-tenth -27.9).

Sign-off
--------

``signoff run signoff/klamath_rbm_eco.toml --record`` (signoff 1.6d, 10
jobs). A first start of it, with 8 jobs, ended after about 85 minutes
without a verdict or a report, with only its first two lines printed; the
kernel's out-of-memory handler had killed another run's router on the
machine during it. It was started again; the second start gave its verdict after
about 66 minutes, its last check ending at 3,948 s (its checks' lines,
trimmed)::

    PASS  frozen       10 of 10 items passed, 246 s
    PASS  placement    4 of 4 items passed, 1048 s
    PASS  grid         7 of 7 items passed, 1866 s
    FAIL  lvs          6 of 7 items passed, 2119 s
            fail shorts: 36 shorts: _000029_ to _000083_ to _000084_ to _000086_, mem_wdata[226] to mem_wdata[233] to mem_wready to net27110, _032130_ to _065300_ to clknet_leaf_17_u_crossbar.g_group_command[2].u_wdata_gate.gated_clk to net21284, ...
    PASS  bench        16 of 16 items passed, 2335 s
    PASS  crossings    5 of 5 items passed, 2370 s
    OPEN  electrical   11 of 13 items passed, 2521 s
            fail slew/func/SS: 2 pins over; worst u_egress.q_beats[0][4]$_DFFE_PP_/SI 0.3493 ns (at most 0.32), _129238_/A 0.3267 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2523 s
    OPEN  slack        40 of 42 items passed, 2526 s
            fail hold/func/FF: -0.00174 ns (at least 0), g_group[2].u_group.g_bank[2].u_bank.wdata[35]$_DFF_P_/QN to g_group[2].u_group.g_bank[2].u_bank.u_macro/wd_in[35]; 1 of 46334 endpoints miss
            fail hold/shift/FF: -0.00174 ns (at least 0), (the same path)
    PASS  corners      11 of 11 items passed, 2526 s
    PASS  coverage     3 of 3 items passed, 2663 s
    PASS  power        4 of 4 items passed, 3304 s
    PASS  gatesim      24 of 24 items passed, 3326 s
    FAIL  drc          3 of 11 items passed, 3429 s
            fail rule/M2.S.6: 26 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (158.50, 43.88) in klamath_rbm, ...
            fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (167.25, 43.61) in klamath_rbm, ...
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (169.09, 47.72) in klamath_rbm, ...
            (and M5.S.2 10, M6.S.2 4, V4.S.1-2-3 13, V5.S.1-2-3 11, V6.S.1-2-3 2: 91 markers in 8 rules, on 105 of the die's 522 windows)
    PASS  ir           2 of 2 items passed, 3494 s
    OPEN  routing      3 of 43 items passed, 3551 s
            fail rules/Corner_Spacing/M2: 55 in .../routing/violations.txt: _000083_ and _060402_ at 271.611 39.897 um, ...
            (40 items fail; the 12 printed hold 171 corner spacings, 121 cut shorts and 89 cut spacings)
    PASS  mutants      2 of 2 items passed, 3584 s
    PASS  rtl          6 of 6 items passed, 3646 s
    PASS  equiv        6 of 6 items passed, 3948 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_added: 3019 (at most 150)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL klamath_rbm_eco (not signed off): 23 passed; failed: drc, lvs; open: routing, slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

Setup passes at every corner and in both modes (SS +10.7 ps), and hold
at SS (+17.6 ps); eco-tenth had SS setup -27.9 ps on 2 endpoints and SS
hold -11.5 ps. The frozen check's figures: 3,019 cells added (eco-tenth's
2,960 and this round's 59), 459 removed, 29 moved, 904 resized and 85,763
nets routed again. But the layout is not usable: LVS found 36 shorts
between nets of the round and nets that kept their wires (``_000083_``,
``_000084_`` and ``mem_wready`` are changed nets, ``mem_wdata[226]`` kept
its wires), and the deck and the routing check found spacing violations
and cut shorts around them. The router had reported no violation: given
guides for the round's nets alone, it did not see the wires of the other
nets, so its count says nothing about them. ``--record`` wrote the run's
17 figures into runs/signoff.csv; that change is not taken, and the file
keeps eco-tenth's rows. The project's own checks on this database were
still running when this was written and are not recorded.

What is left
------------

Eco-tenth stays the ECO revision of record. This run shows what the
closing round's repairs give where their nets take the routes that the
router chose (setup met, SS hold met, one FF hold endpoint at -1.7 ps, 2
slew pins), and that a route of only those nets needs the other nets'
wires in the router's view: held as special wiring, whose route (way 1
above, 1,347 nets) was still at 1,105 violations after 11 iterations, or
kept as routing that the router may not move. The round is therefore out
of the default flow (``ECO_CLOSE=0``).

.. image:: eco-twelfth-layout.png
