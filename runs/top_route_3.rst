Top routing, run 3: placement for the detailed router, and a hold ECO
=====================================================================

Runs of the top's placement, clock tree and global route after the scan
stitching fix (commit 1183e31), judged at global route before any detailed
routing. The partition entered as its signed-off views (``partition-final-2``).
Each stage ran with 10 threads, except where noted.

Why
---

The router's first iteration on the ``top-signoff-1`` layout left 9,574 of its
15,471 markers in the spine's west 100 um, on M2 and M3, where the units that
meet the request and return pins were packed at a placement density of 0.5
with one site of padding. Global routing there had no overflow, so the markers
came from local pin access among the cells.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Global-route adjustment
     - Global route
     - Before repair (placement slack +124 ps at 0.35)
   * - density 0.35, padding 2
     - M2 0.5, M3 0.4, others 0.25
     - overflow after 6 extra iterations; stopped
     - not reached
   * - density 0.35, padding 2
     - M2 0.35, M3 0.3, others 0.25
     - overflow after 9 extra iterations; stopped
     - not reached
   * - density 0.35, padding 2
     - 0.25 on every layer
     - overflow after 42 extra iterations; a separate run with 10 iterations
       left 41 units in nine gcells at the mouth of the channel between
       ``u_partition_1`` and ``u_partition_3``, all on ``result_data`` nets
     - not reached
   * - density 0.35, padding 2, blockages at the channel mouths
     - 0.25
     - 20 iterations, 9 units of overflow left
     - setup -361.7 ps (SS), hold -253.9 ps (FF)

At a density of 0.35 the spine's cells spread over its west half, and the
global route's wires grew slow: a BUFx5 in a path to
``u_partition_6/issue_compare[116]`` took 554 ps at SS, and a leaf buffer of
the register tree 189 ps at FF. Which layers those wires took was not read. The
packed placement of ``top-signoff-1`` had read -22.9 ps setup and -24.4 ps
hold at the same point. The spread was therefore given up: the next run keeps
the density at 0.5 and widens the padding to two sites, so that pin access
gets room at about the same footprint, and keeps the mouth blockages.

Packed placement with two sites of padding (commit b3c23a9)
------------------------------------------------------------

.. image:: images/top_place_3.png

The placed top (supply nets hidden): the units that meet the request and
return pins fill the spine's west 150 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Notes
   * - Placement (ideal clocks)
     - +112.4 ps
     - not timed
     - 33,321 top cells, 8.9% of the rows; congestion estimate 5 units of
       overflow after two iterations
   * - Clock tree, before repair
     - -117.9 ps
     - -108.5 ps
     - group means 672 to 693 ps at SS
   * - Clock tree, after repair
     - +28.7 ps
     - +6.4 ps
     - 7,928 hold buffers (7,977 endpoints); the default cap of 20% of the
       cells had stopped the first try (RSZ-0060), so the cap is 40%. The
       hold buffers' chains end on 3,873 scan inputs (SI), 1,262 flop data
       inputs and about 3,700 gate inputs.
   * - Global route, before repair
     - -68.7 ps
     - -64.4 ps
     - no overflow
   * - Global route, after repair
     - +8.8 ps
     - +2.4 ps
     - 277 hold buffers; no overflow

Detailed routing started from this global route, with 10 threads and no
iteration limit:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 2977 violations.
       Completing 50% with 6528 violations.
       Completing 100% with 11022 violations.
   [INFO DRT-0199]   Number of violations = 14204.
   [INFO DRT-0267] cpu time = 04:53:28, elapsed time = 00:34:49, memory = 17616.45 (MB), peak = 22035.41 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 11315 violations.
       Completing 50% with 7777 violations.
       Completing 100% with 1913 violations.
   [INFO DRT-0199]   Number of violations = 2197.
   [INFO DRT-0267] cpu time = 06:40:28, elapsed time = 00:47:39, memory = 19040.82 (MB), peak = 22843.10 (MB)

After the second iteration, 2,197 violations remained, again mostly on M2
(end-of-line keep-outs 621, shorts 185, rechecks 156) and M3 (189, 55, 116).

The first iteration's 14,204 violations (after its rechecks) were nearly all on
M2 and M3: end-of-line keep-outs (3,438 on M2, 1,092 on M3), shorts (1,807 and
823) and rechecks (1,411 and 1,129). The wider padding did not lower them: the
first run at one site of padding had 11,085 at the same point
(``runs/top_route_2.rst``). The wire tells why: of 1,986 mm, M2 carries 516 mm
and M3 560 mm, against 158 mm on M6 and 4 mm on M7: more than half of the
wire is on the layers that the cells need for pin access. Global routing's
usage was 44.9% on M2, 43.1% on M4 and 20.0% on M6.

A trial global route from the same clock tree with larger reductions on M2
(0.5) and M3 (0.4), run beside the detailed router with 3 threads, ended its
20 extra iterations with 22 units of overflow. It moved wire off M2 (379 of
2,198 mm in the global route) onto M4 to M6, but read setup -153.9 ps (SS)
and hold -128.0 ps (FF) before repair, against -68.7 and -64.4 ps at 0.25.

Open
----

- A clean detailed route. The third iteration was still running when this
  record was written, and the run ends with the session that started it, so
  no routed database of this placement exists yet. The router converges
  (14,204, then 2,197 violations), at 35 and 48 minutes for the first two
  iterations on 10 threads.
- Layer assignment: the spine's long wires belong on M4 to M7. Larger M2 and M3
  reductions did not converge in global routing, on either placement; the next
  trials are non-default layer ranges for the bus nets (M4 to M7) and
  resistance-aware global routing.
- The ECO and the final stage have not yet run on this layout.

Clock tree
----------

With the first trunk buffer placed beside the core clock mux, which had driven
95 um of wire with 143 ps of slew, the partitions' clock pins arrive 49 ps
earlier at SS (548 to 499 ps with placement parasitics), and every group mean
moves alike (731 to 682 ps for the ungated registers).

Hold ECO
--------

A scripted ECO (``flow/top/eco.tcl``) now follows detailed routing: hold repair
on the extracted route in shift mode and then in func mode, each in a session
of its own, legalizing only the new cells, with an output hold margin of 100 ps
in shift; then an incremental route of the changed nets. Tried on the
``top-signoff-1`` database, the shift step added 887 cells and brought
``pready``'s shift hold to +121.5 ps in the stage's own timing (sign-off had
read -125.9 ps).
