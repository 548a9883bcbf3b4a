Top routing, run 1: lockup latches at the partitions, and the clk pin
=====================================================================

The first routing attempts on the routed partition's views stopped twice.
Both runs started from the clock tree of run 2 (see the top clock tree
record, run 2).

Lockup latch paths
------------------

At global route, setup repair stalled at -59 ps on a path into a partition's
scan input:

.. code-block:: text

   Startpoint: scan_lockup_12 (negative level-sensitive latch clocked by clk)
   Endpoint: u_partition_6 (rising edge-triggered flip-flop clocked by clk)
     1   72.8  117.7  104.2 1431.5 v scan_lockup_12/Q (DLLx3_ASAP7_75t_SL)
              1157.0  382.2 1813.7 v u_partition_6/scan_in[0] (atu_partition)

The partition's view times ``scan_in`` against its clock whatever
``scan_en`` is, so sign-off's func mode sees this path too. The latch opens on
the falling edge and leaves half a cycle. It had been placed at the chain's
last top flop, up to 150 um from the partition's pin, and the wire took 382 ps.

We now place each partition's lockup latch at the partition's scan input.
The long wire moves to the full-cycle path from the last flop to the latch.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Latch at the last flop
     - Latch at the pin
   * - Latch to pin, slew at the pin
     - 1,157 ps
     - 22 ps
   * - Setup WNS after the tree and repair
     - +4.5 ps
     - +87.6 ps
   * - Setup WNS at global route, before repair
     - -59.5 ps
     - -21.8 ps
   * - Setup WNS at global route, after repair
     - -15.1 ps (stopped)
     - +5.6 ps
   * - Hold WNS at global route, after repair (fast)
     - not reached
     - -9.1 ps

Global routing had no overflow in either run (30.8% of the resources used on
M2 to M7).

Detailed route stop
-------------------

Detailed routing then stopped in its first iteration, five minutes in:

.. code-block:: text

   [WARNING DRT-0422] No routing tracks pass through the center of Term clk.
   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

The clk pin sits on M7 at the south edge, off the M7 tracks, as do the APB and
scan pins, which were accessed. The only difference between clk and scan_clk,
two tracks away, is the layer range: clocks had M4 to M7, signals M2 to M7.
We tried giving clocks the signals' range, and wrote the globally routed
database before detailed routing, so that a further attempt needs no repair.
The router stopped at the same place with the same message, again in its
first iteration, so the layer range is not the cause. Its global route was also worse,
because the tree's nets could take M2 and M3:

.. list-table::
   :header-rows: 1

   * - Global route
     - Clocks on M4 to M7
     - Clocks on M2 to M7
   * - Setup WNS, slow, before repair
     - -21.8 ps
     - -51.3 ps
   * - Hold WNS, fast, before repair
     - -36.9 ps
     - -84.2 ps
   * - Setup WNS, slow, after repair
     - +5.6 ps
     - -45.7 ps
   * - Hold WNS, fast, after repair
     - -9.1 ps
     - -28.8 ps

Clocks are back on M4 to M7, and the saved global route stays in the flow. The
clk pin itself has to change. Its centre is off the M7 tracks, 128 nm from
scan_clk, and its net runs 100 um unbuffered to the core clock
mux. Moving the pin onto a track, or a few tracks further from scan_clk, is
the next step, and it belongs to the floorplan. No top run has reached
detailed routing, fill or GDS yet.
