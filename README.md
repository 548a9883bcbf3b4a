# Hautmont-ATU

Hautmont-ATU is the shared-memory atomic unit of a GPU compute unit: 64 KB in
16 banks, one 16-lane atomic request per cycle from the vector pipe, and a
16-lane return link for returning atomics. It is built in ASAP7 at 800 MHz as
a top level, `atu`, holding eight copies of a hardened partition,
`atu_partition`, with 32 `fakeram_256x64` macros in all. The RTL is
SystemVerilog, synthesized by OpenROAD-flow-scripts and taken on by the
project's own OpenROAD Tcl stages.

![Routed top level](doc/images/atu_route.png)

The top level of run `make-signoff-10` (layout built at commit baa1d4a):
eight partitions in two rows around the spine of top logic, request and
return pins on the west edge, APB and scan pins at the south edge of the
middle channel, clock at the southwest corner. The detailed router ended
with 0 markers.

## Targets and results

The design is **not signed off**: the top reads SIGNOFF OPEN on one `tool:`
row. Figures come from run `make-signoff-10` (`runs/make_signoff_10.rst`)
unless a row names another run. Its top layout was built at commit baa1d4a,
whose flow is that of the later commits, and its sign-off runs and own
checks ran at commits 0eaa4fd and 92e0ed7, which add bench stimulus and
order the two sign-off runs. The partition's layout is that of run
`make-signoff-8`.

- Partition: SIGNOFF PASS (27 passed; record written,
  `runs/excerpts/make_signoff_10_partition.txt`).
- Top: SIGNOFF OPEN, 28 passed, open on lvs alone
  (`runs/excerpts/make_signoff_10_top.txt`). The lvs `wells` item flags
  tapped n-wells inside `u_partition_7`. It is a `tool:` row in
  `signoff/pending`, tried again in this run with the same result, and
  `make check-wells` stands in for it. lvs finds no short and no open.
- Own checks (`runs/excerpts/make_signoff_10_checks.txt`) all pass: flat
  timing in func, shift and mbist with every register clocked, the top's IR
  at 1.25 times both virus loads, SLVT share, n-well taps, four-state
  simulation, both floorplan checks, and scan shift through the partition's
  4 chains and the top's 16.
- Timing figures of the partition rest on the typical-only `fakeram_256x64`
  view with a 10% derate, and the top's timing and IR figures rest on the
  partition's abstract, so all of them are estimates.
- Every ECO script in the tree (`flow/top/eco.tcl`, `flow/top/clock_eco.tcl`)
  is part of the make chain; no earlier patch stands outside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, slack >= 0 | +11.8 ps (sign-off, all modes; estimate) | `make-signoff-10` |
