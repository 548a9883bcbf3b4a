Partition routing, run 1: first routed trial
============================================

We routed the clock tree database of ``atu_partition`` with ``TREE_INPUTS`` =
4 (40,081 cells after repair, 56.9% utilization) to try the routing stage
before the sizing parameter moved to 2. The stage failed twice before the
router started:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The filler placer matches each gap's implant, so fill must be offered in every
Vt that the netlist uses (LVT, RVT and SLVT), not in LVT alone. The router now
takes its layers from ``set_routing_layers`` only.

Routing then completed cleanly. The router went from 17,914 markers after its
first pass to 0 after its fifth, in 30 minutes on 8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17914.
   [INFO DRT-0199]   Number of violations = 3776.
   [INFO DRT-0199]   Number of violations = 2952.
   [INFO DRT-0199]   Number of violations = 178.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 281833 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - Global route, before repair
     - -93.4 ps
     - -4.4 ps
   * - Global route, after repair
     - -8.7 ps
     - -1.0 ps
   * - Extracted, flow constraints
     - -12.4 ps
     - -2.2 ps
   * - Extracted, functional mode
     - -0.9 ps
     - -2.2 ps

The flow's worst paths are not functional. The flow constraints leave
``scan_en`` free with the 700 ps input budget, so the scan enable tree to
every SE pin is timed against the 1.25 ns core clock. No sign-off mode does
that, since the functional modes hold ``scan_en`` at 0 and shift runs at
10 ns. Repair cannot close that tree (six buffer levels after 700 ps, and a
56 ps setup time at SE), and the functional forwarding path
(``integer_result_q``) was left 0.9 ps short. The hold misses were two scan
shift paths at FF.

Both kinds of miss came from the steps after the last repair. The global
route's estimate was up to 10 ps optimistic, and legalization after repair
took a further 1 ps of hold. We raised the repair margins from 10 to 20 ps
for setup and from 5 to 10 ps for hold. Port registers were within 29.6 ps of
the mean clock arrival after extraction, against 16.5 ps in the tree's own
estimate, which leaves little room under a 30 ps bound.

The hand-off stage (database, DEF, netlist, SPEF, GDS, abstract and the three
Liberty views) was tried on this database and ran through. Sign-off was not
run on it.
