# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Routed top level](doc/images/atu_route.png)

The top level of run `make-signoff-9` (commit 74bb3f1): eight partitions in
two rows around the spine of top logic, request and return pins on the west
edge, APB and scan pins at the south edge of the middle channel, clock at the
southwest corner. The detailed router ended with 0 markers.

## Targets and results

The design is **not signed off**. Figures come from run `make-signoff-9`
(`runs/make_signoff_9.rst`) on commit 74bb3f1, unless a row names another
run. The partition's stages were current from run `make-signoff-8`; the top
was laid out again from its grid stage, and `SIGNOFF_RECORD=1 make signoff`
then ran both sign-off runs and the own checks on that build.

- Partition: SIGNOFF PASS (27 passed; record written).
- Top: SIGNOFF FAIL, failed on clocks and ir, open on lvs
  (`runs/excerpts/make_signoff_9_top.txt`). ir now passes both rails (VDD
  0.950%, VSS 1.287% against 1.8%) and failed only because the `atu:ir` row
  had nothing left under it; the row is removed. clocks is a miss: one return
  register, `u_return/ret_data[478]`, is clocked 63.8 ps after the mean of
  the top's registers at SS, against 62.5 ps (`signoff/pending`,
  `atu:clocks:port_skew/*`). lvs is open on its `wells` item, a `tool:` row
  with `make check-wells` standing in. The clocks check alone, run again on
  this layout with the pending list as committed (`signoff run
  signoff/atu.toml --only clocks`, run `clocks-check`), reads OPEN. The whole
  run was not repeated.
- Own checks (`runs/excerpts/make_signoff_9_checks.txt`): flat timing passes
  in func, shift and mbist at both corners with every register clocked
  (setup +11.8 ps, hold +3.5 ps, insertion 571.6 ps, skew 99.0 ps at SS and
  88.1 ps at FF). The top's own IR check at 1.25 times the load passes (FP32-add VSS
  1.600%, March C- VSS 1.101%, against 2.25%). SLVT, n-well taps, the top's floorplan
  check, the four-state simulation, and the partition's IR (0.461%),
  floorplan and scan checks pass. The top's scan shift check passes (16
  chains, 2,394 shifts).
- Timing figures of the partition rest on the typical-only `fakeram_256x64`
  view with a 10% derate, and the top's timing and IR figures rest on the
  partition's abstract, so all of them are estimates. Table rows that name
  older runs describe the layout of that run and were not measured again.
- Every ECO script in the tree (`flow/top/eco.tcl`) is part of the make
  chain; no earlier patch stands outside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +11.8 ps (sign-off, all modes; estimate) | `make-signoff-9` |
