# Klamath-RBM

Klamath-RBM is the frame ring manager of one system cache slice. The camera
ISP writes frame rows through an AXI4 write port, the video encoder reads them
back through an AXI4 read port, and the rows wait in between in 32 KB of SRAM
(512 slots of 64-byte lines shared by 16 streams). When the encoder falls
behind, lines spill to a DRAM ring through a third AXI4 port and are read back
in order once the window has room. Firmware sets it up over AHB-Lite. The
block is one flat level, `klamath_rbm`, in ASAP7 at 850 MHz, with 20 SRAM
macros.

![klamath_rbm, run clean-first](runs/clean-first-layout.png)

The routed design of run `clean-first`, its cells coloured by unit:
the sixteen data banks in four groups and the two tag banks along the
north edge, the stream tables under the tag banks, and the logic band below
with the pins on the south and west edges. `runs/clean-first-routing.png`
shows its wiring by layer.

The base revision was signed off on the RTL of commit 3d11fc7. `make
signoff` from a clean checkout of that commit (run `clean-first`) built it
from synthesis to GDS with the committed flow, two ECO rounds included, and
its whole `signoff run` (signoff 1.6d) gave SIGNOFF PASS for `klamath_rbm`,
with every check passed or not applicable. The scan shift simulation, the
four-state check, the trace match and the target measurement passed on that
run's final database (*Clean-checkout make signoff of commit 3d11fc7*).

The RTL has been repaired since, and neither revision of the repaired RTL
is signed off yet. The repairs are these:

- The tracker holds eight entries beyond its line buffers and frees a
  spill's buffer once its line is sent, so that spill writes keep full rate
  at a write round trip of twice its depth.
- A producer line that must wait holds only the later lines of its own
  stream, and a read burst that waits holds only later bursts of its ID and
  stream: the ingress keeps a W buffer of 12 lines and a table of 8 bursts
  and returns B in order per ID, and the egress keeps a table of 4 read
  bursts and returns R in order per ID, a whole line at a time. The ports
  no longer hang on each other within these places (*Klamath-RBM
  interface*, Producer port and Consumer port, state the bounds).
- A refetch of a line that is sent and has no B waits in the line's
  tracker entry instead of at the head of the refetch queue, so later
  refetches of every stream go ahead (review finding T-1): 987 beats per
  1,000 cycles beside such a stream, where 700 to 732 were read before.
- The register file keeps a refused write's ERROR through a core reset.
- In the ECO revision the refetch margin is set aside while a producer line
  of the stream waits for spill room.
- In the ECO revision only a control write that lowers the margin sets the
  retry flags, so a write at margin 0 changes no refetch (review finding
  E-2).
- The floorplan keeps the outline frozen with the RTL, and the clock tree
  stage legalizes with the same displacement window as placement.
