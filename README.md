# Klamath-RBM

Klamath-RBM is the frame ring manager of one system cache slice. The camera
ISP writes frame rows through an AXI4 write port, the video encoder reads them
back through an AXI4 read port, and the rows wait in between in 32 KB of SRAM
(512 slots of 64-byte lines shared by 16 streams). When the encoder falls
behind, lines spill to a DRAM ring through a third AXI4 port and are read back
in order once the window has room. Firmware sets it up over AHB-Lite. The
block is one flat level, `klamath_rbm`, in ASAP7 at 850 MHz, with 20 SRAM
macros.

![routed klamath_rbm](runs/route-second.png)

The routed design (run `route-second`, wiring by layer: M2 blue, M3 green, M4
orange, M5 purple, M6 red, M7 teal): sixteen data banks and the two tag
banks along the north edge, the stream tables below the tag banks, and the
logic band under them. The placement picture of run `placement-first` is
`runs/placement-first.png`.

## Targets and results

| target | goal | measured | run |
|---|---|---|---|
| producer throughput, `bench_ingress_permille` | at least 980 | 1000 | bench `test=workload` |
| consumer throughput, `bench_egress_permille` | at least 980 | 1000 | bench `test=workload` |
| refetch throughput at a round trip of 2 x depth, `bench_refetch_permille` | at least 950 | 969 | bench `test=refetch` |
| uncontended hit latency, `bench_hit_latency_cycles` | at most 8 | 6 | bench `test=latency` |
| setup at SS after placement, ideal clocks | WNS no worse than -59 ps | +1.9 ps, TNS 0 (81,761 cells, `scan_en` buffered) | *Second pass: density, scan port and clock buffers* |
| refetch path through the allocator loop, SS | at least 120 ps (kept for the ECO) | +216 ps after placement, before the second pass | `make place-detail`, `report_checks` from the candidate |
| SLVT share of cells | at most 35% | 1.3% on the final database | `checks/measure.py`, same record |
| placed cells | about 48,000 | 81,761 at `TRACKER_DEPTH` 16 after detailed placement, 103,345 on the final database (missed, see below) | same record, `checks/measure.py` |
| outline | 1.6 to 1, 52% start | core 281.664 x 176.040 um (49,584 um2), die 283.392 x 178.200 um, 51.9% at floorplan | `make measure` |
| port registers after the clock tree | within 59 ps of the mean | 47.4 ps at SS, 42.3 ps at FF, extracted (`checks/measure.py` on its placement estimate: 101.9 ps, missed) | *Second pass: density, scan port and clock buffers* |
| static IR drop per rail | at most 2% | VDD 4.09%, VSS 2.61% (missed) | `signoff run`, same record |
| setup and hold after route, both modes | met | func SS setup -62.0 ps (360 endpoints, TNS -8.10 ns); FF hold -9.5 ps in func and shift (50 endpoints); the rest met (missed) | `signoff run`, same record |
| refetch path after route, SS | at least 120 ps | -14.3 ps (missed) | `flow/finish.tcl`, same record |
| DRC and LVS | clean | DRC: no judged violation; 32 routing violations left by a bounded detailed route, 3 of them shorts that LVS finds (missed) | same record |

The whole `signoff run` on the second routed database (run *Second pass:
density, scan port and clock buffers*) ends SIGNOFF FAIL. It passes lock,
design, size, structure, placement, grid, crossings, equiv, bench, macros,
coverage, parasitics, corners, gatesim, mutants, power, rtl, exceptions,
constrained, sdc and goals. Routing, ir, lvs, slack, clocks and electrical
stay open, each listed in `signoff/pending` with its figure; drc failed only
on its pending row, which no longer had a miss under it and is removed.
Power on the workload at SS is 112.0 mW, 90.0 mW of it the SRAMs' estimate.
The scan shift through all 32 chains, the four-state check and the trace
match pass on the final database; the target measurement fails on its own
estimate of the port-register offset, as listed above.

Figures from the bench come from `signoff run signoff/klamath_rbm.toml --only
lock,design,bench`. Timing that involves the SRAMs rests on their typical-only
views with a 10% derate and is an estimate.

## What is closed and what is open

Closed: the specification, the review table, the reference model and the two
Murphi models, the full RTL with the restructured allocator (its port trace
matches the first passing RTL on every bench run), the bench with its twelve
runs, the flow through detailed placement with scan stitched, and a flow that
reaches GDS with a final netlist equivalent to the synthesised one.

Open, each listed in `tb/pending` or `signoff/pending` with its figure:

- The design is not signed off. The second pass reached GDS with a
  detailed route bounded at six iterations, which left 32 violations (three
  shorts among them); a further detailed route on that database stopped
  with DRT-1231. Setup at SS, hold at FF, slew, clock slew, port buffers,
  the refetch margin and the static drop miss as listed. The drop rose to
  4.09% with the stream table's own straps of this pass, which cut the
  core's M5 straps over the banks.
- The placed cell count misses the planned 48,000. At the smallest accepted
  tracker depth (16) the design places 81,398 cells; the plan undercounted the
  stream records, the port buffers and the crossbar command registers. Sign-off bounds only the synthesised count, at 1.5 times
  the limits' 96,000 cells, and that is met.

## RTL freeze

The RTL under `rtl/` is frozen at commit 892903f, its last change (the
ingress loads its error stream only on an error, from the four-state check).
The first full pass to GDS ran on that RTL. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message, and keeps `make trace-match` passing. The setup misses that remain after
routing are listed above; none of them has led to an RTL change yet.

## Using it

| command | what it does |
|---|---|
| `make ci` | the CI set: model tests, `signoff` on lock, design, bench and mutants, the flow through global placement with scan, its floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs |
| `make trace-match` | every bench run on the first passing RTL and on the current one, port digests compared |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make place-detail` | synthesis, floorplan, power grid, placement, scan and detailed placement in `build/flow` |
| `make cts global-route route finish gds` | clock tree, global route with repair, detailed route, fill and extraction, GDS; each stage saves its database and runs again only when the content of its inputs changes |
| `make route-image` | the picture of the routed block, wiring by layer |
| `make signoff` | everything above from a clean checkout to GDS, the whole `signoff run` in both modes, and the project's own checks on the final database |
| `make scan-sim xcheck measure` | the scan shift simulation, the four-state check and the target measurement (`SCAN_ODB` and `MEASURE_ODB` name another database) |

The test command that CI runs is `make ci` (through `.ci/run`).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | the project's simulation models of the three SRAM macros |
| `tb/` | the top-level bench, the trace match and its baseline |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode and clock |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, and the pin order file |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, model checking and the review table |
| `runs/` | the run table and a record of each run that decided something |
