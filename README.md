# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Routed top level](doc/images/atu_route.png)

The top level of run `top-signoff-4` (scripts of commit dff857b to detailed
routing, ECO of commit 472efa9): eight partitions in two rows around the
spine of top logic, request and return pins on the west edge, APB and scan
pins at the south edge of the middle channel, clock at the southwest corner.
The router left 6 markers on the clock port's net at its pin; run
`make-signoff-1` (commit 175d79b) had routed the top clean.

## Targets and results

**Latest (run `top-signoff-5`, `runs/top_signoff_5.rst`, scripts of commit
450a39b):** the top rebuilt from the grid stage routes with 0 detailed-route
markers; sign-off's slack (setup +17.0 ps, hold +5.3 ps, every mode) and
clocks checks pass; ir VSS 1.836% against 1.8%; electrical 2 pins over.
Only those four checks ran on this layout; the figures below are older
where they name another run.

The design is **not signed off**. The partition is: rebuilt from an empty
folder, it gave SIGNOFF PASS again in run `make-signoff-1`
(`runs/make_signoff_1.rst`, scripts of commit 175d79b). The top was built
again in run `top-signoff-4` (`runs/top_signoff_4.rst`) with a denser grid,
a separate tree for the port registers and a post-route ECO of
threshold-voltage swaps (scripts of commit dff857b to detailed routing, ECO
of commit 472efa9), and its fifth whole sign-off run gave the top's figures
below unless another run is named; the flow has changed since (see Open).
Setup is now met in every mode, port registers sit within the clocks check's
window, IR drop passes on VDD, and 2 pins at SS break the slew limit,
against 191 before. Still open on the
top: hold (-11.0 ps in func at FF, up to -55.5 ps in shift), 6 clock pins over
the slew limit at TT, VSS drop 1.91% against 1.8%, the router's 6 markers on
the clock port's net, drc (the trunk's double-width wires, which the flow no
longer draws), the lvs `wells` item (`tool:` row, `make check-wells` stands
in), and routing, drc and GDS faults of that run's first ECO, which lost the
router's patches; lvs and routing on the corrected ECO find only the
router's 6 markers and the `wells` item. `signoff/pending` lists every known
miss. Bench figures are from the partition's sign-off run in
`make-signoff-1`; the other figures name their run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +7.7 ps (sign-off, all modes) | `make-signoff-1` |
| Hold at SS and FF, partition | >= 0 | +5.3 ps at FF, +30.8 ps at SS (sign-off) | `make-signoff-1` |
| Core clock, top | 1.25 ns | sign-off: setup +16.2 ps at SS, met in every mode; hold -11.0 ps at FF in func and mbist (5 endpoints), -55.5 ps at FF in shift (5 endpoints) (open) | `top-signoff-4` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 11 (compare-and-swap from its first beat), 10 one-beat | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,855 synthesized, 29,836 placed and routed | `make-signoff-1` |
| Top size | about 16,000 cells of its own | 23,913 synthesized, 49,191 routed (open: `top_size`) | `top-signoff-4` |
| Whole design | about 232,000 cells as placed | 287,823 (top and eight partitions) | `make check-slvt`, `top-signoff-4` |
| SLVT share | <= 25% of cells | partition 2.01%, top 8.09%, whole design 3.05% | `make check-slvt`, as above |
| Partition utilization | 54% | 54.2% at the floorplan, 57.8% routed | `make-signoff-1` |
| Top channels | <= 12 um | 11.664 um; the check passes on the placement of run `top-signoff-4` | `make check-top-floorplan` in the CI dry run at c916dae, and on `top-signoff-4`; the floorplan script is unchanged since |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | partition: met in all modes in sign-off | `make-signoff-1` |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | partition 41.1 ps, 202.7 ps; flat over both levels from the clk pin, extracted: skew 151.5 ps (SS) and 172.1 ps (FF), insertion 732.6 ps at SS (open: `top_skew`) | partition `make-signoff-1`; `make check-flat-timing` on `top-signoff-4` |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | 0.341% (sign-off); 0.426% (own check, FP32-add load, VSS) | `make-signoff-1` |
| Static IR drop, top | 1.8% (sign-off); 2.25% at 1.25 x (own check) | sign-off: VDD passes, VSS 1.913%; own check at 1.25 x the FP32-add load: VDD 2.100%, VSS 2.400%; March C- see `signoff/pending` (open) | `top-signoff-4` |
| Routing DRC | 0 markers, decks clean | partition 0, drc and lvs pass (`make-signoff-1`); top: 6 router markers on net `clk` at its pin; lvs no shorts or opens and no wire missing from the GDS on the corrected ECO, `wells` open on tapped n-wells inside `u_partition_7`, own n-well check passes; drc fails on the first ECO's layout (trunk width, lost patches) and has not run on the corrected one | `top-signoff-4` |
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
  and hold passes in func and mbist at both corners. On the layout of run
  `top-signoff-4` these pass again but for routing and drc (see below), and
  so do setup in every mode and the port registers' window in the clocks
  check.
