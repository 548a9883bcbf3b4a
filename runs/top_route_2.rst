Top routing, run 2: detailed routing on the new clock tree
==========================================================

The clk pin now sits on an M7 track, ten tracks from scan_clk, and detailed
routing passed the place where run 1 stopped (DRT-0255). The run started from
the clock tree of run 3 (``runs/top_cts_3.rst``).

Global route
------------

The routing stage first gave the 18 clock pins with more than 50 ps of slew a
buffer each. Global routing had no overflow, with 30.9% of the resources used
on M2 to M7 and 2,092 mm of wire.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS, SS
     - Hold WNS, FF
     - Hold TNS, FF
   * - Before repair
     - -22.9 ps
     - -24.4 ps
     - -1,705.6 ps
   * - After repair
     - +5.9 ps
     - -10.2 ps
     - -15.6 ps

Hold repair stopped 10 ps short at FF, on endpoints whose setup it would
otherwise break. That is left for an ECO on the routed database.

Detailed route
--------------

The first iteration of the router took 42 minutes on 6 threads and 22 GB, and
ended with 11,085 violations:

.. code-block:: text

       Completing 10% with 2936 violations.
       Completing 40% with 5985 violations.
       Completing 70% with 8998 violations.
       Completing 100% with 11085 violations.
   [INFO DRT-0267] cpu time = 03:57:08, elapsed time = 00:41:46, memory = 19708.99 (MB), peak = 22038.23 (MB)

The second iteration reached 20% (10,912 violations) in 13 minutes. At that
rate a clean route would take several hours, longer than the time left for a
whole sign-off run of the top in this round of work, so the run was stopped.
The violations come in steps, at 10%, 40%, 70% and 90% of the die's worker
rows, which points at a few bands (the spine's pin rows and the partitions'
pin edges are the suspects) rather than at general congestion. The router's
marker file was not written, so the bands are not yet confirmed.

Next
----

The top with the denser grid (see the top IR record) was routed with the
first iteration only, to give a whole sign-off run on a layout that is not yet
clean. The router's own report of that run names the violations.
