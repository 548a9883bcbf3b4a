# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Placed top level](doc/images/atu_place.png)

The placed top level: eight partition abstracts in two rows around the spine
of top logic, request and return pins on the west edge, clock at the southwest
corner (run `top-place-2`).

## Targets and results

The design is **not signed off**. The partition has been through one whole
sign-off run (`runs/partition_signoff_1.rst`) and a second run of its power,
IR and timing checks after a grid fix (`runs/partition_signoff_2.rst`); the
top is placed, scan-stitched and clock-tree built, but not detail-routed, and
has had no whole run. `signoff/pending` lists every known miss. Bench figures
are from `signoff run signoff/atu.toml --only design,bench,coverage,mutants`
at commit 37c05ca; the other figures name their run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +12.4 ps (sign-off, after the grid fix and an SLVT swap of up to 18 cells on the routed database) | `runs/partition_final_1.rst` |
| Hold at SS and FF, partition | >= 0 | +3.5 ps at FF (sign-off, all modes); +3.8 ps after the grid fix | `partition-signoff-1`, `-2` |
| Core clock, top | 1.25 ns | +87.6 ps setup at SS, +0.7 ps hold at FF, clock tree with placement parasitics; not routed | `runs/top_cts_2.rst` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 11 (compare-and-swap from its first beat), 10 one-beat | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,859 synthesized, 29,868 routed | `partition-signoff-1` |
| Top size | about 16,000 cells | 23,913 synthesized (open: `top_size`) | `top-place-2` |
| SLVT share | <= 25% of cells | partition 1.9% (routed), top 10.8% (placed) | `partition-signoff-2`, `top-place-2` |
| Partition utilization | 54% | 53.8% at the floorplan, 57.8% routed | `partition-signoff-1` |
| Top channels | <= 12 um | 11.664 um | `top-place-2` |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | partition: all modes met in sign-off; top: early runs pass in all modes | `partition-signoff-1`, CI |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | partition 43 ps, 202 ps; top 232 ps skew and about 600 ps insertion at the clock tree (open) | `partition-signoff-1`, `runs/top_cts_2.rst` |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | 0.341% (sign-off); 0.427% (own check, FP32-add load, VSS) | `partition-signoff-2` |
| Static IR drop, top | 1.8% and 2.25% | not run (no routed top) | open |
| Routing DRC, partition | 0 markers, decks clean | 0 markers; drc and lvs pass | `partition-signoff-1` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28/30 and 19/20 | bench |

## Status

Closed:

- Specification, interface and design review documents, with every review
  finding and the test or run that covers it.
- Python reference model, generated vectors, and two Murphi models of the pass
  protocol and the bank pipeline (`make model`).
- Full-size RTL of both levels, with `TREE_INPUTS` = 2 chosen by trial
  synthesis (`runs/sizing_trial.rst`).
- The top-level testbench: 12 runs pass on the RTL and on the partition's
  synthesized and routed netlists, with coverage and mutants above their bars
  in CI.
- Constraints by mode (func, shift, mbist) at both levels, and both levels
  placed on designed floorplans within 5% of the period at the slow corner.
- The partition routed to GDS with its hand-off views; in its whole sign-off
  run, timing in all modes and corners, layout, DRC and LVS passed.
- The project's own checks: floorplan and scan targets of both levels,
  four-state simulation, scan shift through the partition's chains, and IR drop
  of the partition for both virus loads with maps before and after the fix.

Open (each in `signoff/pending`):

- Partition: every check that sign-off judges passed in its last run
  (`runs/partition_final_1.rst`), but no run with `--record` has been made, so
  `record` is open and the partition is not signed off.
- Top: detailed routing (stopped on the `clk` pin), GDS, its whole sign-off
  run, top IR drop, clock skew (232 ps against 100 ps), flat timing across the
  hierarchy, and a scan shift simulation through its 16 chains.
- The top is 49% over its size estimate, and the locked planned sizes are
  twice the requirements' estimates.
- RTL freeze has not been declared.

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
| `make top-cts TOP_VIEWS=build/atu_partition/views` | the top's scan chains and clock tree on the routed partition's views |
| `make ir-partition` | static IR drop of the routed partition at 1.25 times both virus loads, with maps |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets of the placed levels |
| `make check-four-state` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan-partition` | shift simulation through the partition's four chains |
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
