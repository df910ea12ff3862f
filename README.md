# Klamath-RBM

Klamath-RBM is the frame ring manager of one system cache slice. The camera
ISP writes frame rows through an AXI4 write port, the video encoder reads them
back through an AXI4 read port, and the rows wait in between in 32 KB of SRAM
(512 slots of 64-byte lines shared by 16 streams). When the encoder falls
behind, lines spill to a DRAM ring through a third AXI4 port and are read back
in order once the window has room. Firmware sets it up over AHB-Lite. The
block is one flat level, `klamath_rbm`, in ASAP7 at 850 MHz, with 20 SRAM
macros.

![klamath_rbm, run route-sixth-eco4](runs/route-sixth-eco4-layout.png)

The routed design of run `route-sixth-eco4`, its cells coloured by unit:
the sixteen data banks in four groups and the two tag banks along the
north edge, the stream tables under the tag banks, and the logic band below
with the pins on the south and west edges. `runs/route-sixth-eco4-routing.png`
shows its wiring by layer.

The base revision is signed off on one database. One whole `signoff run`
(signoff 1.6d) on the final database of run `route-sixth-eco4` gives
SIGNOFF PASS for `klamath_rbm`, with every check passed or not applicable
(*Closure rounds on route-sixth's database*). That database is run
`route-sixth`'s routed database (RTL of commit 9badb21, flow of commit
7d7acae). It went through four ECO rounds run by hand with `flow/eco.tcl`:
the two of run `route-sixth-eco2`, then a full round and a swap round with
the closure steps of commits 70ef34c and a8facec. The scan shift
simulation and the target measurement pass on it. Hold at FF passes by
0.036 ps.

Still open:

- `make signoff` from a clean checkout has not run on this flow, so that
  build's verdict is not known.
- The ECO revision is not signed off: its patch is 2,356 cells against 150,
  its refetch path misses DR-10, and its route had not converged when it
  was stopped (run eco-sixth).
- Release 1.0 is not declared.

The figures below come from run `route-sixth-eco4`, unless a row names
another run.

## Targets and results

Each row names the run its figure comes from.