| Hold at SS and FF, partition | >= 0 | +3.5 ps (sign-off, all modes and corners; estimate) | `make-signoff-10` |
| Core clock, top | 1.25 ns | sign-off: setup +14.3 ps at SS, hold +10.5 ps, every mode (estimate, on the partition's abstract) | `make-signoff-10` |
| Throughput, FP32-add power virus | >= 8 lane-atomics a cycle | 8.000 | bench `workload`, `make-signoff-10` |
| Throughput, alternating FP32 and integer add | >= 8 | 8.000 | bench `stride`, `make-signoff-10` |
| Return latency, no bank conflict | <= 14 cycles | 12, worst over idle and back-to-back requests without a bank conflict (a compare-and-swap behind three spread requests, from its first beat) | bench `latency`, `make-signoff-10` |
| 16 non-returning lanes on one word | ceil(16/N) passes | 8 passes at N = 2 | bench `same_word`, `make-signoff-10` |
| Partition size | about 27,000 cells | 25,855 synthesized, 29,719 placed and routed | `make check-slvt`, `make-signoff-10` |
| Top size | about 16,000 cells of its own | 23,926 synthesized, 47,802 routed (open: `top_size`) | sign-off and `make check-slvt`, `make-signoff-10` |
| Whole design | about 232,000 cells as placed | 285,554 (top and eight partitions) | `make check-slvt`, `make-signoff-10` |
| SLVT share | <= 25% of cells | partition 2.81%, top 9.50% of 47,802, whole design 3.93% | `make check-slvt`, `make-signoff-10` |
| Partition utilization | 54% | 55.0% placed, 57.7% routed (the partition's stage reports) | layout of `make-signoff-8` |
| Top channels | <= 12 um | 11.664 um between the partitions' outlines in the final database; the check passes | `make check-top-floorplan`, `make-signoff-10` |
| Port budgets, modes | req 0.5 ns, ret 0.625 ns, APB 4.0 ns, scan 5.0 ns; func, shift, mbist | met at both levels in every mode; the top's port registers lie at most 35.3 ps from the mean clock arrival at SS, against 62.5 ps | `make-signoff-10` |
| Clock skew, insertion | <= 100 ps; <= 595 ps from the corner pin | flat over both levels from the clk pin, extracted: skew 93.3 ps at SS and 88.0 ps at FF, insertion 566.1 ps at SS | `make check-flat-timing` on `make-signoff-10` |
| Static IR drop, partition | 0.6% at the workload (sign-off); 0.75% at 1.25 x the worse virus load (own check) | sign-off: VDD 0.280%, VSS 0.369%; own check 0.461% (FP32-add load, VSS) | `make-signoff-10` |
| Static IR drop, top | 1.8% (sign-off); 2.25% at 1.25 x (own check) | sign-off: VDD 0.951%, VSS 1.288% (at the clock trunk's first buffer, west end of the spine); own check at 1.25 x: VDD 1.177%, VSS 1.614% (FP32-add), VDD 1.041%, VSS 1.101% (March C-); estimates on the partition's abstract | `make-signoff-10` |
| Slew | 320 ps at every pin | both levels pass (top worst 300.6 ps, partition 291.4 ps, at SS) | `make-signoff-10` |
| Routing DRC | 0 markers, decks clean | 0 router markers at both levels; drc passes at both levels; partition lvs passes; top lvs has no shorts or opens, `wells` item open on tapped n-wells inside `u_partition_7` (`tool:` row), own n-well check passes | `make-signoff-10` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top: 100% of 672 lines and 240 branches, mutants 93.3% and 95.0%; partition: 100% of 459 lines and 159 branches, mutants 86.7% and 85.0%; survivors below | `make-signoff-10` |

## Status

Closed:

- Specification, interface and design review documents, with every review
  finding and the test or run that covers it.
- Python reference model, generated vectors, and two Murphi models of the pass
  protocol and the bank pipeline (`make model`).
- Full-size RTL of both levels, with `TREE_INPUTS` = 2 chosen by trial
  synthesis (`runs/sizing_trial.rst`). **RTL freeze** at commit f543811. A
  later RTL change needs a reason from a report, a review or a failing test,
  named in its commit message. One change has been made since, in the top's
  APB start handshake (commit 08ea5c7). The partition's RTL is unchanged.
- The start handshake is tested by `mbist` (a start swept across the
  assertion of `rst_n` at a `pclk` of 11.07 ns), `mbist_fault` (a start
  after a one-cycle core reset, a core reset on either side of the edge that
  records done, and restarts after `presetn` as the controllers finish) and
  `apb_reset` (two starts with `mbist_mode` 0).
- The top-level testbench: 12 runs pass on the RTL and on the partition's
  synthesized and routed netlists; coverage and mutants run in CI.
- Constraints by mode (func, shift, mbist) at both levels.
- The partition, signed off (SIGNOFF PASS in run `make-signoff-10`), with
  its hand-off views: LEF, Liberty for each corner written one corner a session
  from an SDC without a driving cell, with each setup and hold check tabled
  over the input pin's slew and a 320 ps max_transition on data inputs
  (`scripts/merge_views.py`), its clock latency for each corner,
  netlist, SPEF, SDC and GDS (`make partition-final`).
- The top on its current layout (run `make-signoff-10`): every sign-off
  check but lvs passes, among them slack, clocks, ir, drc, routing, gatesim,
  equivalence, crossings, power and levels. Both sign-off runs recorded
  their figures (`--record`).
- The top's clock ECO (`flow/top/clock_eco.tcl`): a port register still
  more than 55 ps from the mean clock arrival after the flavour swaps moves
  to a nearby leaf of the same clock, and the stage routes again. It moved
  one register in run `make-signoff-10`.
- `make signoff` rebuilds both levels from an empty folder and gives the
  same verdicts (run `make-signoff-7`). The partition's fences take their
  members in a fixed order, so two runs of its floorplan and placement
  stages write identical databases (`runs/make_signoff_6.rst`).
- On the current layout, the clock tree meets skew and insertion flat
  across both levels, static IR passes in sign-off and in the own check at
  1.25 times both virus loads, and the top's scan shift through its 16
  chains (34,024 flops, 2,394 shifts) and floorplan check pass (run
  `make-signoff-10`).
- The floorplan stage places the pclk pin in the middle of the south row, clear
  of the partitions.
- The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets of both levels, four-state simulation, scan shift through the
  partition's chains and through the top's 16 chains, SLVT share, static IR
  drop of both levels for both virus loads with maps, flat timing, skew and
  insertion delay across the hierarchy, and the top's n-well taps. Their
  figures stand in the table above or in `signoff/pending`.

Open (each in `signoff/pending`):

- Top lvs: the `wells` item flags tapped n-wells inside `u_partition_7`; a
  `tool:` row, with `make check-wells` standing in.
- The top is 50% over its size estimate, and the locked planned sizes are
  twice the requirements' estimates.
- The partition's mutant check leaves seven survivors, for which no legal
  stimulus was found (listed below). Both levels pass their mutant limits.

### Surviving mutants and known weaknesses

The top's mutant check in run `make-signoff-10` leaves three survivors,
11, 27 and 95. Its draw differs from that of run `make-signoff-7`, since the
top's RTL changed, and 11 is the same mutant as then. In that earlier draw,
each survivor was switched on by hand in a scratch copy of the RTL, and the
bench's 12 runs were compared with the unchanged RTL port by port, cycle by
cycle. 27 and 95 were not tried that way. They are another bit of the rank
sum that held survivor 26 and another form of the reset that held survivor
96, and the table gives the reasoning of those two.

| Mutant | Why no test sees it | Evidence |
|---|---|---|
| 11, `atu_at_least_two` line 43 stuck at 0 in `u_partition_3`'s bank 1 count | the flag matters only with three lanes on one partition's two banks, and at N = 2 a pass carries at most two | a counter on every partition's compaction input over the 12 runs of the earlier bench: 133,800 passes, at most 2 lanes, `swap_groups` never 1 with a bank 0 lane; port traces equal |
| 27, `atu_compact` line 80, `above[23]` inverted in `u_partition_0` (26 in the earlier draw: `above[0][8]`) | bank 0 counts down from the top input only as the smaller of three lanes, which N = 2 excludes (shown for 26) | as above, for 26 |
| 95, `atu_reduce` line 94, `reset_n` inverted in the reset of `bank_valid_delay` in `u_partition_1` (96 in the earlier draw: the reset value inverted) | the stage keeps its value through a core reset and sends one stray pass after it (shown for 96). Its return is dropped by the return path's own reset delay line, and after a reset of three or more edges it lands in a read slot of row 0 and writes nothing | 144 reset timings and widths over three forms of the mutant: no difference at the ports or in the macros. A reset that no clock edge samples low left it writing the rows of the atomic that the reset dropped, which the interface note leaves undefined |

The partition's own mutant check left nine survivors up to run
`make-signoff-9` and leaves seven in run `make-signoff-10`, after two of
them got a better test. `core_reset` resets the core
into memory BIST mode, stays there 300 cycles without a start, and reads the
kept rows back, which catches 108 (`running` reset to 1). `mbist_fault`
restarts March C- after `presetn` as the controllers finish, with one pclk
phase lengthened by 0, 2, 4 or 6 clk cycles, which catches 91
(`finish_delay` not cleared by a start). Both were run on the sign-off's own
mutated partition, selected by number: the unchanged RTL passes all 12 runs
and each mutant fails one. We found no legal stimulus for the other seven.

| Mutant | Why no test sees it | Evidence |
|---|---|---|
| 28, `atu_leading_zeros` line 13, `value[4]` inverted in bank 1's FP adder | the count changes only when bits 31 to 6 of the search word are zero. That needs two operands of equal magnitude and an exponent of 26 or more, whose difference is then the zero special and whose sum is a carry, so the count is never used | a Yosys SAT proof over both stages of `atu_fp_add` finds no operand pair with a different sum, and the same proof finds one when the inverted bit is `value[14]` |
| 106, `atu_bank` line 122, `early_phase[1]` stuck at 1 for `u_bank_1.macro_wd` | `macro_wd[0]` also loads in macro 0's read slots. That value is never written, and W is forwarded only after a write slot, where both load the same row. Two read slots in a row come only while the bank is idle after a core reset, because the serializer toggles `issue_phase` every cycle outside reset and the partition's reset arrives two cycles after the serializer's | a monitor on every bank over the 12 runs: the value differed in 45,246 cycles, never in one of the 26,900 writes or 5,674 forwards, and every repeated phase came with the bank idle |
| 12, test enable of `u_mbist_clock_gate` inverted, and 90, `!reset_n` stuck at 0 in `mbist_clock_enable` | both change only the BIST controller's clock in functional mode. There the macros take the bank's inputs, and `atu_mbist_control` refuses a start and forces `bist_fail`, so no partition's `mbist_done` or `mbist_fail` reaches STATUS. Every entry into BIST mode resets the controller with its clock running | the 12 runs pass with either mutant in place |
| 22, 27 and 110 | they have the form of top survivors 11, 27 and 95 above | not worked through again |

Weaknesses found on the way, not fixed:

- The clock ECO stage removes the wires of the nets it touched before the
  incremental global route, and every signal wire after it, so the first
  removal may be redundant. It stays, since the layout of run
  `make-signoff-10` was built with it and a change reruns the stage.
- The bench writes out the `presetn` pulse in two places of the BIST tests
  where one task would serve. It stays as signed off in run
  `make-signoff-10`.

- In `core_reset`, the check that a finished add survives a later reset
  (record 201) compares no lanes: the model no longer knows that row's value
  by then, so its expected lane mask is 0.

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
| `make top-eco TOP_VIEWS=build/atu_partition/views` | threshold-voltage swaps for setup, slew, hold and port register clocks on the detailed route, with no new routing |
| `make top-clock-eco TOP_VIEWS=build/atu_partition/views` | moves a port register still too far from the mean clock arrival to a nearby leaf, and routes the top again from its guides; the final stage reads its database |
| `make top-picture TOP_VIEWS=build/atu_partition/views` | picture of the top's final layout (`build/atu/reports/final.png`) |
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
