Top clock tree, run 2: slew at the outer partitions' clock pins
===============================================================

After the first tree on the routed partition's views, setup and hold were
nearly met, but the four outer partitions took their clock with 300 ps of
slew at the slow corner:

.. code-block:: text

   u_partition_0/clk 309.494080
   u_partition_2/clk 69.464012
   u_partition_6/clk 304.880646

Cause
-----

The tree builder put the eight partitions and the five clock gates on one
macro branch from the die centre. Its last buffer, near the centre, drives
the outer partitions in columns 0 and 3 over 150 um of wire with no repeater.
``-repair_clock_nets`` did not act, because the library's own slew limit is
larger than 300 ps.

Fix
---

We tried ``repair_clock_nets`` after the tree first. It buffers every long
clock net, the leaves too, and the skew grew:

.. list-table::
   :header-rows: 1

   * - ``-max_wire_length``
     - Repeaters
     - Worst pin slew
     - Register skew
   * - none
     - 0
     - 309 ps
     - 219 ps
   * - 60 um
     - 36
     - 85 ps
     - 267 ps
   * - 40 um
     - not counted
     - not read
     - 426 ps

The script now places repeaters only on the partitions' own clock wires,
evenly spaced from the driver to the pin at 40 um (three a wire for the outer
partitions, none for the inner ones). A trial at 50 um left 76 ps.

.. list-table::
   :header-rows: 1

   * - Figure (after repair and detailed placement)
     - Run 1
     - Run 2
   * - Worst clock pin slew, either corner
     - 309.5 ps
     - 61.4 ps
   * - Partition pin arrival, slow, late
     - 584 to 670 ps
     - 576 to 664 ps
   * - Register skew, slow
     - 219 ps
     - 219 ps
   * - Setup WNS, slow
     - +11.6 ps
     - +4.5 ps
   * - Hold WNS, fast
     - -1.2 ps
     - +6.2 ps

The 61 ps is the larger of the slow and fast corners, and the typical corner
was not loaded.
