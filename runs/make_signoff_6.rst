Both levels, run 6 of make signoff: a rebuild from an empty folder that stopped
================================================================================

One ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit d7d7c53, with
an empty build folder, checked that ``make`` rebuilds the layouts of runs
``make-signoff-5`` and ``top-signoff-8`` from committed files. It started at
15:56. The partition track finished its GDS and views at 16:40, and the top's
routing stage stopped at 16:42:

::

    [INFO GRT-0014] Routed nets: 48467
    [ERROR EST-0104] inconsistent parasitics state
    Error: route.tcl, 76 EST-0104

Global routing itself had ended without overflow (31.55% of the resources in
use, no layer over). The error came from ``repair_design`` right after it.

Two causes
----------

**The rebuilt partition was not the one in the build.** Its synthesis and
scan databases were byte-identical to the build's, but the floorplan database
was not. In the DEF, the only difference lay in the fence groups
``channel_bank0`` and ``channel_bank1``, which held the same cells in another
order. The floorplan stage walks back from each macro's inputs and sorted the
nets of each step with ``lsort -unique`` on their object handles, whose values
change from run to run. The placer follows the group order, so the placements
differed (504 lines of the placed DEF), and so did every later database, the
partition's timing views and the top from its placement on. The top's
synthesis, floorplan and grid databases were identical.

**The top's routing stage depended on a clock pin buffer.** On the build's
layout one register clock pin was over 50 ps of slew at the routing stage's
start and got a buffer (``insert_buffer``). On the rebuilt layout none was,
so no resizer edit followed the placement estimate of parasitics. The
wide-net clones that follow are database edits, and after global routing
``repair_design`` found the estimate inconsistent.

Fixes (commit 6197a5f)
----------------------

- The floorplan stage takes the nets in name order. Two runs of the floorplan,
  grid and placement stages from the same scan database then wrote
  byte-identical ``2_2_floorplan.odb``, ``2_3_pdn.odb`` and ``3_place.odb``
  files (6 threads each).
- The routing stage estimates parasitics again after the clones' detailed
  placement. The rebuilt layout's stage, run to ``repair_design`` from its
  shift-hold database, stopped on EST-0104 as written and passed with the
  added line (843 buffers inserted in 655 nets).

Not run: the stages after ``repair_design`` on this layout. The next run of
``make signoff`` starts again from an empty folder.