- The memory engine registers each R beat's group select once for every
  data bank, so that no one select net crosses the core to 256 write data
  gates (the worst class of run repair-first's route).

Run `repair-sixth` lays out the repaired RTL of commit a156d38 (the RTL
is unchanged since) with the committed flow from synthesis to GDS, in 4
hours 46 minutes (*Sixth layout of the repaired RTL: one detailed route to
its end*). Placement and the clock tree are those of runs repair-fourth
and repair-fifth (102,278 placed cells). After repair at global route it
has no overflow, SS WNS +0.2 ps and FF hold +10.0 ps. Its detailed route
ran 30 iterations in 2 hours 33 minutes and left 15 violations (M2 and
M3, 11 of them in the 20 um square at x 100, y 60 um, 12 against supply
straps). After the swap round its extraction reads SS WNS -18.7 ps (TNS
-32.8 ps), FF hold -4.5 ps and 16 pins over the slew limit, and the
refetch path keeps 31.6 ps at SS against review finding DR-10's 120 ps.
Its whole `signoff run` had not ended when the work stopped (lock,
design, size, structure, equiv, crossings and placement had passed). A
`signoff run --only slack,electrical,clocks,routing` of its own gave:
setup met at every corner in both modes; hold missed at SS by 8.1 ps on
1 endpoint (scan_in[14]), at TT by 2.6 ps and at FF by 4.0 ps on 3
(a bank's write data into its SRAM); 16 pins over the slew limit at SS
(worst 456 ps against 320, a bank write data register) and 2 at TT.
The scan shift simulation and the target measurement pass on its final
database (122,043 cells, 2.4% SLVT, port registers within 36.4 ps of the
mean). Its hand-off views (`make views`) pass 93 of 95 read-backs; the
scan inputs miss their hold budget on the flat netlist by 8.1 ps at SS and
2.5 ps at FF. The ECO revision has not been laid out on its database.
The last finished and signed-off layouts are those of the RTL of commit
3d11fc7, before these repairs: run clean-first of the base revision and run eco-tenth of
the ECO revision, whose views, GDS and databases are the delivered ones.
Both still have the spill writes below memory rate, the hang between the
producer and consumer ports, and the refused register write answered OKAY
after a core reset; eco-tenth also has the hang of a burst's write
response behind reads of that burst under SPILL_EN 0 with a margin. The
refetch that waits for a B and holds every stream's refetch came with the
spill repair, so neither layout has it. The ECO closing round (`ECO_CLOSE=1`,
`eco/close.tcl`) last ran at commit f1b13fa (run eco-twelfth) and stays
out of the default flow and CI; the ECO round eco1 (`ECO_ROUNDS=2`) last
ran at commit 9bdcfd8 (run repair-fifth).

The figures below come from run `clean-first`, unless a row names another
run.

## Targets and results

Each row names the run its figure comes from.

| target | goal | measured | run |
|---|---|---|---|
| producer throughput, `bench_ingress_permille` | at least 980 | 1000 | bench `test=workload` |
| consumer throughput, `bench_egress_permille` | at least 980 | 1000 | bench `test=workload` |
| refetch throughput at a round trip of 2 x depth, one stream read at full rate, R beats in AR order with each line's two beats together, `bench_refetch_permille` | at least 950 | 956 | bench `test=refetch` |
| refetch throughput of a stream read at full rate beside a stream of SIZE 8 whose every refetch names a line sent and not yet answered, R beats in AR order with each line's two beats together | at least 950 | 987 (seeds 1 to 4; 973 to 974 with the package's depth set to 48) | bench `test=refetch` |
| spill throughput at a write round trip of 2 x depth, `bench_spill_permille` | at least 950 | 1000 | bench `test=refetch` |
| spill throughput beside a refetch of 250 beats per 1,000 cycles | about 870 at depth 16, 800 at 48 (*Klamath-RBM interface*, Refetch); bench floor 850 and 780 | 874 (seeds 1 to 4; 794 with the package's depth set to 48, seeds 1 and 2) | bench `test=refetch` |
| uncontended hit latency, `bench_hit_latency_cycles` | at most 8 | 6 | bench `test=latency` |
| placed cells | about 48,000 in the requirements, an estimate; about 100,000 before the tree in the corrected plan | 102,278 after detailed placement and 122,043 on the final database on the repaired RTL (repair-sixth; 102,345 in repair-second); 82,012 after detailed placement and 98,450 on the final database (clean-first, before the repairs) | *Clean-checkout make signoff*, `signoff run` (placement) |
| cells added by the tree, hold and slew repair | tracked | clean-first: 8,378 clock tree cells, 5,208 hold buffers and 9,823 repair buffers on the final database; its tree stage inserted 3,020 hold buffers and its round eco1 legalized 177 new or resized cells (route-sixth-eco4: 8,436, 4,989 and 9,784); repair-sixth, on the repaired RTL: 11,379, 5,672 and 12,167 | *Clean-checkout make signoff*, layout picture legend |
| die area, `die_area_um2` | at most 50,501 um2 | 50,500.5 um2 (283.392 x 178.200 um), core 281.664 x 176.040 um (clean-first) | `signoff run` (goals) |
| setup at SS after placement, ideal clocks | WNS no worse than -59 ps | +1.9 ps, TNS 0 (route-second) | *Second pass* |
| SLVT share of cells | at most 35% | 1.24% (clean-first) | `checks/measure.py` |
| port registers after the clock tree | within 58.8 ps (5% of the period) of the mean | 51.0 ps at SS, 40.1 at TT, 38.8 at FF, none of 2,056 over; worst register clock pin slew 37.5 ps at TT against 60 (clean-first) | `signoff run` (clocks) |
| static IR drop per rail | at most 2% | VDD 1.62%, VSS 1.07% (clean-first; route-sixth-eco2 had VDD 2.04% before the rail stacks) | `signoff run` (ir) |
| setup and hold after route, both modes | met | func SS setup +11.8 ps, TT +154.9, FF +223.8; hold +14.1 ps at SS, +10.3 at TT, +3.3 at FF; shift SS setup +405.3 ps; TNS 0 everywhere (clean-first); on the repaired RTL (repair-sixth, signoff run --only slack): setup met at every corner, hold -8.1 ps at SS on 1 endpoint, -2.6 at TT, -4.0 at FF on 3 (missed; the flow's extraction read SS setup -18.7 ps) | `signoff run` (slack), *Clean-checkout make signoff* |
| slew, capacitance, port buffers | met | no pin over: worst slew 310.5 ps at SS against 320, worst capacitance 17.4 fF against 23.04; every port buffered (clean-first); 16 pins over the slew limit at SS and 2 at TT on the repaired RTL (repair-sixth, signoff run --only electrical, missed) | `signoff run` (electrical) |
| refetch path after route, SS (review finding DR-10) | at least 120 ps | 156.4 ps (clean-first); 31.6 ps on the repaired RTL (repair-sixth, missed) | `flow/finish.tcl` |
| DRC | clean | 0 violations on the 105 windows the deck ran (clean-first) | `signoff run` (drc) |
| LVS and routing | clean | LVS clean, 0 router violations, opens and shorts (clean-first); 15 router violations on the repaired RTL (repair-sixth, missed) | `signoff run` (lvs, routing) |
| power on the workload | tracked | 112.2 mW at SS, 90.0 mW of it the SRAMs' estimate, leakage 4.6 mW (clean-first) | `signoff run` (power) |
| ECO revision, `cells_added` | at most 150 | 2,960 (20 flops) on clean-first, 459 removed, 21 moved, 895 resized, 85,702 nets routed again (eco-tenth, sign-off's frozen check); 2,827 in eco-eighth, 690 in eco-seventh, 2,356 in eco-sixth and 567 in eco-fifth; each patch proven equal to the ECO synthesis (missed) | `signoff run signoff/klamath_rbm_eco.toml` (frozen, goals), *ECO revision on clean-first: the crowded squares held back in the global route* |
| ECO revision, setup and hold after route | met | eco-tenth after the swap round, sign-off: setup at SS -27.9 ps on 2 endpoints, hold at SS -11.5 ps on 1 (missed), TT and FF met; eco-eighth had SS +9.1 ps and FF hold -3.6 ps; eco-twelfth's closing round met setup everywhere and missed FF hold by 1.7 ps on 1 endpoint, on a layout with 36 shorts | `signoff run signoff/klamath_rbm_eco.toml` (slack) |
| ECO revision, sign-off | SIGNOFF PASS | SIGNOFF FAIL (eco-tenth): 23 passed; open: routing (1), slack, electrical (18 slew pins at SS), goals (cells_added); failed: drc, lvs and record only on pending rows that no longer cover a miss (LVS clean, DRC clean, 17 figures recorded) | `make eco-signoff` |
| ECO revision, refetch path after route, SS | at least 120 ps | 113.2 ps (eco-tenth, flow's extraction; eco-eighth 118.8; base 156.4); eco-seventh's input path was 557 ps short on placement estimates and eco-fifth -386.1 ps at the full period (missed) | `flow/finish.tcl` on the ECO build |
| ECO revision, routing | clean | 1 violation (M3 spacing, VDD to a held clock net) from the repair round's 16th router iteration to its end (eco-tenth); 299 after eco-eighth's bounded route; about 210 on eco-ninth's; eco-twelfth's closing route reported 0 but LVS found 36 shorts with nets it did not see (missed) | `eco/repair.tcl`, `signoff run` (routing) |
| bench, coverage, mutants | pass | 16 of 16 bench items, lines 99.7%, branches 99.0% on the repaired RTL. Mutants 100% (30 of 30, control 20 of 20) once the bench caught the two that had survived at 93.3% (a select bit of the stream table's write-behind, stuck at 1, and entry 1's condition in the tracker's copy-pending flag) | `make ci` (signoff bench, coverage, mutants), `signoff run --only mutants` |
| ECO revision bench, coverage, mutants | pass | 16 of 16 bench items, lines 99.7%, branches 99.0%, mutants 96.7% (control 100%), on the ECO RTL of eco-tenth | `signoff run signoff/klamath_rbm_eco.toml` |

Timing that involves the SRAMs rests on their typical-only views with a
10% derate and is an estimate. The derate covers the macros' delays and
setup checks, and their hold checks use the typical value. The hand-off
views (`make views`) were
built and read back on clean-first's final database, and every read-back
passes. Every port meets its budget on the flat netlist; the tightest is
the producer and consumer inputs at SS, +13.6 ps. The Liberty models read
the inputs up to 45 ps better than flat, so integration times the ports
flat (*Klamath-RBM integration*). The ECO revision's views were built
the same way on eco-tenth's final database (`make views-eco`): 94 of the
95 read-backs pass, and the memory inputs at SS miss their budget on the
flat netlist by 27.9 ps (the Liberty model reads +11.0 ps), the same
mem_wready path that sign-off's setup check fails; on eco-eighth's
database all 95 had passed, and on eco-twelfth's, whose layout has
shorts, all 95 pass (memory inputs +10.8 ps flat).

## What is closed and what is open

Closed: the base revision's sign-off from a clean checkout (run
clean-first, on the RTL before the repairs), the specification, the review table, the reference model and
the two Murphi models, the full RTL with the restructured allocator (its
port trace matches the first passing RTL on every bench run), the bench
with its twelve runs, the ECO revision's RTL and bench as patches with four
runs of their own, the flow to GDS with a final netlist equivalent to the
synthesised one, DRC on the final GDS, the refetch path's 120 ps (DR-10),
and the hand-off views of a revision from its routed database.

Open, each listed in `signoff/pending` with its figure:

- Spill writes keep full rate only while other streams' refetches stay
  below about 180 beats per 1,000 cycles at depth 16 (T-2, a cycle count).
  Beside a refetch of 250 beats per 1,000 cycles, bench `test=refetch`
  measures 874 spill W beats per 1,000 cycles at depth 16 and 794 at 48.
- The routed clock is later than its estimate on long upper-tree nets,
  because routed capacitance runs over the estimate there. A tree built on
  the fitted clock figure with wires capped at 65 um matched global route
  within 1.3 ps on the mean, but has not been repaired or routed.
- The producer and consumer ports can still wait on each other beyond
  their places: more than 11 waiting lines, 8 write bursts held (with one
  AWID, the eighth AW after a waiting burst), all 4 read bursts waiting,
  or a read that waits for a line sent only after a later read of its ID.
  Bench `test=hazards` checks these bounds.
- The port repair costs 4,652 flops and 13,340 placed cells (58.3%
  utilization on the frozen outline, 52.9% before), and its offer path was
  the tightest class after placement at +0.4 ps (review findings P-4 and
  P-5, open).
- The ECO revision is not signed off. Its revision of record is run
  eco-tenth on clean-first's database: a refetch room flag in every stream
  record, 2,960 cells added against the 150 that the ECO allows, the patch
  proven at every endpoint. No form of the margin rule found fits in 150
  cells, because the base selects neither the candidate's occupancy nor
  its window (*Klamath-RBM specification*, Refetch margin); the sixteen
  room flags keep the refetch path as short as the base's at about 1,240
  cells of their own, and the forms with fewer cells (eco-fifth to
  eco-seventh) missed the clock by 370 to 560 ps. Its whole `signoff run`
  gives SIGNOFF FAIL: LVS, DRC and the frozen check pass; the open misses
  are one M3 spacing between VDD and a held clock net, setup at SS -27.9 ps
  on 2 endpoints and hold at SS -11.5 ps on 1, 18 pins over the slew limit
  at SS, and the cells; the refetch path has 113.2 ps against review
  finding DR-10's 120 on the flow's extraction (*ECO revision on
  clean-first: the crowded squares held back in the global route*).
- The ECO's routes route every signal net again around the clock, since
  routing only the changed nets stops on DRT-1231 at unchanged scan
  flops' pins; on eco-tenth this moved two base setup paths and one scan
  hold path into the misses above. A closing round that routes only its
  own nets (run eco-twelfth, `ECO_CLOSE=1`) met setup and SS hold at
  sign-off, with FF hold -1.7 ps on one SRAM input and 2 slew pins, but
  its router did not see the other nets' wires and LVS found 36 shorts;
  with the other nets held as special wiring its route was still at 1,105
  violations after 11 iterations. It is not in the default flow
  (*ECO revision on clean-first: a closing round that routes only its own
  nets*).
- Release 1.0 is not declared, and no one `make signoff` has yet covered
  both revisions. The repaired RTL's base revision (run
  repair-sixth) reached GDS and misses sign-off: 15 router violations, hold
  at SS -8.1 ps and at FF -4.0 ps, 16 slew pins at SS and the refetch path's
  31.6 ps against DR-10's 120 on the flow's extraction, and the scan
  inputs' hold budget on the flat netlist in its views; the ECO revision
  is not laid out on it.

## RTL freeze

The RTL under `rtl/` was frozen at commit 892903f, then its last change (the
ingress loads its error stream only on an error, from the four-state check).
The first full pass to GDS ran on that RTL. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message, and keeps `make trace-match` passing. Commit
9badb21 is such a change: the data selects of the W and consumer R output
registers read state instead of the ready ports, from route-fifth's
sign-off timing report (*Sixth pass*). The repairs after run clean-first
are such changes too, each from a bench case that failed before it, and
the trace match's baseline takes each of them in its own form
(`tb/baseline_mends`).

## Using it

| command | what it does |
|---|---|
| `make ci` | the CI set: model tests, the ECO patch step's formal check, `signoff` on lock, design, bench and mutants, the flow through global placement with scan, its floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs |
| `make trace-match` | every bench run on the first passing RTL and on the current one, port digests compared |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make place-detail` | synthesis, floorplan, power grid, placement, scan and detailed placement in `build/flow` |
| `make cts global-route route eco finish gds` | clock tree, global route (M3 and M4 held back over the 5 um squares with more than 400 signal pins, `flow/crowded.tcl`) with repair on the fitted wire estimate, detailed route up to `ROUTE_ITERATIONS` and its extraction (the router's violations are written after each iteration), the swap round (threshold swaps on the route's extraction, which move no wire), fill and extraction, GDS; `ECO_ROUNDS=2` stops the first route after its fourth iteration and runs the ECO round eco1 before the swap round, in two sessions (repairs with new and resized cells on the extraction and their legalization, then a fresh global route with the same crowded squares held back and every signal net routed again around the clock, up to `ROUTE_ITERATIONS`); each stage saves its database and runs again only when the content of its inputs changes |
| `make images` | the layout picture (cells by unit, macros, pin edges) and the routing picture by layer of `build/flow` |
| `make views` | the hand-off views of a revision from its routed database (`VIEWS_DB`, `VIEWS_OUT`), each read back; `make views-all` builds both revisions' (the ECO revision's from `ECO_BUILD` into `build/views/eco`) |
| `make eco-rtl eco-bench eco-trace-match` | the ECO revision's RTL and bench as patched copies under `build/eco`, its bench runs, and its port trace at margin 0 against the base |
| `make eco-flow` | the ECO revision from the base's final routed database (`ECO_BASE_DB`): the patch, its placement by weighted means and its repair on placement estimates with the rest of the base held, then the route. `ECO_ROUTE_MODE` reroute, the default, gives every signal net a fresh global route and routes it again around the clock nets, bounded at `ECO_ROUTE_ITERATIONS` (20); incremental routes the touched nets and the scan-enable nets and keeps every other wire; held routes only the touched nets with the others held as special wiring. `ECO_PATCH_REUSE=1` routes again with the patch already built. A repair round on the routed database follows (`eco/repair.tcl`: slew and hold on the routed parasitics, every signal net routed again with M3 and M4 held back over the squares with the most pins, bounded at `ECO_REPAIR_ITERATIONS`), then the base flow's swap round, finish and GDS. `ECO_CLOSE=1` adds a closing round after the swap round (`eco/close.tcl`: slew, setup and hold on the swap round's extraction, a buffer halfway along any wire over 80 um on a setup path that still misses, and only the changed nets and those of the repair round's last violations routed again, spliced into the DEF of every other wire); its route ran through other nets' wires on run eco-twelfth (36 shorts in LVS), so it is off by default |
| `make eco-signoff` | the ECO revision's `signoff run` and the project's own checks on its final database, each run even when one before it fails |
| `make eco-patch-check` | the ECO patch step's formal check on small netlists, shown failing on a patch that misses a register write (in CI) |
| `make signoff` | both revisions from a clean checkout to GDS, the whole `signoff run` of each in both modes, and the project's own checks on each final database; the ECO flow runs beside the base's sign-off |
| `make scan-sim xcheck measure` | the scan shift simulation, the four-state check and the target measurement (`SCAN_ODB` and `SCAN_CHAINS`, `MEASURE_ODB` and `MEASURE_SPEF` name another database, its chains and its extraction, `XCHECK_RTL` another RTL folder) |

The test command that CI runs is `make ci` (through `.ci/run`).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs `rumur`, and `make eco-rtl` the `patch` command.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | the project's simulation models of the three SRAM macros |
| `tb/` | the top-level bench, the trace match and its baseline |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode and clock |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, and the pin order file |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `eco/` | the ECO revision's patches, bench targets and ECO flow |
| `doc/` | specification, interface, integration notes, microarchitecture, model checking and the review table |
| `runs/` | the run table and a record of each run that decided something |
