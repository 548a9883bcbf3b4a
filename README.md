# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Routed top level](doc/images/atu_route.png)

The top level routed clean (run `top-route-3`, flow of commit c916dae; run
`top-signoff-2` at df50154 repeated it exactly and took it to GDS): eight partitions in two rows around the spine of top logic,
request and return pins on the west edge, APB and scan pins at the south edge
of the middle channel, clock at the southwest corner.

## Targets and results

The design is **not signed off**. The partition is: its rebuilt database gave
SIGNOFF PASS in a whole run at commit ab9f967 (`runs/partition_final_2.rst`),
and again on the same database in the first try of `make signoff`
(`runs/top_signoff_2.rst`). The top, rebuilt with the scan stitching fix and
routed clean, has been through a whole sign-off run on its GDS (run
`top-signoff-2`, layout from the flow of commit df50154, figures below from
that run unless named otherwise). Gatesim, equiv, rtl, structure, crossings,
routing, power, parasitics, exceptions and constrained now pass (equiv, rtl
and crossings after configuration entries, in runs with `--only` on the same
layout); slack, electrical, clocks, IR drop, drc (the grid's M7 straps) and lvs
(untapped n-wells inside one partition) are open. The layout has no
post-route ECO: the ECO's routing step routes every net again, so it is out
of the chain to GDS.
`signoff/pending` lists every known miss. Bench figures are from the
partition's sign-off run; the other figures name their run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +6.1 ps (sign-off, all modes) | `partition-final-2` |
| Hold at SS and FF, partition | >= 0 | +5.9 ps at FF, +31.1 ps at SS (sign-off) | `partition-final-2` |
| Core clock, top | 1.25 ns | sign-off: setup -46.8 ps at SS, hold -18.3 ps at FF (func); shift hold -176.1 ps at SS on one crossing, shift output hold -79.9 ps (open) | `top-signoff-2` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 11 (compare-and-swap from its first beat), 10 one-beat | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,855 synthesized, 29,849 placed and routed | `partition-final-2` |
| Top size | about 16,000 cells of its own | 23,913 synthesized, 42,286 routed (open: `top_size`) | `runs/top_signoff_1.rst` |
| Whole design | about 232,000 cells as placed | 281,022 (top and eight partitions) | `make check-slvt` at 1183e31 on the `partition-final-2` and `top-signoff-1` databases |
| SLVT share | <= 25% of cells | partition 2.01%, top 9.00%, whole design 3.06% | `make check-slvt` at 1183e31, as above |
| Partition utilization | 54% | 53.8% at the floorplan, 57.8% routed | `partition-final-2` |
| Top channels | <= 12 um | 11.664 um | `make check-top-floorplan` in the CI dry run at c916dae |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | partition: met in all modes in sign-off | `partition-final-2` |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | partition 41.5 ps, 203 ps; flat over both levels from the clk pin, extracted: skew 320 ps (SS) and 302 ps (FF), insertion 1,007 ps at SS (open: `top_skew`) | `partition-final-2`; `make check-flat-timing` at 1183e31 on the `top-signoff-1` layout |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | 0.340% (sign-off); 0.426% (own check, FP32-add load, VSS) | `partition-final-2`, `make ir-partition` at ab9f967 |
| Static IR drop, top | 1.8% (sign-off); 2.25% at 1.25 x (own check) | sign-off 2.42% (VDD) and 2.85% (VSS); own check 3.47% and 4.17% at 1.25 x the FP32-add load, 3.00% and 3.01% at 1.25 x March C- (open) | `top-signoff-2` |
| Routing DRC | 0 markers, decks clean | partition 0, drc and lvs pass; top 0 router markers, drc one rule (M7.W.2 on the grid's 102 M7 straps), lvs no shorts but 2,112 untapped n-wells inside `u_partition_7` (open) | `partition-final-2`, `top-signoff-2` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 86.7% and 75.0% | `partition-final-2` |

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
- The partition, signed off (SIGNOFF PASS, `runs/partition_final_2.rst`), with
  its hand-off views: LEF, Liberty for each corner written one corner a session
  from an SDC without a driving cell, its clock latency for each corner,
  netlist, SPEF, SDC and GDS (`make partition-final`).
- The top's function and structure on its clean route (run `top-signoff-2`):
  the bench on the final netlist (gatesim), equivalence with the synthesized
  netlist and with the RTL, structure, clock-domain crossings, routing,
  power, parasitics, exceptions and constrained endpoints pass in sign-off.
- The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets of both levels, four-state simulation, scan shift through the
  partition's chains and through the top's 16 chains, SLVT share, static IR
  drop of both levels for both virus loads with maps, and flat timing, skew and
  insertion delay across the hierarchy. Their figures stand in the table above
  or in `signoff/pending`.

Open (each in `signoff/pending`):

- Top timing without a post-route ECO (`runs/top_signoff_2.rst`): the ECO's
  repair steps work on the extracted route (setup -23.2 to +5.6 ps in a
  trial), but its routing step, in a session of its own, routes every net
  again, so a repair after detailed routing needs the router's own session.
- Top electrical: one tie cell drove 393 buffers (2.68 ns of slew); the
  placement stage now gives each tie load its own tie cell, not yet built.
- Top drc: the grid's 1.088 um M7 straps break the widest-M7 rule; the grid
  now draws 0.544 um straps at half the pitch, not yet built. Top lvs: 2,112
  untapped n-wells inside one partition, not yet read further.
- Top clock port registers: 142 of 2,314 over 62.5 ps from the mean at FF.
- Top clock: skew and insertion delay (groups meet near 680 ps at SS with
  placement parasitics, after the first trunk buffer moved beside the clock
  mux, against 595 ps flat including the partition's own 177 ps).
- Top IR drop: 2.42% and 2.85% at the workload in sign-off against 1.8%,
  hottest at the spine's west end.
- Flat timing across the hierarchy: the check runs on both final netlists
  with their SPEF and fails (func setup -50.4 ps at SS, hold -15.7 ps at FF,
  flat insertion 1,007 ps and skew 320 ps at SS, on the layout with cut flop
  outputs).
- The top is 49% over its size estimate, and the locked planned sizes are
  twice the requirements' estimates.
- `make signoff` has not yet run end to end: its first try stopped when a
  check without the partition views began to rebuild the top (fixed since).
- The partition's routing stage counts a missing router report as no markers
  (the top's stage makes it an error); changing it rebuilds the partition.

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