| target | goal | measured | run |
|---|---|---|---|
| producer throughput, `bench_ingress_permille` | at least 980 | 1000 | bench `test=workload` |
| consumer throughput, `bench_egress_permille` | at least 980 | 1000 | bench `test=workload` |
| refetch throughput at a round trip of 2 x depth, `bench_refetch_permille` | at least 950 | 969 | bench `test=refetch` |
| uncontended hit latency, `bench_hit_latency_cycles` | at most 8 | 6 | bench `test=latency` |
| placed cells | about 48,000 in the requirements, an estimate; about 82,000 before the tree in the corrected plan | 82,012 after detailed placement (route-sixth), 98,005 on route-sixth's final database, 98,173 after its two-round ECO (route-sixth-eco2) and 98,250 after the closure rounds (route-sixth-eco4) | *Sixth pass*, `signoff run` (placement) |
| cells added by the tree, hold and slew repair | tracked | route-sixth-eco4: 8,436 clock tree cells, 4,989 hold buffers and 9,784 repair buffers on the final database; in route-sixth the hold repairs reported 3,139 buffers at the tree and 1,657 at global route, and the closure round eco3 added 62 clock buffers (58 for far sinks, 4 for the port registers' delay) among its 81 new or resized cells | *Closure rounds*, layout picture legend |
| die area, `die_area_um2` | at most 50,501 um2 | 50,500.5 um2 (283.392 x 178.200 um), core 281.664 x 176.040 um | `signoff run` on route-sixth-eco4 |
| setup at SS after placement, ideal clocks | WNS no worse than -59 ps | +1.9 ps, TNS 0 (route-second) | *Second pass* |
| SLVT share of cells | at most 35% | 1.40% (route-sixth-eco4) | `checks/measure.py` |
| port registers after the clock tree | within 58.8 ps (5% of the period) of the mean | 53.3 ps at SS, 38.2 at TT, 41.9 at FF, none of 2,056 over; worst register clock pin slew 38.1 ps at TT against 60 (route-sixth-eco4) | `signoff run` (clocks) |
| static IR drop per rail | at most 2% | VDD 1.61%, VSS 1.07% (route-sixth-eco4; route-sixth-eco2 had VDD 2.04%) | `signoff run` (ir) |
| setup and hold after route, both modes | met | func SS setup +8.6 ps, TT +141.7, FF +207.3; hold +13.1 ps at SS, +6.4 at TT, +0.036 at FF; shift SS setup +402.2 ps; TNS 0 everywhere (route-sixth-eco4) | `signoff run` (slack), *Closure rounds* |
| slew, capacitance, port buffers | met | no pin over: worst slew 306 ps at SS against 320, worst capacitance 17.7 fF against 23.0; every port buffered (route-sixth-eco4) | `signoff run` (electrical) |
| refetch path after route, SS (review finding DR-10) | at least 120 ps | 155.5 ps (route-sixth-eco4) | `flow/finish.tcl` |
| DRC | clean | 0 violations on the 105 windows the deck ran (route-sixth-eco4) | `signoff run` (drc) |
| LVS and routing | clean | LVS clean, 0 router violations, opens and shorts (route-sixth-eco4) | `signoff run` (lvs, routing) |
| power on the workload | tracked | 112.3 mW at SS, 90.0 mW of it the SRAMs' estimate, leakage 4.6 mW (route-sixth-eco4) | `signoff run` (power) |
| ECO revision, `cells_added` | at most 150 | 2,356 on route-sixth-eco4 (eco-sixth), 567 on route-fifth (eco-fifth), each proven equal to the ECO synthesis, no base cell moved (missed) | `make eco-patch`, *ECO revision on route-sixth-eco4* |
| ECO revision, refetch path after route, SS | at least 120 ps | eco-sixth: not routed (9,245 router violations when stopped), 370 ps short of the target on placement estimates; eco-fifth: -386.1 ps at the full period (missed) | `eco/patch.tcl`, `eco/finish.tcl` |
| ECO revision bench, coverage, mutants | pass | 16 of 16 bench items, lines 99.7%, branches 99.0%, mutants 96.7% (control 85.0%) | `signoff run signoff/klamath_rbm_eco.toml --only bench,coverage,mutants` |

Timing that involves the SRAMs rests on their typical-only views with a
10% derate and is an estimate. The hand-off views (`make views`) were
built and read back on route-sixth-eco4's final database, and every
read-back passes. Every port meets its budget on the flat netlist; the
tightest is the memory inputs at SS, +11.0 ps. The Liberty models read
the inputs up to 48 ps better than flat, so integration times the ports
flat (*Klamath-RBM integration*).

## What is closed and what is open

Closed: the specification, the review table, the reference model and the two
Murphi models, the full RTL with the restructured allocator (its port trace
matches the first passing RTL on every bench run), the bench with its twelve
runs, the ECO revision's RTL and bench as patches with four runs of their
own, the flow to GDS with a final netlist equivalent to the synthesised one,
DRC on the final GDS, the refetch path's 120 ps (DR-10), and the hand-off
views of a revision from its routed database.

Open, each listed in `signoff/pending` with its figure:

- The base revision's SIGNOFF PASS is on run route-sixth-eco4, whose
  database came from rounds run by hand. A clean-checkout `make signoff`
  on the committed flow has not run, and that flow has its new steps in
  its first ECO round and in `flow/pdn.tcl`, which no pass from synthesis
  has run. Hold at FF is +0.036 ps on one scan hop, with no margin.
- The routed clock is later than its estimate on long upper-tree nets,
  because routed capacitance runs over the estimate there. A tree built on
  the fitted clock figure with wires capped at 65 um matched global route
  within 1.3 ps on the mean, but has not been repaired or routed.
- An ECO that adds cells and routes only their nets stops on DRT-1231
  at unchanged pins when nearby nets keep their wires. It stays at tens of
  thousands of violations when they are held, and an incremental global
  route around the ECO revision's patch crashed. The base flow's ECO
  therefore routes every signal net again around the clock.
- The ECO revision is not signed off. On the signed-off base, its proven
  patch is 2,356 cells against 150. Its refetch path is about 370 ps short
  of DR-10's target, and sizing does not recover it. Its route of every
  signal net around the clock was at 9,245 violations after six
  iterations when it was stopped (*ECO revision on route-sixth-eco4*).
  A patch that keeps the select out of the refetch path needs an RTL
  change to the ECO, which has not been written.
- Release 1.0 is not declared.

## RTL freeze

The RTL under `rtl/` was frozen at commit 892903f, then its last change (the
ingress loads its error stream only on an error, from the four-state check).
The first full pass to GDS ran on that RTL. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message, and keeps `make trace-match` passing. Commit
9badb21 is such a change: the data selects of the W and consumer R output
registers read state instead of the ready ports, from route-fifth's
sign-off timing report (*Sixth pass*).

## Using it

| command | what it does |
|---|---|
| `make ci` | the CI set: model tests, the ECO patch step's formal check, `signoff` on lock, design, bench and mutants, the flow through global placement with scan, its floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs |
| `make trace-match` | every bench run on the first passing RTL and on the current one, port digests compared |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make place-detail` | synthesis, floorplan, power grid, placement, scan and detailed placement in `build/flow` |
| `make cts global-route route eco finish gds` | clock tree, global route with repair on the fitted wire estimate, detailed route and its extraction, the ECO (threshold swaps on the extracted routed design, which move no wire; `ECO_MODE=full` for repairs with new cells and every signal net routed again around the clock), fill and extraction, GDS; each stage saves its database and runs again only when the content of its inputs changes |
| `make images` | the layout picture (cells by unit, macros, pin edges) and the routing picture by layer of `build/flow` |
| `make views` | the hand-off views of a revision from its routed database (`VIEWS_DB`, `VIEWS_OUT`), each read back |
| `make eco-rtl eco-bench eco-trace-match` | the ECO revision's RTL and bench as patched copies under `build/eco`, its bench runs, and its port trace at margin 0 against the base |
| `make eco-flow` | the ECO revision from the base's final routed database (`ECO_BASE_DB`; `ECO_ROUTE_MODE` reroute, the default, routes every signal net again around the clock in the patch session, held routes only the touched nets with the others held; `ECO_ROUTE_ITERATIONS` bounds its router) |
| `make eco-signoff` | the ECO revision's `signoff run` and the project's own checks on its final database, each run even when one before it fails |
| `make eco-patch-check` | the ECO patch step's formal check on small netlists, shown failing on a patch that misses a register write (in CI) |
| `make signoff` | both revisions from a clean checkout to GDS, the whole `signoff run` of each in both modes, and the project's own checks on each final database |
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
