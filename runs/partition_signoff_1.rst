Partition sign-off, run 1: first routed partition
=================================================

This was the first run of ``signoff run signoff/atu_partition.toml`` on a
routed ``atu_partition``, built by ``make partition-final`` with
``TREE_INPUTS`` = 2 (25,859 cells synthesized, 29,868 placed, 57.8%
utilization). Timing, layout and the decks passed. Five checks failed:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 74 s
           fail outputs: 4 of 535 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           fail registers: 3468 of 3468 registers' next states differ from the synthesised netlist: ...
   FAIL  rtl          4 of 6 items passed, 366 s
   FAIL  ir           0 of 2 items passed, 559 s
           fail drop/VDD: 0.977 % (at most 0.6), 6.84 mV at clkbuf_leaf_0_clk_regs (25.974, 42.66)
           fail drop/VSS: 0.79043 % (at most 0.6), 5.53 mV at clkbuf_leaf_0_clk_regs (25.974, 42.93)
   FAIL  gatesim      22 of 24 items passed, 569 s
           fail synth/test=mbist_fault,...: BENCH FAIL mbist_fault: memory BIST missed the injected fault
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL atu_partition (not signed off): 23 passed; failed: gatesim, equiv, rtl, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow's own report
   * - Setup slack, func, SS
     - 9.9 ps
     - 9.9 ps
   * - Hold slack, func, FF
     - 3.5 ps
     - 3.5 ps
   * - Port registers from the mean arrival
     - 23.8 ps
     - 23.8 ps (FF)
   * - Clock skew
     - 43 ps
     -
   * - Clock latency (SS)
     - 202 ps
     - 202 ps (mean)
   * - Router violations, DRC
     - 0, 0
     - 0
   * - Power
     - 21.5 mW
     -

The flow's extracted timing, read with the SPEF once per corner, equalled
sign-off's to the tenth of a picosecond.

Causes
------

* ``equiv`` and ``rtl`` compare in functional mode, and every register's next
  state differs because the scan flops and chains are added after synthesis.
  The configuration needs an ``[[inserted]]`` entry that holds ``scan_en`` at
  0 and names the ``scan_in`` and ``scan_out`` ports.
* ``ir``: the drop is confined to the mouths of the two macro channels
  (x = 24 to 26 um and 106 to 108 um, at the row above the macros). There five
  clock leaf buffers and their dummy loads stood within 2 um of each other, on
  M2 rails up to 4 um from the nearest M5 strap. Elsewhere the drop stays under
  0.4%. Each of those leaves clocks only channel flops, but its dummy load was
  counted as a load outside the channel, so the leaf never joined the channel's
  group, and legalization pushed it out of the fence to the nearest free row.
* ``gatesim`` failed the same way on the synthesized netlist as on the final
  one. The fault test's instance path did not match the flattened netlists'
  names, so no fault was injected.
* ``record`` wants a row of ``runs/signoff.csv`` from a run with ``--record``.

Fixes
-----

The first and third are not layout faults. The sign-off configuration now
holds ``scan_en`` at 0 in an ``[[inserted]]`` entry, and the macro model takes
the fault path in parts. For the drop, the channel groups now pass over dummy
loads when they judge a new cell's loads, and put each dummy load in its
driver's group. The result is in the second clock tree record.