- The top's scan shift through its 16 chains (34,024 flops, 2,395 shifts)
  passes on the layout of run `top-signoff-4`, as does its floorplan check.
- The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets of both levels, four-state simulation, scan shift through the
  partition's chains and through the top's 16 chains, SLVT share, static IR
  drop of both levels for both virus loads with maps, flat timing, skew and
  insertion delay across the hierarchy, and the top's n-well taps. Their
  figures stand in the table above or in `signoff/pending`.

Open (each in `signoff/pending`):

- Top hold (`runs/top_signoff_4.rst`): -11.0 ps at FF in func and mbist,
  where a register tree leaf arrives 133 ps after its driver at FF, which
  global route's estimate did not show; -55.5 ps at FF in shift from a scan
  input. The post-route ECO swaps flavours for setup only and does not
  repair hold.
- Top routing: the detailed router left 6 Rect Only markers where the clock
  port's double-width wire meets its 32 nm pin. Commit f62d18b leaves that
  wire at the default rule; it has not been built. The whole run's routing
  and lvs checks also read that run's first ECO, which had extracted before
  writing its database and so lost the router's patches (6 wires missing
  from the GDS, thousands of routing markers); the ECO of commit a94fa7b
  reads the routing stage's SPEF instead; on its layout lvs finds no
  missing wire and the routing check only the router's 6 markers.
- Top drc (run on the first ECO's layout only): 22 width markers on the
  clock trunk's double-width wires, which commit 5ea9168 removes, and
  spacing and enclosure markers where that ECO had lost the router's
  patches.
- Top electrical: 2 pins over the slew limit at SS, 1 at TT and 14 at FF,
  the worst at an output port buffer.
- Top clocks: 6 clock pins over 60 ps of slew at TT. Port registers now sit
  within 62.5 ps of the mean.
- Top clock tree: insertion 733 ps and skew 152 ps flat, against 595 ps and
  100 ps (932 ps and 288 ps before this run's tree).
- Top IR drop: VSS 1.91% at the workload in sign-off against 1.8% (3.22%
  before this run's grid), 2.40% at 1.25 times the FP32-add load in the own
  check, hottest at the spine's west end. Denser grids measured in
  `runs/top_grid_1.rst` cut it further; the densest overflowed global route.
- Top lvs: the `wells` item flags n-wells inside `u_partition_7` that hold
  tap cells in the GDS, while the same layout in `u_partition_5` passes (tried
  again with signoff 1.6d); the row is marked `tool:`, and `make check-wells`
  stands in.
- Flat timing across the hierarchy: func setup -145.7 ps at SS from the
  serializer into a partition, which the partition's view hides (a slow
  input slew into the partition's input hold cell), and shift hold -19.5 ps
  at FF from a scan input.
- The top is 49% over its size estimate, and the locked planned sizes are
  twice the requirements' estimates.
- `make signoff` has not yet run end to end in one invocation: the top's
  build took 4 hours on 12 threads in run `top-signoff-4`, and its layout
  was taken on by hand after the router's markers.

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
| `make top-eco TOP_VIEWS=build/atu_partition/views` | threshold-voltage swaps for setup and slew on the detailed route, with no new routing; the final stage reads its database |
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
