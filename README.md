# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Routed top level](doc/images/atu_route.png)

The top level routed clean (run `make-signoff-1`, flow of commit 175d79b):
eight partitions in two rows around the spine of top logic, request and
return pins on the west edge, APB and scan pins at the south edge of the
middle channel, clock at the southwest corner.

## Targets and results

The design is **not signed off**. The partition is: rebuilt from an empty
folder, it gave SIGNOFF PASS again in run `make-signoff-1`
(`runs/make_signoff_1.rst`, scripts of commit 175d79b). The top was rebuilt in
the same run and routed clean, and its fourth whole sign-off run gave the
figures below unless another run is named. Slack (setup -70.2 ps at the
request ports, shift hold -9.6 ps), electrical, clocks, IR drop and lvs are
open, lvs on an item that flags tapped n-wells (`make check-wells` stands in).
The top's drc check now passes (337 of the die's 1,682 windows), and so does
the levels check. No post-route ECO has run on the top.
`signoff/pending` lists every known miss. Bench figures are from the
partition's sign-off run in `make-signoff-1`; the other figures name their run
in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +7.7 ps (sign-off, all modes) | `make-signoff-1` |
| Hold at SS and FF, partition | >= 0 | +5.3 ps at FF, +30.8 ps at SS (sign-off) | `make-signoff-1` |
| Core clock, top | 1.25 ns | sign-off: setup -70.2 ps at SS (func and mbist, 127 endpoints); hold -9.6 ps in shift at FF (4 endpoints), met in func and mbist (open) | `make-signoff-1` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 11 (compare-and-swap from its first beat), 10 one-beat | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,855 synthesized, 29,836 placed and routed | `make-signoff-1` |
| Top size | about 16,000 cells of its own | 23,913 synthesized, 49,871 routed (open: `top_size`) | `make-signoff-1` |
| Whole design | about 232,000 cells as placed | 288,503 (top and eight partitions) | `make check-slvt`, `make-signoff-1` |
| SLVT share | <= 25% of cells | partition 2.01%, top 7.79%, whole design 3.01% | `make check-slvt`, as above |
| Partition utilization | 54% | 54.2% at the floorplan, 57.8% routed | `make-signoff-1` |
| Top channels | <= 12 um | 11.664 um | `make check-top-floorplan` in the CI dry run at c916dae; the floorplan script is unchanged since |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | partition: met in all modes in sign-off | `make-signoff-1` |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | partition 41.1 ps, 202.7 ps; flat over both levels from the clk pin, extracted: skew 288.3 ps (SS) and 281.0 ps (FF), insertion 931.8 ps at SS (open: `top_skew`) | `make-signoff-1`; `make check-flat-timing` on its layout |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | 0.341% (sign-off); 0.426% (own check, FP32-add load, VSS) | `make-signoff-1` |
| Static IR drop, top | 1.8% (sign-off); 2.25% at 1.25 x (own check) | sign-off 2.64% (VDD) and 3.22% (VSS); own check 3.31% and 4.03% at 1.25 x the FP32-add load, 3.07% and 2.87% at 1.25 x March C- (open) | `make-signoff-1` |
| Routing DRC | 0 markers, decks clean | partition 0, drc and lvs pass; top 0 router markers, drc passes (337 of 1,682 windows); lvs no shorts or opens, `wells` open on tapped n-wells inside `u_partition_7`, own n-well check passes | `make-signoff-1` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 86.7% and 75.0% | `make-signoff-1` |

## Status

Closed:

- Specification, interface and design review documents, with every review
  finding and the test or run that covers it.
- Python reference model, generated vectors, and two Murphi models of the pass
  protocol and the bank pipeline (`make model`).
- Full-size RTL of both levels, with `TREE_INPUTS` = 2 chosen by trial
  synthesis (`runs/sizing_trial.rst`). **RTL freeze**: the RTL and the
  testbench are frozen at commit f543811. A later RTL change needs a reason
  from a report, a review or a failing test, named in its commit message.
- The top-level testbench: 12 runs pass on the RTL and on the partition's
  synthesized and routed netlists; coverage and mutants run in CI.
- Constraints by mode (func, shift, mbist) at both levels.
- The partition, signed off (SIGNOFF PASS, `runs/partition_final_2.rst`, and
  again after a rebuild from an empty folder, `runs/make_signoff_1.rst`), with
  its hand-off views: LEF, Liberty for each corner written one corner a session
  from an SDC without a driving cell, its clock latency for each corner,
  netlist, SPEF, SDC and GDS (`make partition-final`).
