Top sign-off, run 2: the clean route without a post-route ECO
=============================================================

The top rebuilt from placement with the flow of commit df50154 (10 threads,
``build/atu``, partition views of ``partition-final-2``), then the whole
sign-off run ``signoff run signoff/atu.toml -j 11`` on its final database and
GDS, the project's own IR check, and the first try of ``make signoff``.

Layout
------

Placement, scan, clock tree, global route and detailed route gave the same
figures as ``top-route-3`` to the tenth of a picosecond (the stages repeat
exactly at a fixed thread count): placement +112.4 ps; global route without
overflow, +8.8 ps setup (SS) and +2.4 ps hold (FF) after repair; detailed
route clean (0 markers) in 1 h 41 min; extracted in the stage, setup -23.2 ps
(SS) and hold -19.9 ps (FF). The routing stage's picture of this layout is
byte for byte ``images/top_route_3.png``, which the README shows.

The ECO stage did not run on this layout. A trial of its route step on the
``top-route-3`` database (4 threads) showed that the detailed router, in a
session of its own, routes every net again over the wires already in the
database: 1,240,158 violations at 10% of its first iteration, against 2,977 at
the same point of the first detailed route, with 26 GB in use. It was stopped,
and the ECO left the chain to GDS (``make top-eco`` runs it alone); the final
stage now reads the detailed route. The same trial's func step (``eco.tcl`` as committed in df50154) showed that
setup repair on the extracted route, with sizing and buffering only, takes
setup from -23.2 ps to +5.6 ps at SS with 12 resized cells and hold to
+13.0 ps at FF with 1,277 new cells (the new nets without parasitics).

Sign-off
--------

The run took 85 minutes for drc (337 of the die's 1,682 windows) and about
35 minutes for the rest. Its excerpt is ``excerpts/top_signoff_2_signoff.txt``.
Verdict: SIGNOFF FAIL, with 12 checks passed. Every FAIL came from a pending
row that no longer fails; those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, placement, coverage, bench, grid, macros,
       corners, mutants, sdc, goals
     - pass
     -
   * - gatesim, structure, routing, power, parasitics, constrained,
       exceptions
     - pass but for stale pending rows
     - rows removed; the scan stitching fix and the clean route cleared them
   * - crossings
     - open
     - four APB and core crossings of the MBIST handshake had no
       ``[[crossing]]`` entry; with a synchroniser entry for ``bist_run``,
       ``bist_done`` and ``core_alive`` and a qualified entry for
       ``bist_fail`` into ``result_fail``, a run with ``--only crossings``
       (own ``--out``) passes but for the stale row
   * - equiv, rtl
     - open
     - the partitions' ``scan_in[0]`` and ``scan_in[2]`` come from the top's
       lockup latches in the layout (16 macro inputs), and synthesis merged
       288 registers of the RTL (the symmetric halves of the same-dword
       matrices, their diagonals with the lane masks, and group_member's
       constant diagonal). With the partitions' scan inputs held low under
       ``[[inserted]]`` and those registers under ``[[retimed]]``, a run with
       ``--only rtl,equiv`` passes both but for the stale rows
   * - slack
     - open
     - setup -46.8 ps (func, SS, ``req_addr[187]`` into
       ``u_request_buffer/head_same_dword``, 68 endpoints); hold -18.3 ps
       (func, FF, ``u_serializer`` into the partitions' ``issue_compare``
       inputs, 328 endpoints); shift hold -176.1 ps at SS on
       ``u_apb/bist_run`` to ``u_mbist_control/u_run_sync/first_stage`` D,
       the functional crossing, which shift times because both trees then run
       on scan_clk; shift output hold -79.9 ps on ``pslverr`` (5 outputs)
   * - electrical
     - open
     - 640 pins over 320 ps of slew at SS, worst 2.68 ns: one TIELO in
       ``u_group`` drives the 393 buffers that synthesis put on the grouping
       stage's constant outputs
   * - clocks
     - open
     - one clock pin at 68.4 ps of slew (TT); 132 (TT) and 142 (FF) of 2,314
       port registers over 62.5 ps from the mean, worst
       ``u_return/ret_data[128]`` at 84.0 ps (FF)
   * - ir
     - open
     - static drop at the workload: VDD 2.42%, VSS 2.85% against 1.8%
   * - lvs
     - open
     - no shorts; 2,112 n-wells without a tap, all at x = 497.2 um and
       y = 215 to 256 um, inside ``u_partition_7`` at its own x = 63.5 um,
       where the partition's database has unbroken rows of ordinary cells
       and fill; no other copy is named, and the cause is not yet found
   * - drc
     - open
     - one rule: M7.W.2 (widest M7, 640 nm) on all 102 M7 straps of the grid,
       1.088 um wide since the grid was doubled; 190,141 markers in 19 rules
       that stock blocks break too are not judged
   * - levels, record
     - open
     - no top level passes yet, and no top run is recorded

Fixes for the next build, committed after this run and not yet built: the
placement stage gives every tie load a tie cell of its own (421 TIELO and 22
TIEHI on this final database, in a trial session), and the grid's M7 straps are
0.544 um wide at half the pitch (the grid stage ran without error on a
floorplan database).

Own IR check
------------

``scripts/ir_drop.sh --level atu --limit 2.25`` on this layout, with the power
table of this sign-off run (self-test passed first). At 1.25 times each load:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (top and partitions)
     - VDD
     - VSS
   * - FP32-add workload
     - 240.3 mW (215.8 mW in the partitions)
     - 24.3 mV, 3.47%
     - 29.2 mV, 4.17%
   * - March C-
     - 196.5 mW (179.9 mW in the partitions)
     - 21.0 mV, 3.00%
     - 21.1 mV, 3.01%

The limit is 2.25%. The worst drop is at the spine's west end, where the
request and return logic packs against the pins, and in the southeast corner
of ``u_partition_6`` (``images/top_ir_workload_vss_2.png``,
``images/top_ir_workload_vdd_2.png``).

make signoff
------------

The first try of ``make signoff`` built both levels (nothing to do) and
started its three tracks. The partition track passed: SIGNOFF PASS on the
partition (28 checks) and its IR check (0.279% VDD and 0.426% VSS at 1.25
times the workload, 0.269% and 0.404% at March C-, against 0.75%). In the
layout track, ``make check-top-floorplan`` ran without the partition views,
so its prerequisites wrote the top's abstract from the placed partition and
began to synthesize and place the top again, under the top's running sign-off.
That track and the top's track were stopped, the abstract was copied back
from the views (the files compared equal), and the top's sign-off was started
again by hand; that is the run above. ``make_signoff.sh`` now exports
``TOP_VIEWS`` to every make. A complete ``make signoff`` run is still open.
The top's earlier stages in ``build/atu`` were overwritten by that rebuild, so
the next ``make top-final`` starts from synthesis.

Own checks by hand
------------------

After the sign-off run, on the same final databases: ``make check-scan-top``
passed (self-test on the crossed chains first, then 16 chains, 2,395 shifts,
each chain's 256 bits out as shifted in; 2 h 9 min in all). ``make
check-flat-timing``, ``make check-slvt`` and ``make check-four-state`` were
started after it and had not finished when these records were written, so
their figures in the README and ``signoff/pending`` are still those of the
``top-signoff-1`` layout.

