Partition clock tree, run 1: hold repair on the issue inputs
=============================================================

The first clock tree run on ``atu_partition`` (``TREE_INPUTS`` = 4, 37,810
cells placed) stopped in detailed placement after hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4143 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7628 hold buffers.
   [ERROR DPL-0017] cannot place instance u_bank_0/hold10532.

Before repair the tree itself was sound. With the clock wires estimated on M5,
the registers' mean arrival was 207 ps at SS and 129 ps at FF, every register
lay within 29 ps of it, and the port registers within 17 ps. Hold was the
problem, at -39.9 ps (SS) and -35.7 ps (FF), with 32.5 ns of negative slack.

Cause
-----

Of the 1,585 failing endpoints at FF, 1,221 were issue inputs arriving at
their capture registers. An input's minimum delay is 0 from the register
nearest the mean clock arrival. That register's clock is taken early and the
capture register's late, so the 5% OCV on both clock paths costs about 16 ps
at FF and 21 ps at SS. With 10 ps of uncertainty and the flop's 5 ps hold time
this is more than the input buffer gives (11 ps at FF), and a capture register
later than the mean loses the difference as well. Every issue input therefore
needs 20 to 40 ps of delay. The rest were scan shift paths and a few macro
inputs.

Two settings made the repair larger than the problem:

* a hold margin of 15 ps, which asked for 15 ps more on every input
* the platform's bar on ``*xp*`` cells, which also bars the delay cells, so
  that repair chained three to five BUFx2 (about 10 ps each at FF) per input

The 7,628 buffers crowded the rows at the pin edge, and one of them could not
be legalized within the 60 um that the channel fences need.

Fix
---

We lowered the hold margin to 5 ps and freed the ``HB*xp67`` delay cells for
hold repair alone (HB4xp67 gives about 30 ps at FF). They are barred again
straight after it, so no other repair uses them. The run then placed legally.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - After the fix
   * - Hold buffers
     - 7,628 (BUFx2)
     - 1,591 (HB4xp67)
   * - Area added by hold repair
     - 7.1%
     - 2.1%
   * - Detailed placement
     - DPL-0017
     - legal, largest move 23 um
   * - Setup WNS at SS after placement
     - not reached
     - +0.8 ps
   * - Hold WNS at FF after placement
     - not reached
     - -1.0 ps

The 1 ps hold miss left by legalization is repaired again at global route. A
routed trial of the fixed flow lost up to 10 ps of setup and hold between the
global route's estimate and extraction, so the margins were later raised to
20 ps (setup) and 10 ps (hold).
