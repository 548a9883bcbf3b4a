Top power grid, run 2: M8 and M9 under the toggling virus
=========================================================

Sign-off's ir check of run ``make-signoff-8`` read VSS 2.024% (14.2 mV)
against 1.8% under the FP32-add virus with every operand bit toggling, at
the hold cells of the request inputs, 5.5 um from the die's west edge at
y = 122.9 um. The own check at 1.25 times the load read 2.529% against
2.25% at the same cells. This run changes only the grid of that run's final
database and measures it with the own check.

Where the drop is
-----------------

Along y = 122.9 um the drop falls evenly from 14.2 mV at the west edge to
5.2 mV under the VSS bump at (64.44, 119.72) um, and along x = 5 um from
14.2 mV to 3.6 mV at the VSS bump row at y = 169.72 um. The VDD bump at
(14.44, 119.72) um stands over the hot cells, so VDD is not the issue there.
The gradient over 50 to 60 um is lateral, in M7 and above, toward the VSS
bumps. At a quarter of the bump pitch, each net has 12.8% of M8 and M9.
Neither layer carries signals, since the top routes to M7.

Method
------

- Grids: the top's ``pdn.tcl`` run on a copy of the final database of run
  ``make-signoff-8`` with its VDD and VSS special wires and bump pins
  removed, one variant at a time.
- Drop: ``scripts/ir_drop.sh --level atu --limit 2.25`` on each copy, with
  that run's sign-off power table.
- The unchanged ``pdn.tcl`` on the copy (O) reproduced the own check of
  ``make-signoff-8`` to the 0.1 mV, so the method rebuilds the grid exactly.

Results
-------

Worst drop at 1.25 times each load, against 2.25%:

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 and M9 straps
     - FP32-add VDD
     - FP32-add VSS
     - March C- VDD
     - March C- VSS
   * - O (make-signoff-8)
     - pairs at 12.5 um, 1.6 um wide
     - 1.686%
     - 2.529%
     - 1.529%
     - 1.714%
   * - A
     - VDD and VSS alternating every 3.125 um, 1.6 um wide
     - 1.190%
     - 1.629%
     - 1.064%
     - 1.104%
   * - B
     - as A, 1.9 um wide
     - 1.141%
     - 1.500%
     - 0.981%
     - 1.019%

A took the VSS drop at the west end from 17.7 mV to 11.4 mV. Its worst VSS
point is still at the west edge (``clock_trunk_0`` at (15.7, 101.3) um).
Maps of the FP32-add VSS drop are in ``images/top_grid_2_before_workload_vss.png``
and ``images/top_grid_2_after_workload_vss.png``, each on its own scale.

Choice
------

A is the grid of the next build. B gains 0.13 points more but
stands 0.1 um from the deck's widest M8 and M9 (2 um), and A already leaves
0.6 points of margin. The 1.52 um gap between straps is above the deck's
1 um for wide lines. Neither layer changes placement or routing, but the
new ``pdn.odb`` starts the top's stages again, and the result is measured
in run ``make-signoff-9``. With the denser M8, the channels' M6 straps
number 18 against 15. pdngen trims less of the M7 straps once more M8
straps cross them (29,063 against 28,687 um of VDD M7 on copies A and O),
so more of them reach the channel's new M6 straps.
