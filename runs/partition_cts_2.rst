Partition clock tree, run 2: clock leaves at the channel mouths
===============================================================

The first sign-off run of the routed partition (``partition_signoff_1.rst``)
failed the IR drop check at the north mouth of both macro channels:

.. code-block:: text

   fail drop/VDD: 0.977 % (at most 0.6), 6.84 mV at clkbuf_leaf_0_clk_regs (25.974, 42.66)
   fail drop/VSS: 0.79043 % (at most 0.6), 5.53 mV at clkbuf_leaf_0_clk_regs (25.974, 42.93)

Cause
-----

Five clock leaf buffers (BUFx16f) and five of the tree builder's dummy loads
stood within 2 um of each other at the west channel's mouth, and a similar
group at the east one. Each of those leaves clocked only channel flops (15 to
20 each), so it belonged in the channel. The channel groups take a new cell
only when every load of its output lies in the channel, and every leaf also
drove a dummy load, a new cell outside any group. The leaves stayed out of the
fence, and legalization pushed them to the nearest free rows, all at the
mouth, between two M5 straps 5.4 um apart.

Fix
---

Dummy loads drive nothing. The channel groups now pass over them when they
judge a cell's loads, and put each in its driver's group afterwards. Each
channel took 14 more cells (119 and 112 in all, 30% of its rows), and the
leaves stayed beside their flops.

We also tried moving every cell of the tree beside the nearest M5 strap over
its row. It changed nothing at the worst point. A macro's own clock buffer
starts at the macro's pin, which lies outside every row, so it was not moved,
and legalization put it at the east end of the channel rows as before. That
step was dropped.

.. list-table::
   :header-rows: 1

   * - Sign-off ``ir`` (5.4 um M5 pitch)
     - Run 1
     - Leaves in the channels
   * - VDD
     - 0.977%, at ``clkbuf_leaf_0_clk_regs``
     - 0.626%, at ``u_sram_0_1/u_macro_clock_buffer``
   * - VSS
     - 0.790%, at ``clkbuf_leaf_0_clk_regs``
     - 0.739%, at ``u_sram_1_1/u_macro_clock_buffer``
   * - Setup, func, SS
     - +9.9 ps
     - +13.6 ps
   * - Hold, FF
     - +3.5 ps
     - +5.6 ps

The rest of the drop sits at the east end of each channel's rows, among the
macro clock buffer and the hold buffers of the macro inputs, up to 4 um from
the one M5 strap pair over those rows. The grid closed it: with the M5 straps
at 2.7 um the drop is 0.223% (VDD) and 0.341% (VSS), as
``partition_signoff_2.rst`` records.
