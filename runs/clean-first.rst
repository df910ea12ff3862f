Clean-checkout make signoff of commit 3d11fc7
=============================================

Run clean-first is the first ``make signoff`` from a clean checkout on the
flow that carries the closure steps of run route-sixth-eco4. Commit 3d11fc7
was cloned into an empty folder, with its ``build`` on an empty folder and
an empty ``HOME``, and ``make signoff`` ran from there. Other runs shared
the machine for most of it (the ECO revision's patch and route, bench
builds), so the durations below are longer than the flow alone needs.

Every stage ran from the committed scripts: synthesis, floorplan, grid,
placement, scan, the clock tree, global route with repair, the detailed
route, the full ECO round ``eco1`` and the swap round, then finish and GDS.
No round was run by hand.

From synthesis to GDS took 3 h 59 min, and the whole ``signoff run`` 42
minutes::

    SIGNOFF PASS klamath_rbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

The flow's own lines, at SS and FF on each stage's parasitics::

    PLACED cells 82012, SLVT 0.3%, cell area 15017 um2, WNS 4.0 ps, TNS 0.0 ps
    SLACK after repair: ss WNS -14.2 TNS -55.3 hold 6.1, ff WNS 173.7 TNS 0.0 hold 4.7
    SLACK after repair at global route: ss WNS -24.2 TNS -1875.3 hold 8.7, ff WNS 202.1 TNS 0.0 hold -16.5
    ROUTE violations 0
    SLACK routed, extracted: ss WNS -65.0 TNS -6149.6 hold 13.5, ff WNS 204.1 TNS 0.0 hold -7.0
    ECO eco1: 15 input port registers take their clock through 2 more buffers (8 nets), 0 left
    ECO eco1: 177 new or resized cells legalized, 363 nets changed, 24 of them clock nets, 91574 signal nets routed again
    ROUTE violations after eco1 0
    SLACK after eco1, extracted: ss WNS -2.3 TNS -2.3 hold 14.3, ff WNS 232.0 TNS 0.0 hold 1.8
    ECO eco: 37 cells swapped to SLVT, 0 taken back to LVT for hold, 0 kept for setup
    SLACK after eco, extracted: ss WNS 7.6 TNS 0.0 hold 14.3, ff WNS 225.3 TNS 0.0 hold 3.3
    REFETCH setup slack at SS from the candidate registers 36.4 ps

The refetch line is measured against the flow's target, the period less
DR-10's 120 ps, so the path has 156.4 ps of slack at SS. The two ECO
rounds of the committed flow closed what took route-sixth four rounds, two
of them by hand: the full round now carries the port registers' clock
delay, the 20 um far-sink buffers and the second design repair, and the
grid has its rail stacks from the start.

Sign-off figures
----------------

=====  ======  ==============  ==============
mode   corner  setup WNS, ps   hold WNS, ps
=====  ======  ==============  ==============
func   SS      +11.8           +14.1
func   TT      +154.9          +10.3
func   FF      +223.8          +3.3
shift  SS      +405.3          +14.1
shift  TT      +619.7          +10.3
shift  FF      +723.5          +3.3
=====  ======  ==============  ==============

TNS is 0 in every mode and corner. The other figures of the run:

- DRC: 0 violations on the 105 of 522 windows that the deck ran, and
  80,500 markers in the 15 rules that stock blocks break too. LVS clean,
  routing 0 violations, 0 opens and 0 shorts on 97,103 signal nets.
- IR drop: VDD 1.62% (10.2 mV at the second stream table bank), VSS 1.07%.
- Power on the workload at SS: 112.2 mW, 90.0 mW of it the SRAMs'
  estimate, leakage 4.6 mW.
- Port registers: 51.0 ps from the mean at SS (58.8 allowed), 40.1 at TT,
  38.8 at FF. Worst register clock-pin slew 37.5 ps at TT (60 allowed).
- Slew and capacitance: no pin over; worst slew 310.5 ps at SS (320
  allowed), worst capacitance 17.4 fF (23.04 allowed).
- Cells: 82,012 after detailed placement and 98,450 on the final database,
  of which 8,378 clock tree cells, 5,208 hold buffers and 9,823 repair
  buffers (the layout picture's legend).

Against route-sixth-eco4, the hand-run database, setup at SS is 3.2 ps
better and hold at FF 3.2 ps better (it was +0.036 ps). The pictures are
``runs/clean-first-layout.png`` and ``runs/clean-first-routing.png``.

The project's own checks
------------------------

``make signoff`` ran them on the final database after the sign-off::

    SCAN PASS 32 chains, 22439 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    XCHECK PASS 834 core and 393 fabric cycles checked, 3 B responses, 8 R beats, 12 AHB accesses
    TRACE-MATCH PASS every run matches baseline 58826af40ef3
    MEASURE slvt_pct 1.2402 0..35 PASS
    MEASURE port_register_offset_ps 51.0264 <=58.8 PASS

Every line of ``checks/measure.py`` passed (utilization 59.1%, SLVT 1.24%,
no pin on the north or east edge). The base part of ``make signoff``, from
the clone to the last of these checks, took 5 h 9 min.

The ECO part
------------

``make signoff`` then started the ECO revision of commit 3d11fc7 (its
synthesis, then a patch step that routes every signal net again). That
ECO flow had been replaced in the meantime (run eco-seventh), so the run
was stopped during the ECO synthesis, and it gives no verdict on the ECO
revision. ``make signoff`` therefore did not finish, and its exit status
is not a pass: the base revision's verdict comes from its own steps above.
