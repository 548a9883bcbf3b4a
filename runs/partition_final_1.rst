Partition hand-off, run 1: setup and slew closed by Vt swap
===========================================================

Routing twice left the partition a little short of sign-off, each time on a
single endpoint or pin that the global route's estimate had passed:

.. code-block:: text

   fail setup/func/SS: -0.001872 ns (at least 0), u_bank_1/macro_wd[5]$_DFFE_PP_/QN to u_bank_1/u_op_unit/u_fp_add/leading_q[1]$_DFF_P_/D; 1 of 7233 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_reduce/u_compact/_4081_/A1 0.32 ns (at most 0.32)

The first came from the database with 5.4 um M5 straps, the second from the
rebuild with 2.7 um straps, whose setup had 12 ps to spare.

Cause
-----

The setup path starts at a macro write-data flop in the channel. Hold repair
had put an HB4xp67 on that flop's output ahead of the split between the macro
pin and the FP adder, so the adder's path carries the 110 ps of the hold
buffer at SS. Behind it an INVx1 drove 15.6 fF with a 197 ps slew. At global
route the path met the 20 ps setup margin. After routing it was 1.9 ps short.

The slew was an INVx1 driving two AO222x2 across the compaction logic, 0.03 ps
over the library's 320 ps at SS after extraction.

Neither needs new wiring. The Vt flavours of an ASAP7 cell share their layout
except for the implant layers, so a cell can change flavour on the routed
database without moving a wire.

Fix
---

The hand-off stage now reads the routing stage's SPEF and, before it writes
the database, swaps to SLVT every logic cell on a path with less than 5 ps of
setup slack and the driver of every pin over its slew limit. It then checks
that no slew limit is broken and hold has not become worse, and extracts again
for the hand-off SPEF and its report. Extraction comes after the database is
written, because it drops the router's patches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the swap
     - After
   * - 5.4 um straps: setup, func, SS
     - -1.9 ps
     - +20.4 ps (23 cells)
   * - 2.7 um straps: setup, func, SS
     - +12.4 ps
     - +12.4 ps
   * - 2.7 um straps: setup, flow constraints, SS
     - +0.5 ps
     - +0.7 ps (17 cells)
   * - 2.7 um straps: pins over the slew limit
     - 1
     - 0 (1 cell)
   * - 2.7 um straps: hold, FF
     - +5.9 ps
     - +5.9 ps
   * - 2.7 um straps: SLVT cells
     - 587 (2.0%)
     - 605 (2.0%)

The flow constraints time the scan enable tree at the core clock, and its
paths, already all SLVT, stay at +0.7 ps. They are not a sign-off path.

Sign-off on the swapped database passed every check it judges. Two rows
remain for the pending list and the run table, not for the layout:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 230 s
           fail pending/*: nothing fails under the pending row atu_partition:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL atu_partition (not signed off): 26 passed; failed: slack; open: record

Its figures: setup +12.4 ps (func, SS), hold +5.9 ps (FF, every mode), clock
skew 40 ps, port registers within 23.2 ps of the mean arrival, latency 203 ps
(SS), IR drop 0.341%, 29,859 cells at 57.8% utilization, 0 router and 0 DRC
markers.
