Partition sign-off, run 2: IR drop after denser M5 straps
=========================================================

Run 1 (``partition_signoff_1.rst``) failed ``ir`` at the workload's power:

.. code-block:: text

   fail drop/VDD: 0.977 % (at most 0.6), 6.84 mV at clkbuf_leaf_0_clk_regs (25.974, 42.66)
   fail drop/VSS: 0.79043 % (at most 0.6), 5.53 mV at clkbuf_leaf_0_clk_regs (25.974, 42.93)

The project's own check (``scripts/ir_drop.sh``, 1.25 times each virus load,
partition share 0.75%) failed too: VDD 1.221% and VSS 0.989% for the FP32-add
load, VDD 1.186% and VSS 0.937% for March C-. Every worst point lay at the
north mouth of a macro channel, where about nine large clock buffers sit
between two M5 straps 5.4 um apart and draw their current through the
0.018 um M1 and M2 rails (maps ``images/ir_partition_before_*.png``).

The grid carried the fix. M5 straps now run at a 2.7 um pitch instead of
5.4 um, which halves the longest rail run from a cell to a strap. M5 carried
2% of the signal wiring, so the tracks were there. We rebuilt the partition
from the floorplan with ``make partition-final`` (the same scripts otherwise,
6 threads for placement and the tree, 8 for routing) and ran
``signoff run signoff/atu_partition.toml --only power,ir,slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - sign-off ``ir``, VDD
     - 0.977%
     - 0.223%
   * - sign-off ``ir``, VSS
     - 0.790%
     - 0.341%
   * - own check, FP32-add load x 1.25, VDD / VSS
     - 1.221% / 0.989%
     - 0.279% / 0.427%
   * - own check, March C- load x 1.25, VDD / VSS
     - 1.186% / 0.937%
     - 0.269% / 0.404%
   * - power at the workload
     - 21.51 mW
     - 21.58 mW
   * - setup slack, func, SS
     - +9.9 ps
     - -0.7 ps (2 endpoints)
   * - hold slack, FF
     - +3.5 ps
     - +3.8 ps
   * - routing DRC markers
     - 0
     - 0

The maps after the fix are ``images/ir_partition_after_*.png``. Timing did not
hold: two compaction endpoints miss by 0.7 ps in func and mbist at SS::

   fail setup/func/SS: -0.000738 ns (at least 0), capture_select[19]/QN to u_reduce/u_compact/tree_value[38]/D; 2 of 7233 endpoints miss

We have not traced why these paths lost 10.6 ps against run 1. The miss is
left for an ECO on the routed database. Not run in this
run: the other sign-off checks (the routing scripts are unchanged from run 1,
whose other checks passed).
