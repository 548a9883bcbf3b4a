Partition hand-off, run 2: rebuilt from a clean folder and signed off
=====================================================================

The build folder was lost with the machine, so ``make partition-final``
rebuilt the partition from RTL in an empty folder, with the scripts of commit
cd53ec9 and the clock latency report that the views now carry. It took 79
minutes on 6 threads (8 for detailed routing). The final stage swapped 15
cells to SLVT. Detailed routing ended with 0 markers.

A whole run with ``--record`` wrote ``runs/signoff.csv``. Every check passed
but ``record``, which failed only because the pending row for ``record`` was
still listed. With the row removed, the next whole run gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 219 s
   PASS  clocks       15 of 15 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1008 s
   SIGNOFF PASS atu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (fd5ba1e)
     - Run 2 (rebuilt)
   * - Setup, func, SS
     - +12.4 ps
     - +6.1 ps
   * - Hold, FF
     - +5.9 ps
     - +5.9 ps
   * - Clock skew, latency (SS)
     - 40 ps, 203 ps
     - 41.5 ps, 203 ps
   * - IR drop at the workload
     - 0.341%
     - 0.340%
   * - Routed cells, utilization
     - 29,868, 57.8%
     - 29,849, 57.8%
   * - Workload power
     - not read
     - 21.58 mW

The rebuild is not bit-identical to run 1, although the scripts are the same
apart from the views. Setup came out 6 ps lower, still above zero. The
partition's views give the top a mean late clock latency of 176.7 ps at SS and
139.1 ps at FF (no derate), from ``atu_partition_CORNER_latency.txt``.

The whole excerpt is in ``excerpts/partition_final_2_signoff.txt``.
