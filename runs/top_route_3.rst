Top routing, run 3: placement for the detailed router, and a hold ECO
=====================================================================

Runs of the top's placement, clock tree and global route after the scan
stitching fix (commit 1183e31), judged at global route before any detailed
routing. The partition entered as its signed-off views (``partition-final-2``).
Each stage ran with 10 threads, except where noted. The four trials below ran
from the working tree between commits 49bc98a and b3c23a9: the spread
placement with 0.25 on every layer is the flow of commit eaa9588, the other
three are that flow with the adjustment or the blockages edited in, never
committed in that form. The packed run is the flow of commit c916dae.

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

Packed placement with two sites of padding (flow of commit c916dae)
--------------------------------------------------------------------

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

In this run global routing was allowed to go on with up to 100 units of
overflow; it ended with none. The flow now stops at any overflow instead (the
tool's own stop), since the bounded check read the congestion report, which
global routing does not write when there is no overflow.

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
The router then converged:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1390.
   [INFO DRT-0267] cpu time = 02:00:03, elapsed time = 00:13:59, memory = 18338.84 (MB), peak = 22843.10 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:14:35, elapsed time = 01:42:31, memory = 18023.69 (MB), peak = 22843.10 (MB)

The top routes clean in 1 h 43 min on 10 threads (``route/5_route.odb``, no
DRC markers):

.. image:: images/top_route_3.png

Extracted in the stage itself (func, scan_en free):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow
     - -23.2 ps
     - -231.2 ps
     - -18.5 ps
     - -259.2 ps
   * - fast
     - +227.3 ps
     - 0
     - -19.9 ps
     - -301.9 ps

The worst setup paths run from ``u_group/staged_mask[9]`` to
``u_serializer/pending_next[5]`` (-23.2 ps) and from ``req_addr`` inputs to
``u_request_buffer/head_same_dword`` (-22.5 and -20.4 ps). The routed wire is
513 mm on M2, 559 on M3, 506 on M4, 244 on M5, 159 on M6 and 4 on M7.

Hold ECO on the clean route
---------------------------

The route's report is excerpted in ``excerpts/top_route_3_route.txt``.
``flow/top/eco.tcl`` then ran on it (excerpt in
``excerpts/top_route_3_eco.txt``):

- shift: hold -17.0 ps (SS) and -12.9 ps (FF) before repair; 175 cells from
  hold repair and 498 delay cells ahead of output buffers for the 100 ps output
  margin (pready, pslverr, prdata[2:0], and most of ret_*); +32.5 ps (SS) and
  +15.0 ps (FF) after, with the new nets unextracted.
- func: hold -18.5 ps (SS) and -19.9 ps (FF) before repair, 1,276 cells, then
  +16.3 and +15.0 ps; setup stays -23.2 ps at SS, since the ECO repairs hold
  only.
- route: 1,949 new cells and 3,707 nets to route again; the incremental
  detailed route was stopped unfinished at the end of the session. That step
  put fill in after its detailed route, where the decap cells' M1 shapes were
  not seen by the router; the fill now goes in before it, as in the routing
  stage, so no layout was made with that fault.

Open
----

- The ECO's incremental route, the final stage and GDS, then a whole sign-off
  run of the top. The routed database ``route/5_route.odb`` of this run was
  built by the flow at commit c916dae; later commits change comments and move
  the corners' library reading into one file, so make reruns the stages from
  placement on.
- Setup at SS: -23.2 ps extracted. A setup repair on the extracted route
  belongs in the ECO beside the hold repair.
- The output margin of 100 ps in shift put 498 delay cells on the outputs; a
  margin that follows the difference between the stage's and sign-off's
  reference registers would need fewer.
- Layer assignment: M2 and M3 carry more than half of the wire. Larger M2 and
  M3 reductions did not converge in global routing, on either placement; the
  next trials are non-default layer ranges for the spine's long nets (M4 to
  M7) and resistance-aware global routing.
