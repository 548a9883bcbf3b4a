Top sign-off, run 1: a whole run on an unclean layout
=====================================================

This is the top's first whole sign-off run. Its purpose was to learn every open
item, so the layout was taken to GDS although it is not clean.

Build
-----

The layout was built in ``build/atu_grid`` with the scripts of commit 11f29d5
(the doubled upper grid) and the net renaming of the hand-off stage (commit
after it), on the routed partition's views:

.. code-block:: text

   TOP_ROUTE_ITERATIONS=1 make top-final TOP_BUILD=build/atu_grid \
     TOP_VIEWS=build/atu_partition/views TOP_THREADS=10
   signoff run signoff/atu.toml -D top_build=build/atu_grid -j 8

Synthesis, placement and the clock tree gave the same figures as
``top-cts-3``. The router ran its first iteration only (28 minutes on 10
threads, 21.8 GB) and left 15,471 markers:

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - Lef58EolKeepOut
     - 5,548
   * - Recheck
     - 3,475
   * - Short
     - 3,400
   * - Lef58SpacingEndOfLine
     - 1,256
   * - Metal Spacing
     - 1,085
   * - Cut spacing, cut short, corner
     - 707

All but 138 lie in the spine (y from 100 to 190 um), and 9,574 of them in its
west 100 um, where the request buffer and the grouping stage crowd the request
pins. By layer, 8,228 are on M2, 4,071 on M3 and 1,781 on M4. Global routing
saw no overflow there, so the cause is local pin access in dense rows, not
track supply. Cell padding or a lower placement density at the spine's west
end is the next step.

.. list-table::
   :header-rows: 1

   * - Timing, func
     - Setup WNS, SS
     - Hold WNS, FF
   * - Global route, after repair
     - -17.4 ps
     - -10.1 ps
   * - Extracted, first router iteration
     - -69.4 ps
     - -7.8 ps

Scan stitching fault
--------------------

The structure check found 6,280 undriven loads, one for every top flop:

.. code-block:: text

   fail undriven: 6280 undriven nets and pins not listed under [[allow]] what = "undriven": _1_.A, u_apb._065_.A, ...

The top's scan stage gave each flop's QN a new net for the chain and so cut
the flop from its functional loads. The partition's stage reuses the
functional net, and the top's now does the same (``flow/top/scan.tcl``).
Every check that depends on the function of the final netlist (gatesim,
equiv, rtl, power, ir) fails on this layout for that reason alone, and its
timing is not the design's, since the cut nets start no paths. The top scan
shift simulation passed on it, because the chains themselves were intact.

Checks
------

Each check as the run gave it. A FAIL on antenna, placement, grid, macros and
corners came only from pending rows that no longer fail (they are removed); an
OPEN is a miss that stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, bench, coverage, sdc
     - pass
     -
   * - antenna, placement, grid, macros, corners
     - pass but for stale pending rows
     - rows removed
   * - structure
     - open
     - 6,280 undriven loads (the scan fault); 17 lockup latches, 29 constant
       outputs and 65 unread inputs not yet listed under ``[[allow]]``
   * - crossings
     - open
     - the two reset synchronizers had no ``[[crossing]]`` entry
   * - gatesim, equiv, rtl, power, ir
     - open
     - the final netlist with cut flop outputs fails the bench
   * - slack
     - open
     - setup -50.4 ps (func, SS), hold -15.7 ps (func, FF), pready output
       hold -125.9 ps (shift, SS)
   * - parasitics
     - open
     - 10 of 47,066 loaded nets without full parasitics
   * - electrical
     - open
     - 478 pins over the slew limit at SS
   * - clocks
     - open
     - 9 clock pins over 60 ps at TT (worst 174.7 ps); one port register
       68.3 ps from the mean at FF
   * - exceptions
     - fail
     - 2 of 19 exceptions match no path once the flop outputs are cut
   * - constrained
     - fail
     - 14,239 endpoints unconstrained, for the same reason
   * - lvs
     - open
     - 1,352 shorts; 2,112 n-wells reported without a tap near x = 497.2 um
   * - routing
     - open
     - 32 of 36 rule items fail, as the router's 15,471 markers predict
   * - mutants
     - pass
     -
   * - drc
     - not finished
     - 66 of 337 windows in 31 minutes on 8 cores; the run was stopped there,
       so it has no verdict, and levels and record were not reached

The drc check splits the top into 337 windows and would have needed about
two and a half hours. At a top, drc takes most of a sign-off run, so later
runs leave it out (``--only``) until the rest passes. The excerpt of the run
is in ``excerpts/top_signoff_1_signoff.txt``.

Next
----

- Rebuild the top from the scan stage with the stitching fix, then a clean
  route.
- Padding at the spine's west end, judged by the router's first iteration.
- The clock's insertion delay, as in the clock tree record, run 3.