- The top's function and structure on its clean route (run `make-signoff-1`):
  the bench on the final netlist (gatesim), equivalence with the synthesized
  netlist and with the RTL, structure, clock-domain crossings, routing, drc,
  power, parasitics, exceptions and constrained endpoints pass in sign-off,
  and hold passes in func and mbist at both corners.
- The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets of both levels, four-state simulation, scan shift through the
  partition's chains and through the top's 16 chains, SLVT share, static IR
  drop of both levels for both virus loads with maps, flat timing, skew and
  insertion delay across the hierarchy, and the top's n-well taps. Their
  figures stand in the table above or in `signoff/pending`.

Open (each in `signoff/pending`):

- Top setup at the request ports, -70.2 ps at SS (`runs/make_signoff_1.rst`):
  hold cells on a request port's net ahead of its input buffer also delay the
  same-dword compare, and the capture register is clocked 102 ps ahead of the
  register that the port budget counts from. The post-route ECO runs in one
  session but has not run on the top. Shift hold misses by 9.6 ps at FF on
  one scan input.
- Top electrical: 191 pins over the slew limit at SS (output port buffers,
  the scan enable tree).
- Top clocks: 217 of 2,314 port registers over 62.5 ps from the mean at FF,
  and 5 clock pins over 60 ps of slew at TT.
- Top clock tree: insertion 932 ps and skew 288 ps flat, against 595 ps and
  100 ps. Stray leaf clusters of the register tree make the late end; a tree
  without them was tried at global route (`runs/top_cts_4.rst`) but lost
  setup to hold repair there, so it is not yet in the flow.
- Top IR drop: 2.64% and 3.22% at the workload in sign-off against 1.8%, and
  up to 4.03% at 1.25 times a virus load in the own check, hottest at the
  spine's west end.
- Top lvs: the `wells` item flags n-wells inside `u_partition_7` that hold
  tap cells in the GDS, while the same layout in `u_partition_5` passes (tried
  again with signoff 1.6d); the row is marked `tool:`, and `make check-wells`
  stands in.
- Flat timing across the hierarchy: func setup -95.1 ps at SS from the
  serializer into a partition, which the partition's view hides, and shift
  hold -10.8 ps at FF at `pready`.
- The top is 49% over its size estimate, and the locked planned sizes are
  twice the requirements' estimates.
- `make signoff` has not yet run end to end in one invocation: the top's
  build takes 3.5 hours on 12 threads, and its scan check, which did not run
  on this layout, about 2 hours. The top floorplan check read another
  placement in that run, so it is not counted for this layout either.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model self-tests, the sign-off command's function checks
(`signoff run signoff/atu.toml --only lock,design,bench,coverage,mutants`), the
partition flow through placement with the sign-off early run on its database,
the floorplan check, and the top's synthesis with its early run. It ends with a
line `N passed, M failed`.

| Target | What it does |
|---|---|
| `make partition-place` | `atu_partition` from RTL to a placed database |
| `make partition-final` | `atu_partition` through clock tree, routing and GDS, with its hand-off views |
| `make top-place` | `atu` from RTL and the partition abstract to a placed database |
| `make top-final TOP_VIEWS=build/atu_partition/views` | the top's scan chains, clock tree, routing and GDS on the routed partition's views (`TOP_ROUTE_ITERATIONS=N` stops the router early and keeps its markers) |
| `make top-eco TOP_VIEWS=build/atu_partition/views` | setup and hold repair on the extracted route and a route of the changed nets, in one session; outside the chain to GDS, not yet run on the top |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks in three tracks side by side; hours, outside CI (not yet run end to end) |
| `make ir-partition`, `make ir-top` | static IR drop of each routed level at 1.25 times both virus loads, with maps |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets of the placed levels |
| `make check-four-state` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan-partition`, `make check-scan-top` | shift simulation through the partition's four chains and the top's sixteen |
| `make check-slvt` | SLVT share of both levels' final databases and of the whole design |
| `make check-flat-timing` | flat timing, skew and insertion delay across the hierarchy |
| `make check-wells` | every merged n-well of the top's GDS holds a tap cell (stands in for sign-off's lvs `wells` item, see `signoff/pending`) |
| `make cases` | vectors and expected results from the reference model |
| `make model` | Murphi models of the pass protocol and the bank pipeline (needs `rumur`) |

Builds go to `build/`. Tools needed: the `signoff` sign-off command (version
1.6d), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and `rumur` for `make model`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocks and power
- `doc/interface.rst`: ports, registers, ordering rules and timing
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something
