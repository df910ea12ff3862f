# Klamath-RBM

Klamath-RBM is the frame ring manager of one system cache slice. The camera
ISP writes frame rows through an AXI4 write port, the video encoder reads them
back through an AXI4 read port, and the rows wait in between in 32 KB of SRAM
(512 slots of 64-byte lines shared by 16 streams). When the encoder falls
behind, lines spill to a DRAM ring through a third AXI4 port and are read back
in order once the window has room. Firmware sets it up over AHB-Lite. The
block is one flat level, `klamath_rbm`, in ASAP7 at 850 MHz, with 20 SRAM
macros.

![routed klamath_rbm](runs/route-third.png)

The routed design (run `route-third`, wiring by layer: M2 blue, M3 green, M4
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
| SLVT share of cells | at most 35% | 1.3% on the final database of route-second | `checks/measure.py`, *Second pass: density, scan port and clock buffers* |
| placed cells | about 48,000 | 81,761 at `TRACKER_DEPTH` 16 after detailed placement, 104,977 on the final database of route-third (missed, see below) | *Third pass: power grid, ECO on the routed design, port and clock buffers* |
| outline | 1.6 to 1, 52% start | core 281.664 x 176.040 um (49,584 um2), die 283.392 x 178.200 um, 51.9% at floorplan | `make measure` |
| port registers after the clock tree | within 59 ps of the mean | 47.4 ps at SS, 42.3 ps at FF, extracted (`checks/measure.py` on its placement estimate: 101.9 ps, missed) | *Second pass: density, scan port and clock buffers* |
| static IR drop per rail | at most 2% | VDD 1.50%, VSS within the limit (signoff's ir check passes) | `signoff run`, *Third pass: power grid, ECO on the routed design, port and clock buffers* |
| setup and hold after route, both modes | met | func SS setup -42.8 ps (82 endpoints, TNS -1.14 ns); hold -19.9 ps at SS, -18.0 at TT, -29.9 at FF in func and shift (missed) | `signoff run`, same record |
| refetch path after route, SS | at least 120 ps | 27.9 ps short of it (missed) | `flow/finish.tcl`, same record |
| DRC and LVS | clean | the ECO database lost the router's patches: 27,192 V1 enclosure and 5,242 corner spacing misses, 22 wires missing from the GDS; the router's own 8 violations sit where the upper and lower data banks abut; 22 M6 width misses at a stream table bank (missed) | same record |

The whole `signoff run` on the third routed database (run *Third pass:
power grid, ECO on the routed design, port and clock buffers*) ends SIGNOFF
FAIL. It passes lock, design, size, structure, equiv, bench, placement,
crossings, coverage, grid, gatesim, power, rtl, mutants, macros,
parasitics, corners, exceptions, constrained, sdc and goals. The ir and
clocks checks failed only on their pending rows, since their limits are now
met (static drop 1.50%; clock slew at TT), and those rows are removed; drc
failed with no pending row, which is now added. Routing, lvs, slack and
electrical stay open, each listed in `signoff/pending` with its figure.
Power on the workload at SS is 112.3 mW, 90.0 mW of it the SRAMs' estimate.
The ECO stage wrote its database after extraction, which drops the router's
patches; most DRC, routing and LVS misses of this run come from that. The
flow now writes the database first, but the stage has not run since. The
scan shift, the four-state check and the trace match were not run on this
database; they passed on route-second's.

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

- The design is not signed off. The third pass added an ECO stage that
  repairs on the extracted routed design and routes it again, which took
  setup at SS from -75.8 to -42.8 ps and the slew misses from 1,074 to 17,
  but hold came back at -29.9 ps at FF once the clock was wired again, the
  refetch path is 27.9 ps short of its margin, and the database lost the
  router's patches (fixed in the flow, not run). The upper and lower data
  banks abut, so pin rdata[0] of each upper bank stays within spacing of the
  bank below: 8 router violations that need a gap in the floorplan. Routing
  only the changed nets around kept wires failed twice (see the record).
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
| `make cts global-route route eco finish gds` | clock tree, global route with repair, a first detailed route, the ECO (repairs on the extracted routed design and a full route again), fill and extraction, GDS; each stage saves its database and runs again only when the content of its inputs changes |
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
