Second pass: density, scan port and clock buffers
=================================================

The first full pass (run route-first) left two faults that no later stage
could undo: the final netlist differed in function from the synthesised one,
and the detailed router could not clear one region of the logic band. This
pass found the cause of both, changed the flow at placement and at the
clock tree, and took the level to GDS again in ``build/flow-c``, from
synthesis on, at commit be0463b. Detailed routing was again bounded, this
time at six iterations (``ROUTE_ITERATIONS=5``) on 14 threads.

Function of the final netlist
-----------------------------

We ran sign-off's equivalence check alone on each saved database of the
first pass (``signoff run --only equiv -D stage=NAME``). The scan and
detailed-placement databases passed, the clock-tree database failed on the
same four registers and SRAM input as the final one, so the step that
changed the logic was in ``flow/cts.tcl``.

The fan-in cone of the failing SRAM input (``u_stream_table.u_bank1``,
``wd_in[25]``) read ``u_allocator.cons_count[265]`` before the tree stage and
``u_allocator.cons_count[86]`` after it. ``cons_count[265]`` was the last
flop of scan chain 18. Design repair had buffered its output so that one
net, named ``scan_out[18]`` after the port, fed both the port and a buffer
into logic. When the tree stage reordered the chain by clock leaf, it moved
the buffer in front of the port to the chain's new last flop, and the logic
on that buffer went with it.