| Hold at SS and FF, partition | >= 0 | +3.5 ps (sign-off, all modes and corners; estimate) | `make-signoff-9` |
| Core clock, top | 1.25 ns | sign-off: setup +13.0 ps at SS, hold +11.4 ps, every mode (estimate, on the partition's abstract) | `make-signoff-9` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride` |
| Return latency, no bank conflict | <= 14 cycles | 12, worst over idle and back-to-back requests without a bank conflict (a compare-and-swap behind three spread requests, from its first beat) | bench `latency` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word` |
| Partition size | about 27,000 cells | 25,855 synthesized, 29,719 placed and routed | `make check-slvt`, `make-signoff-7` |
| Top size | about 16,000 cells of its own | 23,913 synthesized, 47,535 routed (open: `top_size`) | `make-signoff-7` |
| Whole design | about 232,000 cells as placed | 285,287 (top and eight partitions) | `make check-slvt`, `make-signoff-7` |
| SLVT share | <= 25% of cells | partition 2.81%, top 9.50% of 47,803, whole design 3.93% | `make check-slvt`, `make-signoff-9` |
| Partition utilization | 54% | 54.2% at the floorplan, 57.8% routed | `make-signoff-1` |
| Top channels | <= 12 um | 11.664 um (`top-signoff-4`); the check passes on the placement of run `make-signoff-4` and in the CI dry run at ea0b570 | `make check-top-floorplan` |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | partition: met in all modes in sign-off; top: slack passes in all modes, but **missed** by one return register clocked 63.8 ps from the mean, against 62.5 ps, at SS in func and mbist | `make-signoff-9` |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | flat over both levels from the clk pin, extracted: skew 99.0 ps at SS and 88.1 ps at FF, insertion 571.6 ps at SS | `make check-flat-timing` on `make-signoff-9` |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | sign-off: VDD 0.280%, VSS 0.367%; own check 0.460% (FP32-add load, VSS) | `make-signoff-7` |
| Static IR drop, top | 1.8% (sign-off); 2.25% at 1.25 x (own check) | sign-off: VDD 0.950%, VSS 1.287% (at the clock trunk's first buffer, west end of the spine); own check at 1.25 x: VDD 1.179%, VSS 1.600% (FP32-add), VDD 1.041%, VSS 1.101% (March C-); estimates on the partition's abstract | `make-signoff-9` |
| Slew | 320 ps at every pin | both levels pass (top worst 301.4 ps at SS) | `make-signoff-7` |
| Routing DRC | 0 markers, decks clean | 0 router markers at both levels; partition drc and lvs pass; top drc passes, lvs no shorts or opens, `wells` item open on tapped n-wells inside `u_partition_7` (`tool:` row), own n-well check passes | `make-signoff-9` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top: 100% of 661 lines and 238 branches, mutants 93.3% and 95.0%; partition: 100% of 459 lines and 159 branches, mutants 86.7% and 75.0%; survivors below | `make-signoff-7` |

## Status

Closed:

- Specification, interface and design review documents, with every review
  finding and the test or run that covers it.
- Python reference model, generated vectors, and two Murphi models of the pass
  protocol and the bank pipeline (`make model`).
- Full-size RTL of both levels, with `TREE_INPUTS` = 2 chosen by trial
  synthesis (`runs/sizing_trial.rst`). **RTL freeze** at commit f543811. A
  later RTL change needs a reason from a report, a review or a failing test,
  named in its commit message. The one change since, commit 08ea5c7, mends
  two faults of the APB start handshake: a start written as `rst_n` is
  asserted could complete in reset, and a start written with `mbist_mode` 0
  left `STATUS` busy for ever and held the next start. Only the top's RTL
  changed, so the partition's layout is unchanged.
- The BIST start tests: a start swept across the assertion of `rst_n` at a
  `pclk` of 11.07 ns (`mbist`), a start after a one-cycle core reset
  (`mbist_fault`) and two starts with `mbist_mode` 0 (`apb_reset`) fail on
  the RTL before commit 08ea5c7 and pass after it. A core reset on either
  side of the edge that records done (`mbist_fault`) fails on a copy of the
  RTL whose done register ignores the abort, which the mutant check had
  left alive, and passes on the design.
- The top-level testbench: 12 runs pass on the RTL and on the partition's
  synthesized and routed netlists; coverage and mutants run in CI.
- Constraints by mode (func, shift, mbist) at both levels.
- The partition, signed off (SIGNOFF PASS, `runs/partition_final_2.rst`,
  again after a rebuild from an empty folder, `runs/make_signoff_1.rst`, and
  with its clock tree in SLVT, `runs/make_signoff_3.rst`), with
  its hand-off views: LEF, Liberty for each corner written one corner a session
  from an SDC without a driving cell, with each setup and hold check tabled
  over the input pin's slew and a 320 ps max_transition on data inputs
  (`scripts/merge_views.py`), its clock latency for each corner,
  netlist, SPEF, SDC and GDS (`make partition-final`).
- The top's function and structure on its clean route (run `make-signoff-1`):
  the bench on the final netlist (gatesim), equivalence with the synthesized
  netlist and with the RTL, structure, clock-domain crossings, routing, drc,
  power, parasitics, exceptions and constrained endpoints pass in sign-off,
  and hold passes in func and mbist at both corners. On the layout of run
  `top-signoff-4` these pass again but for routing and drc (see below), and
  so do setup in every mode and the port registers' window in the clocks
  check.
- The top's sign-off checks: SIGNOFF OPEN in runs `top-signoff-8` and
  `make-signoff-7`, with every check passed but lvs, whose `wells` item is a
  `tool:` row. Both sign-off runs of `make-signoff-7` recorded their figures
  (`--record`).
- `make signoff` rebuilds both levels from an empty folder and gives the
  same verdicts (run `make-signoff-7`). The partition's fences now take
  their members in a fixed order, so two runs of its floorplan and
  placement stages write identical databases (`runs/make_signoff_6.rst`).
- The top's clock tree meets skew and insertion flat across both levels, and
  its static IR passes in sign-off and in the own check at 1.25 times both
  virus loads (runs `make-signoff-4`, `make-signoff-5` and `make-signoff-7`,
  and, under the FP32-add virus with every operand bit toggling, run
  `make-signoff-9` with M8 and M9 straps alternating every 3.125 um,
  `runs/top_grid_2.rst`).
- The top's scan shift through its 16 chains (34,024 flops, 2,395 shifts)
  passes on the layouts of runs `top-signoff-4`, `top-signoff-7`,
  `make-signoff-3`, `make-signoff-4`, `make-signoff-5`, `make-signoff-7` and `make-signoff-9`, as does its floorplan check.
- The floorplan stage places the pclk pin in the middle of the south row, clear
  of the partitions.
- The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets of both levels, four-state simulation, scan shift through the
  partition's chains and through the top's 16 chains, SLVT share, static IR
  drop of both levels for both virus loads with maps, flat timing, skew and
  insertion delay across the hierarchy, and the top's n-well taps. Their
  figures stand in the table above or in `signoff/pending`.

Open (each in `signoff/pending`):

- Top clocks (run `make-signoff-9`): `u_return/ret_data[478]` is clocked
  63.8 ps after the mean of the top's registers at SS, against the port
  budgets' 62.5 ps. Its leaf and the two buffers above it are SLVT already,
  so the ECO stage's flavour swaps cannot move it. A larger leaf buffer or a
  move to another leaf, with an ECO route, has not been tried.
- Top lvs: the `wells` item flags tapped n-wells inside `u_partition_7`; a
  `tool:` row, with `make check-wells` standing in.
- The top is 49% over its size estimate, and the locked planned
  sizes are twice the requirements' estimates.
- The partition's mutant check leaves nine survivors with no better test
  yet (listed below). Both levels still pass their mutant limits.

### Surviving mutants and known weaknesses

The top's mutant check left the same three survivors in runs `top-signoff-8`
and `make-signoff-7`. They cannot be reached from the ports. Each was switched on by hand in a scratch copy of the RTL, and
the bench's 12 runs were compared with the unchanged RTL port by port, cycle
by cycle. No run was added, since no legal stimulus tells them apart.

| Mutant | Why no test sees it | Evidence |
|---|---|---|
| 11, `atu_at_least_two` line 43 stuck at 0 in `u_partition_3`'s bank 1 count | the flag matters only with three lanes on one partition's two banks, and at N = 2 a pass carries at most two | a counter on every partition's compaction input over the 12 runs: 133,800 passes, at most 2 lanes, `swap_groups` never 1 with a bank 0 lane; port traces equal |
| 26, `atu_compact` line 80, `above[0][8]` inverted in `u_partition_0` | bank 0 counts down from the top input only as the smaller of three lanes, which N = 2 excludes | as above |
| 96, `atu_reduce` line 94, reset of `bank_valid_delay` inverted in `u_partition_1` | the stage keeps its value through a core reset and sends one stray pass after it. Its return is dropped by the return path's own reset delay line, and after a reset of three or more edges it lands in a read slot of row 0 and writes nothing | 144 reset timings and widths over three forms of the mutant: no difference at the ports or in the macros. A reset that no clock edge samples low left it writing the rows of the atomic that the reset dropped, which the interface note leaves undefined |

The partition's own mutant check in run `make-signoff-7` left four survivors
of 30 and five of 20, still above its limits but without a better test yet:
12 (`u_mbist_clock_gate` test enable inverted), 22 (`pair_two[5]` stuck at 1
in bank 0's count), 27 (a bank 0 rank in the compaction inverted), 28 (a
leading-zero input of bank 1's FP adder inverted), 90 (`!reset_n` stuck at 0
in the BIST clock enable), 91 and 108 (BIST start and reset values), 106
(`early_phase[1]` stuck at 1 on bank 1's write data) and 110
(`bank_valid_delay`'s reset inverted). 22 and 27 have the form of top
survivors 11 and 26, and 110 that of 96. None has been worked through.

Weaknesses found on the way, not fixed:

- The top's hand-off Liberty gives each setup and hold check as one value at
  ideal input slew. The partition's views table them over the input pin's
  slew, but `scripts/merge_views.py` takes one clock only.
- The partition's own mode check puts a generated clock on each held clock
  gate. Such a clock gets no latency through the gate in OpenSTA, so it
  serves that check's unconstrained-endpoint test only. The flat check
  instead reads the kit's clock gate views with the held-gate condition
  taken out.
- The bench counts a reset by the clock edges that sample `rst_n` low. A
  pulse shorter than a clock cycle that no edge samples makes it fail on the
  unchanged RTL (`ret_data` non-zero outside `ret_lane_mask`). Its runs make
  no such pulse.
- The bench list in `design.json` holds 12 runs, the most that the sign-off
  command takes, so a further reset case has to extend `core_reset`.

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
| `make top-final TOP_VIEWS=build/atu_partition/views` | the top's scan chains, clock tree, routing and GDS on the routed partition's views, and its hand-off views (LEF, Liberty for each corner, SDC for each mode, in `build/atu/views`) (`TOP_ROUTE_ITERATIONS=N` stops the router early and keeps its markers) |
| `make top-eco TOP_VIEWS=build/atu_partition/views` | threshold-voltage swaps for setup and slew on the detailed route, with no new routing; the final stage reads its database |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks in three tracks side by side; `SIGNOFF_RECORD=1` adds `--record` to both sign-off runs; outside CI (run end to end in one invocation in runs `make-signoff-2`, 2 h 55 min from an empty folder, `make-signoff-3`, 3 h 9 min from the partition's scan stage and the top's synthesis, `make-signoff-4`, 2 h 4 min from the top's pdn stage, `make-signoff-5`, 2 h 1 min from its clock tree stage, and `make-signoff-7`, 3 h 2 min from an empty folder; `make-signoff-6` stopped in the top's routing stage) |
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
