Closure rounds on route-sixth's database: rail stacks, port clock delay, far sinks
===============================================================================

Run route-sixth-eco4 is run route-sixth's routed database after four ECO
rounds, each a run of ``flow/eco.tcl`` by hand with the settings that
``flow/backend.mk`` gives its stages (14 threads, 30 router iterations):

=====  =====  ================================================================
round  mode   what it did
=====  =====  ================================================================
eco1   full   repairs on the extracted design, every signal net routed again
              around the clock (run route-sixth-eco2, *Sixth pass*)
eco2   swap   threshold swaps (route-sixth-eco2's final database)
eco3   full   the closure steps below, repairs, every signal net routed again
eco4   swap   threshold swaps, and clock buffers of one register to SLVT
=====  =====  ================================================================

Rounds eco3 and eco4 ran the flow of commit 70ef34c and the swap step
that came after it. ``flow/finish.tcl`` and the GDS step then ran on eco4.
The flow's default is still two rounds, a full one and a swap one. On a
new pass from synthesis, the first round takes the closure steps, and
``flow/pdn.tcl`` adds the rail stacks itself. Such a pass has not run.

The misses of route-sixth-eco2
------------------------------

Its whole ``signoff run`` left four classes open:

- slack: func SS setup -19.0 ps on the four ``mem_arid[0..3]``
  registers, from ``mem_rid``;
- electrical: two scan inputs at up to 409 ps of slew, behind two hold
  buffers at 24.9 fF;
- clocks: the clock pin of ``u_memory_engine.u_tracker.buffer[3196]`` at
  92.3 ps of slew at TT;
- ir: VDD at 2.04%.

Rail stacks under the banks (ir)
--------------------------------

Sign-off put the worst VDD node at (179.6, 92.07) um. It lay on the rail
at the top of the logic band, 0.81 um below the lower row of banks. That
rail carries the top row's VDD. A walk of the VDD special wiring around
that point found M2-to-M5 stacks on every rail up to y 91.53 on each M5
strap, and none at y 92.07. The macro grids' 1 um halo keeps pdngen's core
stacks off any rail within a micron of a bank. Under each 16.7 um bank,
that rail was therefore fed only along M1 and M2 from the channels on
either side. Binned by 10 x 6 um, the drop was at most 0.5% in the band
below, and 1.5 to 2.0% along that row under every bank group.

``complete_rail_stacks`` adds a copy of the strap's own stack on each rail
that an M5 strap crosses without one. It keeps pdngen's 1 um from a bank's
sides, where the pins are, and 0.3 um from its bottom and top. On
route-sixth-eco2's final database it added 64 stacks. ``signoff run --only
ir`` on that copy read:

    drop/VDD pass 1.6144 % (at most 2), 10.2 mV at u_stream_table.u_bank1.u_macro (153.016, 98.304)
    drop/VSS pass 1.0679 % (at most 2), 6.73 mV at u_stream_table.u_bank0.u_macro (130.376, 98.304)

The full round eco3 adds the stacks before its route, and so does
``flow/pdn.tcl`` after pdngen on a new pass. A clean clone of commit
7f23291 ran ``.ci/run`` (23 min 42 s), whose flow passes through the grid
stage, and its grid log reads::

    GRID after the grid: 64 stacks added from the M2 rails to the M5 straps

Clock delay on the input-port registers (slack)
-----------------------------------------------

The four endpoints are ``mem_arid[0..3]``. Their path starts at
``mem_rid``, whose input budget is 590 ps after the mean clock arrival. It
runs through the tracker's lookup of the closing flag at the pin's ID and
the AR handover from the pins, 13 cells already at SLVT, to the AR ID
register::

    1196.1 v input external delay (mean register at 606.1 ps, budget 590)
    1643.9 v _164255_/Y (OA211x2_ASAP7_75t_SL)
     502.9   capture clock, 103 ps before the launch reference
     -19.4   slack (VIOLATED)

The registers' clock came through the port tap's balance chain 38 ps
before the mean. Their own outputs had 324 to 357 ps of setup slack, and
hold into them at FF had 52.7 ps on the clocked paths. Sign-off's port
window allows 58.8 ps either side of the mean. ``delay_port_registers``
gives such registers their clock through two BUFx2 behind their leaf
buffer. It does so only where the outputs keep 60 ps of setup and the
inputs 12 ps of hold. On route-sixth-eco2's timing, one BUFx2 brought the
four endpoints to -3.1 ps, and two brought them to +13.0 to +17.8 ps, with
hold at FF +31.9 ps.

Far clock sinks and design repair after hold (clocks, electrical)
-----------------------------------------------------------------

``buffer[3196]`` hangs on an upper tree net of the tracker's gated
clock, with nine leaf buffers. It sits 24 um from that net's driver. The
tree stage buffers such registers from 25 um on. The threshold is now
20 um, in the tree stage and in a full ECO round. On the routed database,
eco3 gave 58 registers a buffer of their own.

The two hold buffers were added by eco1's hold repair. ``scan_in[5]`` and
``scan_in[28]`` each feed the first register of their chain, about 180
and 175 um (Manhattan) from the port buffer, and each hold buffer drove
about 90 um of that wire. The round ran its design
repair before the hold repair, so nothing mended them. A full round now
runs the design repair again after the hold repair.

Rounds eco3 and eco4
--------------------

The lines of eco3::

    SLACK eco, extracted: ss WNS -19.4 TNS -68.2 hold 12.5, ff WNS 194.7 TNS 0.0 hold 0.6
    GRID eco3: 64 stacks added from the M2 rails to the M5 straps
    ECO eco3: 4 input port registers take their clock through 2 more buffers (2 nets), 0 left
    CTS eco3: 58 registers farther than 20 um from the driver of an upper tree net, each given a buffer
    ECO eco3: 81 new or resized cells legalized, 159 nets changed, 119 of them clock nets, 91615 signal nets routed again
    ROUTE violations after eco3 0
    SLACK after eco3, extracted: ss WNS -17.9 TNS -48.8 hold 13.1, ff WNS 215.0 TNS 0.0 hold -1.5
    ELECTRICAL after eco3, extracted: 0 pins over the slew limit, 0 over the capacitance limit
    CLOCK after eco3: 11466 register clock pins moved at SS, at most 41.6 ps

The router ended with no violation after its 11th iteration (51 min at 14
threads). The AR ID paths passed, and two new misses appeared:

- The hold repair put an HB4xp67 (96 ps) on the output of
  ``u_memory_engine.read_sel[3]``. That net fans out through 20 buffers to
  the ``mem_wdata`` registers, so setup at SS fell to -17.9 ps on four
  of them.
- A scan hop into ``u_allocator.g_stream[2].window_q[8]`` failed hold at
  FF by 1.5 ps. It crosses 58 ps of clock, since its capture register is
  one of the 58 that now have a buffer of their own.

The swap round eco4 moved both back. ``speed_capture_clocks`` is new in
``flow/eco.tcl``: a register within the hold margin whose clock comes
through a buffer of its own has that buffer swapped to SLVT. The swap
moves no wire::

    ECO eco4 swap pass 1: 9 endpoints within 5 ps of setup at SS, 69 cells to SLVT, SS WNS 402.2
    ECO eco4: 4 registers within 3 ps of hold, 2 clock buffers of their own to SLVT, 0 taken back
    SLACK after eco4, extracted: ss WNS 8.6 TNS 0.0 hold 13.1, ff WNS 215.0 TNS 0.0 hold 0.0
    CLOCK after eco4: 2 register clock pins moved at SS, at most 4.1 ps

Hold at FF is +0.036 ps on that scan hop. Swapping its capture flop to
SLVT was tried in a scratch session and read -1.9 ps, so the flop is
kept. The finish stage on eco4::

    SLACK extracted: ss WNS 8.6 TNS 0.0 hold 13.1, ff WNS 215.0 TNS 0.0 hold 0.0
    REFETCH setup slack at SS from the candidate registers 35.5 ps
    SRAM setup slack at SS from the SRAM outputs 41.8 ps, into the SRAM inputs 77.6 ps; hold at FF into the SRAM inputs 5.6 ps

The flow times the refetch path 120 ps short, so it keeps 155.5 ps at the
full period (review finding DR-10 asks for 120).

Sign-off
--------

One whole ``signoff run`` (signoff 1.6d, ``-j 6``, ``--record``, 74 min)
ran on eco4's final database with the pending rows of slack, electrical,
ir and clocks taken out::

    SIGNOFF PASS klamath_rbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the 17
figures to ``runs/signoff.csv``, and this commit carries them.

=========  ======  =================  =================
mode       corner  setup WNS, TNS     hold WNS
=========  ======  =================  =================
func       SS      +8.6 ps, 0         +13.1 ps
func       TT      +141.7 ps, 0       +6.4 ps
func       FF      +207.3 ps, 0       +0.036 ps
shift      SS      +402.2 ps, 0       +13.1 ps
shift      TT      +613.8 ps, 0       +6.4 ps
shift      FF      +724.1 ps, 0       +0.036 ps
=========  ======  =================  =================

- The worst setup path at SS is ``read_sel[2]`` to ``mem_wdata[5]``.
- The worst hold path at TT and FF is the scan hop from
  ``window_q[6]`` to ``window_q[8]`` of stream 2, 0.036 ps clear at FF.
  That margin is a rounding error's width: any change to the database
  must be timed again.
- Port registers sit within 53.3, 38.2 and 41.9 ps of the mean at SS,
  TT and FF, against 58.8. The worst register clock pin slew is 38.1 ps at
  TT, against 60.
- Electrical: no pin is over its slew or capacitance limit. The worst is
  306 ps of slew at SS against 320, and 17.7 fF. Every port is buffered.
- Static drop: VDD 1.61% (10.2 mV) at the stream table's bank 1, VSS
  1.07%.
- Power on the workload at SS is 112.3 mW, 90.0 of it the SRAMs'
  estimate, with 4.6 mW of leakage.
- DRC: 0 violations on the 105 of 522 windows the deck ran. LVS is clean,
  and routing has 0 violations, opens and shorts.
- 98,250 cells are placed. Cell area is 17,065 um2, and utilisation 59.1%.

The project's own checks on the same database::

    SCAN PASS 32 chains, 22439 flops, lengths 86 to 722, 786 shift cycles on both clocks and 150 on hclk alone
    MEASURE slvt_pct 1.4025 0..35 PASS
    MEASURE port_register_offset_ps 47.748 <=58.8 PASS

The four-state check and ``make trace-match`` read the RTL, which is
unchanged since run route-sixth (commit 9badb21), and passed there.

What this run is and is not
---------------------------

- The signed-off database came from a hand-run sequence of rounds.
  ``make signoff`` from a clean checkout runs the flow from synthesis with
  two rounds. It has not run on the present flow, so whether that build
  reaches the same verdict is open.
- The new steps were each judged on the database in front of them. The
  20 um far-sink threshold and the stacks in ``flow/pdn.tcl`` have not
  run in a pass from synthesis.
- The ECO revision has not been signed off on this database (see the
  record of the ECO revision).

Views
-----

``make views VIEWS_DB=build/closure/final.odb`` (the closure rounds'
build folder) built the hand-off views of this database. Every read-back
passed::

    VIEWS CHECK PASS ss
    VIEWS CHECK PASS ff
    VIEWS CHECK PASS func netlist
    VIEWS CHECK PASS shift netlist
    VIEWS CHECK PASS gds
    VIEWS PASS ss memory inputs setup: model +42.9 ps, flat +11.0 ps
    VIEWS PASS ss netlist memory input setup: +11.0 ps, views session +11.0 ps

``doc/integration.rst`` carries their clock arrivals and port slacks.