The first fix moved the port alone. That passed the check on the registers
above but made 24 others differ and a loop through ``scan_out[4]``: the
net that the port left kept the port's name, and the netlist writer joined
it to the port again. The committed fix moves the port and renames the net
it leaves (``scan_out_logic_N``). On the detailed placement of this pass,
the reordering alone followed by the equivalence check gave::

    SCAN 32 chains reordered, hops between clock leaves 18387 before and 1528 after, 9 ports taken off a buffer shared with logic
    FAIL  equiv        6 of 7 items passed, 56 s
            fail pending/*: nothing fails under the pending row klamath_rbm:equiv: remove the row

that is, every register and macro input proved equal and only the stale
pending row failed.

Density in the logic band
-------------------------

The router's violations of the first pass lay in x 40 to 120 um and
y 20 to 80 um. Cell area per 20 um square, measured on each saved database
of the first pass, showed why: the memory engine's flop-dense region was
placed at 60% like the rest of the band, rose to 78% when the scan flops
replaced the plain ones after placement, and to 95% after the clock tree
and hold repair. The padding that ``flow/place.tcl`` set for the flops was
never read: ``set_placement_padding`` binds the detailed placer, and global
placement ran without it. Raising it from five sites to ten gave a detailed
placement identical to the first pass's (81,398 cells, 14,925 um2, +2.7 ps). The clock tree added most of the rest, since the
tree builder had characterized BUFx24 alone and used it at every level
(about 2,400 clock buffers, 8 to 17% of the area of each square there).

Three changes followed:

- The flop swap moved ahead of global placement (``flow/scan_swap.tcl``),
  so the placer spreads the scan flops at their own size, and the target
  density went from 0.62 to 0.60.
- The tree builder takes BUFx4f, BUFx6f, BUFx8 and BUFx12f.
- Each stage from detailed placement on prints the densest 20 um square.

Two other settings were tried on the way and not kept. At a target density
of 0.56 the band filled evenly to its east edge and into the macro channels,
and the tree then spread: insertion 531 ps at SS, registers from -64.5 to
+76.6 ps of the mean, the port registers 76.6 ps from it (the limit is
58.8 ps), and after repair -221.0 ps of setup at SS. On that placement
the tree builder's own buffer choice (BUFx24) could not be legalized
(DPL-0036).

======================================  ==============  ==============
figure                                  route-first     this pass
======================================  ==============  ==============
densest square, global placement        60%             60%
densest square, detailed placement      80%             68%
densest square, after tree and repair   97% (12 > 80%)  84% (7 > 80%)
densest square, after global route      96%             85% (8 > 80%)
placed cells, detailed placement        81,398          81,761
SS WNS, detailed placement (ideal)      +2.7 ps         +1.9 ps
clock insertion at SS                   449.4 ps        490.7 ps
registers around the mean, SS           -40.1/+49.6 ps  -42.5/+51.4 ps
port registers from the mean, SS        21.3 ps         44.5 ps
SRAM clock pins around the mean, SS     -32.6/+16.7 ps  -16.2/+24.5 ps
hold buffers at the tree                10,613          11,865
SS WNS / TNS after the tree's repair    -47.2 / -1,365  -63.0 / -4,269
SS WNS / TNS after global route repair  -39.7 / -445    -3.8 / -18.5
hold SS / FF after global route repair  +12.4 / +1.3    +10.1 / +9.6
global route overflow                   0               0
======================================  ==============  ==============

The figures come from the ``DENSITY``, ``CLOCK`` and ``SLACK`` lines of the
stage logs; the route-first densities were measured afterwards on its saved
databases with the same 20 um squares.

Other changes in the pass
-------------------------

- The stream table's banks are 6 um wide and were crossed by one M5 strap
  of each net; the worst static drop of the first pass was at them. They
  now have their own M5 straps, one pair every 1.08 um, joined to M6 (80
  VDD vias on bank 0 against 19).
- The flow mode of the constraints times the refetch path from the
  allocator's candidate registers 120 ps short of the period
  (``set_max_delay``), so that repair works it to the margin of review
  finding DR-10. Sign-off times it at the full period.

Detailed route
--------------

The router took 34 minutes on 14 threads for pin access and six
iterations (``make route ROUTE_ITERATIONS=5 ROUTE_THREADS=14``), against 66
minutes on 12 threads for the five iterations of the first pass:

=========  ===========  =========  ======
iteration  route-first  this pass  time
=========  ===========  =========  ======
0          115,557      71,256     11 min
1          53,785       16,416     10 min
2          51,443       13,984     8 min
3          26,537       1,079      4 min
4          20,752       153        1 min
5          n/a          32         16 s
=========  ===========  =========  ======

The 32 left are 14 metal spacing, 12 recheck, 3 shorts and 3 end-of-line
keep-out markers on M2 to M5. 18 of them lie at the top of the band
(y 80 to 100 um), 13 in the square at x 100 um beside the stream table,
eight in the macro channels at y 120 to 140 um, and six lower in the band. M7 still carries little: 9,917 um of the 1,211,605 um
of wire.

A second ``detailed_route`` on the routed database, to clear the 32, stopped
seven minutes in with the trap that sign-off's notes describe::

    [ERROR DRT-1231] Pin u_allocator.g_stream\[9\].next_write_q\[2\]$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_egress.g_line\[0\].data1\[145\]$_DFF_P_/SE does not have access point

Destroying those nets' wires and routing again was not tried in this pass,
so the stage is not in the flow and the database went to fill and GDS with
the 32 violations.

Fill, extraction and the flow's own reports (``flow/finish.tcl``)::

    CLOCK extracted clk ss: insertion 510.4, registers -53.5 to +56.9, 1999 port registers within 47.4 of the mean, SRAMs -54.1 to +7.2
    CLOCK extracted clk ff: insertion 311.1, registers -31.7 to +68.7, 1999 port registers within 42.3 of the mean, SRAMs -32.9 to +16.9
    SLACK extracted: ss WNS -62.0 TNS -4537.9 hold 0.2, ff WNS 129.7 TNS 0.0 hold -9.8
    REFETCH setup slack at SS from the candidate registers -14.3 ps
    SRAM setup slack at SS from the SRAM outputs 24.4 ps, into the SRAM inputs 173.3 ps; hold at FF into the SRAM inputs 2.0 ps

Against the first pass, setup at SS went from -121.0 to -62.0 ps and TNS
from -8.99 to -4.54 ns in the flow's report, and hold at FF from -13.7 to
-9.8 ps. The refetch path did not gain: the flow's 120 ps margin held at
global route, but the path came out at -14.3 ps after extraction.

.. image:: route-second.png

The picture (``flow/route_image.py`` on ``final.def``) shows the wiring by
layer as in the first pass.

Sign-off
--------

``signoff run signoff/klamath_rbm.toml --record`` on the final database and
GDS, both modes, with the pending rows of the first pass for everything
except equiv, rtl and gatesim, whose rows were taken out before the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 177 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 332 s
    OPEN  lvs          6 of 7 items passed, 440 s
    PASS  bench        16 of 16 items passed, 819 s
    OPEN  electrical   8 of 13 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 1103 s
    OPEN  slack        39 of 42 items passed, 1107 s
    PASS  corners      11 of 11 items passed, 1107 s
    PASS  coverage     3 of 3 items passed, 1482 s
    PASS  macros       15 of 15 items passed, 1583 s
    PASS  gatesim      24 of 24 items passed, 1650 s
    FAIL  drc          3 of 4 items passed, 1670 s
            fail pending/*: nothing fails under the pending row klamath_rbm:drc: remove the row
    PASS  mutants      2 of 2 items passed, 1778 s
    PASS  power        4 of 4 items passed, 1779 s
    PASS  rtl          6 of 6 items passed, 1816 s
    OPEN  ir           0 of 2 items passed, 2092 s
    OPEN  routing      3 of 8 items passed, 2360 s
    PASS  exceptions   3 of 3 items passed, 2540 s
    PASS  constrained  19 of 19 items passed, 2541 s
    OPEN  clocks       14 of 16 items passed, 2541 s
    PASS  sdc          23 of 23 items passed, 2542 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL klamath_rbm (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, the RTL comparison and all 24 bench runs on the netlists now
pass. The DRC deck found no judged violation in the 105 of 522 windows it
ran (72,216 markers in the 16 rules that stock blocks break too), so the
drc group failed only on its stale pending row, which is now removed. The
rows of the other misses carry this pass's figures.

=====  ======  ========  ========  =========
mode   corner  WNS (ps)  TNS (ns)  hold (ps)
=====  ======  ========  ========  =========
func   SS      -62.0     -8.10     +11.8
func   TT      +59.1     0         +3.4
func   FF      +114.8    0         -9.5
shift  SS      +284.3    0         +11.8
shift  TT      +511.1    0         +3.4
shift  FF      +635.3    0         -9.5
=====  ======  ========  ========  =========

Setup misses on 360 endpoints, the worst from ``me_rwr_valid`` to a bank's
``wdata`` register; hold at FF on 50, the worst from
``u_ingress.w_main_data[4]`` to ``u_ingress.g_line[3].beat1_q[4]``. The other
misses:

- LVS and routing: the three shorts on M3 among the 32 router violations
  (one to VDD, one to VSS), and 14 spacing and 3 end-of-line markers.
- Slew: 1,128 pins over 320 ps at SS (worst 453 ps) and one at TT; 38
  ports (``cons_araddr`` among them) meet logic with no buffer between.
- Clock slew: 17 register clock pins over 60 ps at TT, worst 175.1 ps at
  ``u_memory_engine.u_tracker.buffer[6783]``.
- Static drop: VDD 4.09% (25.7 mV) and VSS 2.61%, both worst at the stream
  table's bank 1. The first pass read 2.98% and 2.33%. The narrow banks'
  own M5 straps made it worse. A look at the two power grid databases
  afterwards showed why: the macro grid takes the core's M5 straps out over
  each bank and its halo, so the VDD strap at x = 152.544 um, which ran the
  full core height across bank 1 in the first pass, now stops at the halo,
  and the bank's own straps (y 93.5 to 103.6 um) reach the grid only
  through the two M6 straps that cross the bank. The next grid has to keep
  the core straps running through or join the bank's straps to M8.

Power on the workload at SS is 112.0 mW: 90.0 mW the SRAMs' estimate, 6.8
mW the clock, 4.6 mW leakage.

Own checks on the final database, run outside make:

- ``checks/scan_shift.py``: ``SCAN PASS 32 chains, 22439 flops, lengths 86
  to 722, 786 shift cycles on both clocks and 150 on hclk alone``.
- ``checks/xcheck.py``: ``XCHECK PASS 834 core and 393 fabric cycles
  checked, 3 B responses, 8 R beats, 12 AHB accesses``.
- ``tb/trace_match.py``: ``TRACE-MATCH PASS every run matches baseline
  58826af40ef3``.
- ``checks/measure.py``: fails on one figure,
  ``MEASURE port_register_offset_ps 101.909 <=58.8 FAIL``; the rest pass
  (utilization 60.0%, 103,345 cells, SLVT 1.3%). It times the clock on the
  platform's placement estimate, whose clock wires are far more resistive
  than routed M5, while the flow's extracted report gives 47.4 ps at SS
  and sign-off's clocks group passed the port registers. The miss stands
  as measured.

Not checked
-----------

- The detailed route was bounded again and did not run to its end. An
  unbounded route of the same database was started on 12 threads and
  stopped after its first iteration (71,256 violations, against 115,557 in
  the first pass), because it could not have finished in the time left for the run.
- The hold buffers after the tree stayed at about 11,900; chains ordered by
  clock arrival were not tried.
- The new straps over the stream table's banks were judged only by the
  whole sign-off run above; no separate drop analysis was made before it,
  and the grid was not changed again after the cause was found.
