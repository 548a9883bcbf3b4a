Both levels, run 9 of make signoff: the top's grid for the toggling virus
=======================================================================

This run lays out the top again with VDD and VSS straps alternating on M8
and M9 every 3.125 um, the grid that run ``top-grid-2`` chose on the final
database of ``make-signoff-8``. The partition's inputs are unchanged, so its
stages were current. ``SIGNOFF_RECORD=1 make signoff`` ran at commit 74bb3f1
from 14:08. The placement, scan, clock tree and shift-hold stages had run a
few minutes earlier at commit a12d56c, whose grid is the same, and the
content stamps took them over.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make top-final``, from the grid stage
     - 13:50 to 16:09
     - routed top, 0 router markers, views
   * - partition track (sign-off, IR, floorplan, scan)
     - 14:08 to 14:35
     - all pass
   * - top sign-off
     - 16:09 to 16:44
     - SIGNOFF FAIL on clocks and on the stale ``atu:ir`` row
   * - own IR, flat timing, SLVT, wells, four-state, top floorplan
     - 16:09 to 16:54
     - all pass
   * - top scan shift
     - to 17:04
     - pass, 16 chains, 2,394 shifts

The global route before timing repair needed 19 extra iterations and ended
with no overflow (M2 43%, M4 44%). Hold repair at global route inserted 175
buffers. The detailed router ended with 0 markers. The ECO stage swapped no
cell, and reported one port register 63.8 ps from the mean clock arrival.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-8``
     - this run
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed), the same layout
   * - Top setup at SS / hold, sign-off
     - +15.2 / +17.2 ps
     - +13.0 / +11.4 ps
   * - Top power at the workload
     - 212.5 mW
     - 212.6 mW
   * - Sign-off ir, VDD / VSS (limit 1.8%)
     - 2.024% VSS (failed)
     - 0.950% / 1.287%, at ``clock_trunk_0`` (15.7, 101.3) um
   * - Own IR at 1.25x, FP32-add VDD / VSS (limit 2.25%)
     - 1.686 / 2.529% (failed)
     - 1.179 / 1.600%
   * - Own IR at 1.25x, March C- VDD / VSS
     - 1.529 / 1.714%
     - 1.041 / 1.101%
   * - Port registers' clock, worst from the mean at SS (limit 62.5 ps)
     - passed
     - 63.8 ps, ``u_return/ret_data[478]`` (failed)
   * - Flat setup / hold, every mode
     - +11.8 / +3.5 ps
     - +11.8 / +3.5 ps, every register clocked
   * - Flat insertion at SS, skew at SS / FF
     - 543.5 ps, 82.1 / 57.8 ps
     - 571.6 ps, 99.0 / 88.1 ps
   * - drc
     - pass
     - pass (2,039 s)

The grid fixed the drop. The worst point moved from the request inputs' hold
cells at the west edge to the clock trunk's first buffer, and VSS fell from
14.2 to 9.0 mV. The ``atu:ir`` row had nothing left under it, which sign-off
counts as a failure of ir until the row is removed; it is removed.

The new placement and tree came out with a later clock. Flat insertion grew
by 28 ps, and skew at SS reached 99.0 ps against 100. One return register,
``u_return/ret_data[478]``, is clocked at 535 ps against a mean of 471.2 ps
over the top's registers, 1.3 ps over the port budgets' 62.5 ps, in func and
mbist. Its leaf buffer (a split leaf) and the two above it are SLVT already,
so the ECO stage, which only swaps flavours, left it. A larger leaf or a move
of the register to a nearby leaf needs an ECO route and has not been tried.
It stands in ``signoff/pending`` as ``atu:clocks:port_skew/*``.

lvs stays open on the ``wells`` item, 2,104 n-wells flagged inside
``u_partition_7`` as before, with ``make check-wells`` passing (3,011
n-wells, none untapped). The top's scan shift check passed on this layout.

Excerpts are in ``excerpts/make_signoff_9_top.txt``,
``excerpts/make_signoff_9_partition.txt`` and
``excerpts/make_signoff_9_checks.txt``. The picture is
``images/top_route_16.png``, and the IR maps of the FP32-add load are
``images/top_ir_workload_vdd_13.png`` and ``images/top_ir_workload_vss_13.png``,
those of March C- ``images/top_ir_mbist_vdd_9.png`` and
``images/top_ir_mbist_vss_9.png``.
