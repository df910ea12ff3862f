Third pass: power grid, ECO on the routed design, port and clock buffers
========================================================================

The third pass took the level from synthesis to GDS again in
``build/flow`` at commit f18f503's flow, with one difference named below,
and ran the whole ``signoff run`` on it (signoff 1.6d, ``--record``).

Power grid trials
-----------------

Each trial rebuilt the grid on the routed database of run route-second and
was judged by sign-off's own checks alone (``signoff run --only grid,ir``
with its own ``--out``):

==========================================================  ======  ======  ====
grid                                                        VDD     VSS     grid
==========================================================  ======  ======  ====
route-second as built (bank straps joined to M6 only)       4.09%   2.61%   pass
bank straps stacked to M8, M8 as before                     2.80%   pass    n/a
banks on the core straps (route-first), M8 doubled, 1.6 um  1.66%   error   fail
same, 1.2 um M8 straps 0.66 um clear of M6                  2.11%   1.72%   pass
bank straps stacked to M8, 1.2 um M8 doubled (kept)         1.50%   1.42%   pass
==========================================================  ======  ======  ====

"error": sign-off found VSS in more than one piece. With 1.6 um straps 0.26 um from the M6 straps every VSS stack
from M5 to M8 was lost and 2,000 VSS pins were cut off. The kept grid is in
``flow/pdn.tcl``. On the third pass's own database sign-off reads 1.50% on
VDD and passes ir; the bank's full-width stacks merge on M6 into pieces
taller than the deck's 640 nm (22 M6.W.2 misses at stream table bank 1).

Flow changes
------------

- Registers that the tree builder left on an upper tree net more than
  25 um from its driver get a buffer beside them: 65 at the tree. Sign-off's
  clock slew at TT now passes (route-second: 17 pins over 60 ps, all of this
  kind).
- Ports that meet logic get a buffer after repair at global route: 36.
  Sign-off still finds four scan outputs whose last register also feeds
  logic.
- ECO stage (``flow/eco.tcl``): extraction of the routed design, repairs on
  it, new and resized cells legalized with all others locked, and the design
  routed again from its guides. The first detailed route stops after two
  iterations, since it only feeds the extraction.

Stage figures (stage logs, SS unless named)::

    CLOCK after the tree clk ss: insertion 494.2, registers -39.3 to +43.2, 1999 port registers within 41.0 of the mean
    SLACK after repair (tree): ss WNS -60.3 TNS -5440.5 hold -24.5, ff hold -36.5    (12,073 hold buffers)
    SLACK after repair at global route: ss WNS -41.2 TNS -3173.2 hold 10.5, ff hold 5.7
    first detailed route, 2 iterations: 71,540 then 17,473 violations
    SLACK routed, extracted: ss WNS -75.8 TNS -10556.3 hold 4.3, ff hold -11.1; 1,074 slew pins
    ECO repairs: 930 buffers for slew, 263 cells resized for setup, 353 hold buffers
    ECO route: 73,744 / 17,686 / 14,937 / 1,367 / 240 / 105 / 79 ... 8 violations from iteration 15 to 64
    SLACK after the ECO, extracted: ss WNS -42.8 TNS -1940.5 hold -19.9, ff WNS 154.8 hold -29.9; 17 slew pins
    CLOCK after the ECO clk ss: insertion 518.3, registers -53.6 to +62.5, 1999 port registers within 44.0 of the mean
    REFETCH setup slack at SS from the candidate registers -27.9 ps (against the 120 ps kept)

The ECO's repairs ended at +6.5 ps of setup and +8.0 ps of hold on the
first route's parasitics; routing the whole design again moved the clock
arrivals (registers -53.6 to +62.5 ps, against -39.3 to +43.2 at the tree),
and hold came back at -19.9 ps (SS) and -29.9 ps (FF). The router's last 8
violations lie between pin rdata[0] of each upper data bank and the bank
below it, which abut at y 135.12 um: no routing clears them.

Two ways to route only the changed nets were tried on copies and stopped:
with every net's guides kept, the router took up all nets again over their
wires (2.1 million violations and 28 GB half way through its first
iteration, on route-second); with the guides of the kept nets cleared, it
assigned tracks to the 319 changed nets only, but still counted 5.2 million
violations at 80% of its first iteration (on this pass's ECO database).

The ECO database lost the router's patches
------------------------------------------

``flow/eco.tcl`` wrote its database after extracting it, and extraction
drops the router's patches (``flow/finish.tcl`` already writes before it
for that reason). Sign-off's drc and routing checks found what that left:
27,192 V1 enclosure misses, 4,345 M3 and 897 M2 corner spacing misses,
corner spacing and end-of-line misses on M2 to M7 in the routing check, and
22 wires missing from the GDS. The flow now writes the database first; the
stage has not been run since.

.. image:: route-third.png

Sign-off
--------

``signoff run signoff/klamath_rbm.toml --record`` (68 minutes)::

    PASS  lock, design, size, structure, equiv, bench, placement, crossings,
          coverage, grid, gatesim, power, rtl, mutants, macros, parasitics,
          corners, exceptions, constrained, sdc, goals
    OPEN  lvs          6 of 7 items passed   (22 wires missing from the GDS)
    FAIL  drc          2 of 10 items passed  (no pending row then)
    FAIL  ir           2 of 3 items passed   (VDD 1.50%, VSS passed; only the pending row failed)
    OPEN  electrical   10 of 13 items passed (17 slew pins at SS in each mode; 4 scan outputs)
    OPEN  slack        35 of 42 items passed
    FAIL  clocks       16 of 17 items passed (only the pending row failed)
    OPEN  routing      4 of 21 items passed
    SIGNOFF FAIL klamath_rbm (not signed off): 21 passed; failed: ir, drc, clocks; open: routing, lvs, slack, electrical

The ir and clocks rows are taken out of the pending list and a drc row is
added. Timing: func SS setup -42.8 ps (82 endpoints, TNS -1.135 ns), TT
+97.3 ps, FF +158.9 ps; hold -19.9 ps at SS, -18.0 ps at TT, -29.9 ps at FF
(14, 21 and 30 endpoints), the same in shift, whose setup passes at every
corner. Power 112.3 mW at SS (SRAMs 90.0 mW). 104,977 placed cells.
