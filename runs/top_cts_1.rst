Top clock tree, run 1: own trunk against the stock tree
=======================================================

The core clock enters at the southwest corner and reaches the core clock mux
at the spine's west end. We compared two ways of building the tree below the
mux on the same scan database:

* the stock ``clock_tree_synthesis``, rooted at the mux output
* a trunk of five or six BUFx24 along the spine's centre line to the die
  centre, and the tree builder run with ``-clk_nets`` on the trunk's tap, the
  APB clock and the outputs of the five clock gates

Both runs were made on the first scan database, which was placed with the
partition's placed abstract (140 x 101 um), before the routed views existed.
An early version of the script read two releases of one fast-corner library,
so the comparison is made at the slow corner.

Result
------

The stock tree sent the partitions' clock pins out first, at 426 ps, and its
registers up to 825 ps. Setup repair could not close the gap:

.. code-block:: text

   Clock clk
    426.45         network latency u_partition_0/clk
            825.07 network latency u_serializer/issue_select[130]$_DFF_P_/CLK
            398.62 skew

The trunk halved the skew, and repair then came within 36 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Stock tree
     - Own trunk
   * - Register latency, min to max
     - 426 to 825 ps
     - 574 to 773 ps
   * - Skew at the registers
     - 399 ps
     - 199 ps
   * - Setup WNS after the tree
     - -355.3 ps
     - -69.1 ps
   * - Setup WNS after repair
     - -325.3 ps
     - -35.9 ps
   * - Hold buffers
     - 6,300
     - 5,485

We kept the trunk. On the routed partition's views (127 x 92.6 um) the same
script gave +11.6 ps of setup at the slow corner and -1.2 ps of hold at the
fast one after repair.

Open points
-----------

* The clock gates' branches are built apart from the register tree, so the
  gated registers lag by up to 200 ps. The trunk removes only the east-west
  imbalance.
* Most hold buffers are on the scan shift paths (SI), which the flow times
  in func mode with ``scan_en`` free. They fit easily, since the spine's rows
  are under 10% full.
