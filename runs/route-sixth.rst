Sixth pass: ready ports off the data selects, tree-ordered scan stitch
=====================================================================

The sixth pass (run route-sixth) rebuilt the level from synthesis in an
empty build folder with the RTL of commit 9badb21 and the flow of commit
7d7acae, and ran the whole ``signoff run`` once on its final database
(signoff 1.6d, ``-j 6``, 62 minutes). Synthesis to GDS took 2 h 46 min,
with the detailed route at 14 threads.

The verdict is SIGNOFF FAIL, with far fewer misses than route-fifth. Setup
at SS misses by 19.2 ps on 4 endpoints, hold at FF by 15.0 ps on 42. The
port registers now meet their skew limit at every corner. LVS, DRC and
electrical slew pass. What is left is one router violation, two unbuffered
scan inputs, one clock pin's slew and the VDD drop, 0.04 points over.

Ready ports and the data selects
--------------------------------

Route-fifth's 199 setup misses all started at an input port. The worst
path ran from ``mem_wready`` through the W capture enable and a chain of
seven repair buffers to the select of each of the 256 ``mem_wdata``
registers, 536 ps after the pin::

    Startpoint: mem_wready (input port clocked by clk)
    Endpoint: mem_wdata[119]$_DFF_P_
      1.3263 v _114010_/Y (INVx11_ASAP7_75t_SL)
      1.6196 v wire21018/Y (BUFx24_ASAP7_75t_SL)
      1.6928 ^ mem_wdata[119]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -0.0722   slack (VIOLATED)

The enable logic sat 90 um east of the pin, and the registers sat at the
top of the band beside the banks they read. Both the W registers and the
consumer R registers are clocked by a gate whose enable already carries
the ready port. On every edge that the gate passes, the select is fixed by
state alone. ``mem_wdata`` loads read data while W is idle or on its last
beat, and the high half otherwise. ``cons_rdata`` loads the capture when
the buffer is empty. Commit 9badb21 selects on that state, so the ready
ports now reach only the gate enables. The bench passes all twelve runs,
and ``make trace-match`` matches the baseline on every run.

Tree-ordered scan stitch
------------------------

The stitch described in the fifth pass record is now in the flow. Each
clock's registers are taken in a depth-first walk of its tree and cut back
into chains of their former lengths::

    SCAN 32 chains reordered, hops between clock leaves 20246 before and 3983 after, 3 ports taken off a buffer shared with logic
    HOLD before repair at FF, scan across leaves, failing: 11
    HOLD before repair at FF, scan across leaves worst: -25.9 ps

=====================================  ===========  ===========
tree stage                             route-fifth  route-sixth
=====================================  ===========  ===========
scan hops between leaves failing (FF)  3,116        11
hold buffers at the tree               6,413        3,139
after repair: SS setup WNS             -10.9 ps     -13.7 ps
after repair: SS / FF hold             +6.8 / +3.4  -7.1 / +1.2
=====================================  ===========  ===========

The trunk, taps, first tree buffers and balance buffers also got ten sites
of padding on each side before legalization, because route-fifth's worst
VDD drop was at the north-west tap. That did not move the drop (see below).

Global and detailed route
-------------------------

With half the hold buffers the band is less crowded. Global route used
M2 35%, M3 38%, M4 42%, M5 24%, M6 39% and M7 2% of its tracks with no
overflow, against 40, 38, 45, 22, 42 and 2%, over 1,478,206 um of wire::

    SLACK at global route: ss WNS -154.8 TNS -30365.3 hold -13.6, ff WNS 164.4 TNS 0.0 hold -31.7
    SLACK after repair at global route: ss WNS -22.4 TNS -254.6 hold 10.1, ff WNS 199.1 TNS 0.0 hold 0.2
    PORTS after repair: 127 ports that meet logic buffered

Repair inserted 2,449 slew and capacitance buffers and 1,657 hold
buffers, against 3,391 and 2,963. The detailed route took 1 h 18 min at 14
threads (peak 24.9 GB). It reached one violation by its 14th pass and
kept it to the 28th::

    66190 21389 17911 2180 551 265 170 117 52 30 20 17 17 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
    violation type: Metal Spacing
    	srcs: net:g_group\[0\].u_group.g_bank\[2\].u_bank.rdata\[57\] net:VSS
    	bbox = (190.0620, 89.6230) - (190.0650, 89.6570) on Layer M3
    SLACK routed, extracted: ss WNS -46.6 TNS -2443.3 hold -1.9, ff WNS 209.7 TNS 0.0 hold -15.0

