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

Figures are from the commits named in the run table (`runs/runs.rst`); the
bench figures are from `signoff run signoff/atu.toml --only
design,bench,coverage,mutants` at commit 37c05ca. The design is **not signed
off**: no whole sign-off run has been made at either level yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | placed: partition -28.4 ps, top +81.7 ps (target before routing: -62 ps) | `partition-place-2`, `top-place-2` |
| Hold at SS and FF | >= 0 | not run at this size (no clock tree yet) | open |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 11 (compare-and-swap from its first beat), 10 one-beat | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,859 synthesized, 27,163 placed | `partition-place-2` |
| Top size | about 16,000 cells | 23,913 synthesized, 33,411 placed with repeaters | `top-place-2` |
| SLVT share | <= 25% of cells | partition 0.4%, top 10.8% (placed) | `partition-place-2`, `top-place-2` |
| Partition utilization | 54% | 53.8% at the floorplan, 55.0% placed | `partition-place-2` |
| Top channels | <= 12 um | 11.664 um | `top-place-2` |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | constrained; sign-off early runs pass at both levels in all three modes | CI |
| Clock skew, insertion | <= 100 ps, <= 595 ps from the corner pin | not run (no clock tree at the top) | open |
| Static IR drop | <= 3% at 1.25 x the worse virus load | not run | open |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28/30 and 19/20 | bench |

## Status

Closed:

- Specification, interface and design review documents, with every review
  finding and the test or run that covers it.
- Python reference model, generated vectors, and two Murphi models of the pass
  protocol and the bank pipeline (`make model`).
- Full-size RTL of both levels, with `TREE_INPUTS` = 2 chosen by trial
  synthesis (`runs/sizing_trial.rst`).
- The top-level testbench: 12 runs pass on the RTL, with coverage and mutants
  above their bars, in CI.
- Constraints by mode (func, shift, mbist) at both levels, and both levels
  placed on designed floorplans within 5% of the period at the slow corner.
- The project's own checks so far: floorplan and scan targets of both placed
  levels, four-state simulation, scan shift through the partition's chains.

Open:

- Clock trees, routing, GDS and hand-off views of both levels, top scan
  insertion (16 chains with lockup latches), and whole sign-off runs in all
  three modes. signoff/pending lists what is known to fail.
- Hold, skew, insertion delay, flat timing across the hierarchy, and IR drop
  for both virus loads.
- The top is 49% over its size estimate (see `doc/design_review.rst`, DR-10).
- RTL freeze has not been declared.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model self-tests, the sign-off command's function checks
(`signoff run signoff/atu.toml --only lock,design,bench,mutants`), the
partition flow through placement with the sign-off early run on its database,
the floorplan check, and the top's synthesis with its early run. It ends with a
line `N passed, M failed`.

| Target | What it does |
|---|---|
| `make partition-place` | `atu_partition` from RTL to a placed database |
| `make partition-final` | `atu_partition` through clock tree, routing and GDS, with its hand-off views |
| `make top-place` | `atu` from RTL and the partition abstract to a placed database |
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
