Top power grid, run 1: where the static drop comes from
=======================================================

Sign-off's ir check of run ``make-signoff-1`` read 2.64% (VDD) and 3.22%
(VSS) at the workload's power, against 1.8%, hottest at the spine's west
end. This run reads that check's current file, changes the grid on a placed
database, and measures each grid with the same solver setup.

Method
------

- Currents: ``VSS.current.csv`` of the sign-off run, for the region
  x < 80 um, 100 um < y < 190 um (the spine's west end). The 56 M3-to-M6 via
  stacks there carried 12.3 mA, up to 0.38 mA each, and the M8 straps next
  to the VSS bump at (25, 175) um up to 2.65 mA.
- Grids: the top's ``pdn.tcl`` run again on a copy of the placed database of
  this session's build (commit dff857b) with its grid and bump pins removed,
  one variant at a time.
- Drop: sign-off's own solver script for VSS (``ir/VSS.tcl`` of run
  ``make-signoff-1``, one thread), with that run's instance power and bump
  sources and only the database replaced. Cells that the placed database
  does not hold yet (clock tree, hold cells, repair buffers) draw nothing, so
  the figures are lower than at sign-off and serve to compare grids only.
  The same script on the old grid's placement read 12.4 mV at the west end
  against 22.5 mV at sign-off on the routed layout (1.8 times), and 13.1 mV
  against 13.4 mV at the partitions (1.0 times).

Grids
-----

- old: the grid of runs up to ``make-signoff-1``: spine M6 straps at
  21.6 um, M7 pairs at 5.4 um, M8 and M9 pairs at 25 um.
- V1: spine M6 at 10.8 um, M8 and M9 pairs at 12.5 um (commit dff857b, the
  grid of run ``top-signoff-4``).
- V2: V1 with M7 pairs at 2.7 um.
- V4: V2 with M8 and M9 pairs at 10 um.
- V6: V4 with spine M6 at 5.4 um.

Worst VSS drop in mV, by region (50 um bins):

.. list-table::
   :header-rows: 1

   * - Grid
     - Spine, west end
     - Partitions
     - Middle channel, south end
     - Worst, % of 0.7 V
   * - old
     - 12.4
     - 13.1
     - 6.6
     - 1.88%
   * - V1
     - 7.3
     - 9.6
     - 6.1
     - 1.37%
   * - V2
     - 8.6
     - 8.3
     - 7.0
     - 1.23%
   * - V4
     - 7.2
     - 6.3
     - 5.6
     - 1.04%
   * - V6
     - 5.6
     - 6.2
     - 5.7
     - 0.89%

VDD on V1 read 1.24% against 1.78% on the old grid.

Reading
-------

Denser spine M6 straps cut the west end's drop, as the via-stack currents
said; denser M7, M8 and M9 cut the partitions' share. Scaled by the factors
above (1.8 at the west end, 1.0 at the partitions, 2.0 at the middle
channel's south end, where the old routed layout read 13.0 mV against
6.6 mV), V1 would read about 13.2 mV (1.9%) at sign-off and V6 about
11.4 mV (1.6%). V1 went into the build that was already running; V6 is the
next grid to build. It takes 12% of M6 in the spine and a via stack at
every M3 strap crossing there, so its cost in routing is to be judged at
global route.