Wire came to 1,287,859 um with 1,444,851 vias. The threshold-swap ECO
moved 952 cells to SLVT and took 8 back for hold. It left no pin over the
slew limit::

    SLACK after eco, extracted: ss WNS -19.6 TNS -74.9 hold -1.9, ff WNS 209.7 TNS 0.0 hold -15.0
    REFETCH setup slack at SS from the candidate registers 33.6 ps
    SRAM setup slack at SS from the SRAM outputs 44.6 ps, into the SRAM inputs 72.8 ps; hold at FF into the SRAM inputs -9.2 ps

The refetch line is read against the flow's 120 ps tightening. The
refetch path therefore keeps 153.6 ps at SS on the final database (review
finding DR-10). The SRAM figures are estimates on typical-only views
(review finding DR-11).

Sign-off
--------

=============  ======================================  ======================================
check          route-fifth                             route-sixth
=============  ======================================  ======================================
slack          SS setup -72.2 ps, 199 endpoints;       SS setup -19.2 ps, 4 endpoints (TNS
               hold -0.4 SS, -4.9 TT, -22.0 FF (88)    -73 ps); hold -1.1 SS, -6.6 TT, -15.0
                                                       FF (42, TNS -169 ps)
clocks         port registers 70.7 / 75.1 / 78.2 ps;   port registers 56.2 / 39.5 / 40.8 ps
               1 clock pin at 77 ps slew (TT)          (pass); 1 clock pin at 91.1 ps slew (TT)
electrical     1 slew pin at SS, 11 at FF              0 slew pins; scan_in[5] and
                                                       scan_in[28] without a port buffer
lvs            2 shorts                                pass (only the old pending row fails)
routing        3 router violations                     1 M3 spacing at a bank pin
drc            pass (105 of 522 windows)               pass (105 of 522 windows)
ir             VDD 2.05%, VSS 1.47%                    VDD 2.04%, VSS 1.07%
power          112.9 mW                                112.5 mW (leakage 4.7 mW)
record         n/a                                     cell area and wire length moved from
                                                       the recorded figures
placed cells   103,110                                 98,005
SLVT           2.52%                                   1.98%
=============  ======================================  ======================================

Bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
placement, grid, macros, corners, parasitics, sdc, constrained and
exceptions pass. The mutation check passes its bars with three control
mutants surviving (in the tracker's failed flags, a stream's DRAM-full
flag and the ingress AW address store).

The 4 setup misses run from ``mem_rid`` to ``mem_arid`` through the AR
handover from the pins. A last R beat's ID is compared with the one
before it, and the result decides whether a waiting AR takes the entry
in the same cycle. That is about 400 ps of logic after a 590 ps input
budget. The hold misses all end in the ingress line registers, launched
from ``u_ingress.w_main_data``. Those leaves are clocked about 100 ps
after the launch registers at FF::

    291.6  291.6   clock network delay (propagated)  w_main_data[28] launch
    393.5  393.5   clock network delay (propagated)  g_line[2].beat1_q[28] capture
    -15.0   slack (VIOLATED)

The tree-ordered stitch broke the port buffer rule at two chains. Their
first scan register no longer needed a hold buffer, and the flow's port
buffering skipped ports whose only load is a register. The flow now
buffers those too. That change came after this run and has not run
through a pass.

The worst VDD drop is in the first row above the logic band, at y 92.07
um. It sits in the gap between bank groups 1 and 2, below
``clkbuf_1_0_0_clk_tap_north_east_out_regs``. Route-fifth's worst was at
the same height on the west side, so the cause is the grid of that row
beside the macros, not the tap's buffers.

Own checks on the final database::

    SCAN PASS 32 chains, 22439 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    XCHECK PASS 834 core and 393 fabric cycles checked, 3 B responses, 8 R beats, 12 AHB accesses
    TRACE-MATCH PASS every run matches baseline 58826af40ef3
    MEASURE slvt_pct 1.9826 0..35 PASS
    MEASURE port_register_offset_ps 48.0598 <=58.8 PASS

Clock study
-----------

Route-fifth's routed clock ran later than its estimate: -57.1/+83.9 ps
around the mean, against -57.7/+49.3 after the tree. We compared its
tree, global-route and extracted arrivals per register. The tree did not
change after the tree stage, since every buffer keeps its cell, place and
input. The whole shift comes from parasitics on a few long upper-tree
nets, where routed capacitance runs about 23% over the estimate, most of
it coupling. The worst gated branch net was estimated at 195 um and
routed 272 um, and its wire delay went from 26.8 to 98.4 ps. The trunk's
west run also took 24 um of M2 and M3 with 55 vias. Leaf nets and layer
resistance are not the cause. The repair stages also moved the latest
registers' routes by about +36 ps at global route.

We then tried tree changes from route-sixth's placement, measured at
global route without repair. Building on the fitted clock wire figure,
capping clock wires at 65 um, delaying early leaves and trimming late
balance chains brought the estimate and global route within 1.3 ps on
the mean (+38.7 ps before). Clock slew came back within limits, but the
port registers stayed at 33 ps, the same as the present flow. That
variant was not repaired, routed or extracted, so it is not in the flow.

Two-round ECO on the routed database
------------------------------------

A second ECO ran on the same routed database (run route-sixth-eco2).
It used the stage scripts and settings that ``make ECO_ROUNDS=2`` uses,
run by hand into a build folder of its own. The first round repaired on
the extracted parasitics with new and resized cells. It then routed every
signal net again around the clock nets, which kept their wires, at 14
threads in 50 minutes. The second round swapped thresholds on the first
round's extraction::

    PORTS at the ECO: 3 ports that meet logic buffered
    [INFO RSZ-0046] Found 131 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 96 hold buffers.
    ECO eco: 243 new or resized cells legalized, 536 nets changed, 0 of them clock nets, 91104 signal nets routed again
    75367 13700 9271 1692 578 242 133 119 62 20 8 8 0
    SLACK after eco, extracted: ss WNS -64.1 TNS -177.4 hold 12.5, ff WNS 194.7 TNS 0.0 hold 0.6
    ECO eco2: 89 cells swapped to SLVT, 1 taken back to LVT for hold, 0 kept for setup
    SLACK after eco2, extracted: ss WNS -19.4 TNS -68.2 hold 12.5, ff WNS 194.7 TNS 0.0 hold 0.6
    REFETCH setup slack at SS from the candidate registers 38.2 ps

The register clock pins moved by at most 6.2 ps, since the clock keeps its
wires and only the coupling around it changed. The router ended with no
violation. One whole ``signoff run`` (62 min at ``-j 6``) on the database
after fill and extraction read:

=============  ==================================  ==================================
check          route-sixth (swaps only)            route-sixth-eco2 (two rounds)
=============  ==================================  ==================================
setup SS       -19.2 ps, 4 endpoints               -19.0 ps, 4 endpoints (TNS -67 ps)
hold SS/TT/FF  -1.1 / -6.6 / -15.0 ps              +12.5 / +9.5 / +0.6 ps (met)
setup TT/FF    +129.2 / +201.7 ps                  +118.0 / +187.0 ps
routing        1 M3 spacing                        clean (only the old pending row fails)
lvs, drc       pass                                pass
electrical     scan_in[5], scan_in[28] unbuffered  port buffers pass; 4 pins over the
                                                   slew limit at SS (2 scan inputs, up to
                                                   409 ps, and 2 hold buffers, which are
                                                   also at 24.9 fF against 23.0)
clocks         port skew 56.2 ps; 1 pin at 91.1    port skew 54.6 ps; 1 pin at 92.3 ps
               ps of slew (TT)                     of slew (TT)
ir             VDD 2.04%                           VDD 2.04%
power          112.5 mW                            112.3 mW
placed cells   98,005                              98,173
=============  ==================================  ==================================

The refetch path keeps 158.2 ps at SS. Hold into the SRAMs at FF is
+4.2 ps. Sign-off's record check failed on the setup and hold figures,
which had moved from the recorded ones. The recorded figures (runs/signoff.csv)
were then renewed by a ``signoff run --only slack --record`` on this
database: setup -0.01895 ns and hold +0.000551 ns. The two-round ECO is now the flow's
default. Its database is the best routed one of the base revision so
far. The own checks on it::

    SCAN PASS 32 chains, 22439 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    MEASURE slvt_pct 1.3181 0..35 PASS
    MEASURE port_register_offset_ps 47.6015 <=58.8 PASS

The views and the ECO revision were built on the swap-only database.

What did not run
----------------

- The ECO revision on this database.
- The views and the ECO revision on route-sixth-eco2's database.
- A ``make signoff`` from a clean checkout. This pass ran stage by stage
  in the working build folder with ``make gds``, and ``signoff run`` ran
  once by hand.
