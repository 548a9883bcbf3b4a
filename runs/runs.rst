Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, func mode. Hold is
given only where a clock tree exists. Overflow is global-route overflow (at
placement, the routability estimate's global route). Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um\ :sup:`2`
   * - ``partition-place-1``
     - atu_partition, N = 4
     - 4fe12b3
     - placement
     - -6.8
     - -30.1
     - not timed
     - 0
     - not run
     - 139.968 x 101.25 = 14,172
   * - ``top-place-1``
     - atu, N = 4 abstract
     - b2843d8
     - placement
     - +162.7
     - 0
     - not timed
     - 16
     - not run
     - 613.44 x 306.72 = 188,155
   * - ``partition-place-2``
     - atu_partition, N = 2
     - f7899d4
     - placement
     - -28.4
     - -110.4
     - not timed
     - 0
     - not run
     - 127.008 x 92.61 = 11,762
   * - ``top-place-2``
     - atu, N = 2 abstract
     - b499f5b
     - placement
     - +81.7
     - 0
     - not timed
     - 0
     - not run
     - 578.88 x 289.44 = 167,551
   * - ``partition-route-1``
     - atu_partition, N = 4
     - dc730fe scripts
     - detailed route
     - -0.9 (func)
     - not read
     - -2.2 (FF)
     - 0
     - 0
     - 139.968 x 101.25 = 14,172
   * - ``partition-signoff-1``
     - atu_partition, N = 2
     - dc730fe scripts
     - whole sign-off run
     - +9.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 127.008 x 92.61 = 11,762
   * - ``partition-signoff-2``
     - atu_partition, N = 2, M5 straps at 2.7 um
     - grid change of this commit
     - power, ir and slack checks
     - -0.7
     - -1.5
     - +3.8 (FF)
     - 0
     - 0
     - 127.008 x 92.61 = 11,762
   * - ``partition-final-1``
     - atu_partition, N = 2, M5 straps at 2.7 um
     - fd5ba1e
     - whole sign-off run
     - +12.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 127.008 x 92.61 = 11,762
   * - ``partition-final-2``
     - atu_partition, N = 2, rebuilt from a clean folder
     - cd53ec9 scripts, signed off at ab9f967
     - whole sign-off run, SIGNOFF PASS
     - +6.1
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 127.008 x 92.61 = 11,762
   * - ``top-cts-3``
     - atu, N = 2, routed partition views
     - ab9f967
     - clock tree, placement parasitics
     - +87.5
     - 0
     - +3.0 (FF)
     - not routed
     - not run
     - 578.88 x 289.44 = 167,551
   * - ``top-route-2``
     - atu, as ``top-cts-3``
     - ab9f967
     - detailed route, stopped in iteration 2
     - +5.9 (global route)
     - 0
     - -10.2 (FF, global route)
     - 0
     - 11,085 after iteration 1
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-1``
     - atu, doubled upper grid
     - 11f29d5 and the hand-off renaming
     - whole sign-off run, unclean route, flop outputs cut
     - -69.4 (extracted)
     - -511.0
     - -7.8 (FF)
     - 0
     - 15,471 after iteration 1
     - 578.88 x 289.44 = 167,551
   * - ``top-route-3``
     - atu, scan fix, density 0.5 with padding 2
     - c916dae
     - detailed routing clean; hold ECO routing (not finished)
     - -23.2 (extracted)
     - -231.2
     - -19.9 (FF, before the ECO)
     - 0
     - 0 after iteration 5
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-2``
     - atu, flow of top-route-3 without the ECO
     - df50154
     - GDS; whole sign-off run (SIGNOFF FAIL, every FAIL a stale pending row)
     - -46.8 (sign-off)
     - -1,135
     - -18.3 (FF, func); -176.1 (SS, shift)
     - 0
     - 0 router markers; drc: M7.W.2 on the grid's 102 M7 straps
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-3``
     - atu, shift hold stage, tie cells, 0.544 um M7 straps
     - c0efc68
     - GDS; whole sign-off run (21 checks pass)
     - -27.8 (sign-off)
     - -583
     - met in every mode (sign-off)
     - 0
     - 0 router markers; drc not finished (machine stopped)
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-1``
     - both levels rebuilt from an empty folder by ``make signoff``
     - 175d79b
     - GDS of both levels; whole sign-off runs (partition SIGNOFF PASS; top
       open on slack, electrical, clocks, ir, lvs, record)
     - +7.7 (partition); -70.2 (top, sign-off)
     - 0 (partition); -2,690 (top)
     - +5.3 (partition, FF); -9.6 (top, shift, FF)
     - 0
     - 0 router markers; drc passes at both levels (top: 337 of 1,682 windows)
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-4``
     - atu rebuilt from synthesis on the partition views of
       ``make-signoff-1``: denser grid, port-register tree, swap-only ECO
     - dff857b (to detailed route); ECO of 472efa9 (whole run), of a94fa7b
       (lvs and routing)
     - GDS; whole sign-off run (open on slack, electrical, clocks, ir, lvs,
       routing, record; drc see the record)
     - +16.2 (sign-off)
     - 0
     - -11.0 (func, FF); -55.5 (shift, FF)
     - 0
     - 6 router markers on ``clk`` at its pin
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-5``
     - atu from the grid stage: west-end straps, spread leaves split, hold
       round in the ECO
     - 450a39b
     - GDS; sign-off with ``--only slack,clocks,electrical,ir``
     - +17.0 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 router markers; drc not run
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-2``
     - both levels rebuilt from an empty folder by one ``make signoff``;
       partition views tabled over input slew
     - fd06e14 (started at c1a2988)
     - GDS of both levels; whole sign-off runs (partition SIGNOFF PASS; top
       open on clocks, electrical, drc, lvs, record)
     - +5.0 (partition); +20.9 (top, sign-off)
     - 0
     - +5.8 (partition); +5.1 (top, FF, sign-off)
     - 0
     - 0 router markers; top drc: M4.AUX.3 and M4.W.5 at the copied west-end
       via stacks
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-6``
     - atu rebuilt from synthesis in a second folder: reset synchronizer on
       the port tree, halfway buffers on long logic wires, complete west-end
       stacks
     - 23c9d71
     - GDS; whole sign-off run (open on clocks, electrical, lvs, record;
       routing, ir and drc failed only on stale pending rows)
     - +13.3 (sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0 router markers; drc finds nothing beyond a stock block's
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-7``
     - atu from the clock tree stage in the folder of ``top-signoff-6``:
       register trees by column, partition pin buffers, trunk nets on M6 and
       M7, port register ECO
     - bf9df39
     - GDS; whole sign-off run (open on lvs and record; clocks and
       electrical failed only on stale pending rows)
     - +12.3 (sign-off)
     - 0
     - +15.6 (FF, sign-off)
     - 0
     - 0 router markers; drc passes
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-3``
     - both levels in one ``make signoff``: SLVT clock trees at both levels,
       register feeds at the tap, centred bump grid
     - 47466d6
     - GDS of both levels; whole sign-off runs (partition SIGNOFF PASS; top
       failed on ir and record, open on lvs)
     - +16.6 (partition, sign-off); +10.7 (top, sign-off)
     - 0
     - +4.8 (partition, sign-off); +20.4 (top, FF, sign-off)
     - 0
     - 0 router markers; top drc passes
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-4``
     - atu from its pdn stage by one ``make signoff``: M6 straps in the middle
       channel, repeaters on the register feeds
     - ea0b570
     - GDS; whole sign-off runs (partition SIGNOFF PASS; top failed on
       electrical, and on ir only by its stale pending row, open on lvs)
     - +29.2 (top, sign-off)
     - 0
     - +8.3 (top, FF, sign-off)
     - 0
     - 0 router markers; top drc passes
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-5``
     - atu from its clock tree stage by one ``make signoff``: wide signal
       nets cloned before global routing
     - d6853a7
     - GDS; whole sign-off runs (partition SIGNOFF PASS; top failed on
       electrical only by its stale pending row, open on lvs)
     - +25.3 (top, sign-off)
     - 0
     - +13.8 (top, FF, shift, sign-off)
     - 0
     - 0 router markers; top drc passes
     - 578.88 x 289.44 = 167,551
   * - ``top-signoff-8``
     - atu, whole sign-off run on the layout of ``make-signoff-5``
     - 50d2ebc
     - SIGNOFF OPEN, open on the lvs ``wells`` item alone
     - +25.3 (sign-off)
     - 0
     - +13.8 (FF, shift, sign-off)
     - 0
     - 0 router markers; drc passes
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-6``
     - both levels from an empty folder by one ``make signoff``
     - d7d7c53
     - partition GDS and views; top stopped in the routing stage on EST-0104
       after global routing
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - 578.88 x 289.44 = 167,551
   * - ``make-signoff-7``
     - both levels from an empty folder by one ``make signoff``
     - 6197a5f
     - GDS of both levels; whole sign-off runs (partition SIGNOFF PASS; top
       SIGNOFF OPEN on the lvs ``wells`` item alone)
     - +11.8 (partition, sign-off); +10.1 (top, sign-off)
     - 0
     - +3.5 (partition, FF, sign-off); +14.4 (top, FF, sign-off)
     - 0
     - 0 router markers; drc passes at both levels
     - 578.88 x 289.44 = 167,551

Records:

- ``sizing_trial.rst``: the choice of ``TREE_INPUTS``
- ``partition_place.rst``: ``partition-place-1`` and ``-2``
- ``top_place.rst``: ``top-place-1`` and ``-2``
- ``partition_cts_1.rst``, ``partition_route_1.rst``: the partition's first
  clock tree and routing, at N = 4
- ``partition_signoff_1.rst``: the first whole sign-off run of the routed
  partition, at N = 2
- ``partition_cts_2.rst``, ``partition_final_1.rst``: channel clock leaves kept
  in their fences, and the SLVT swap on the routed database; the last whole
  sign-off run of the partition
- ``partition_signoff_2.rst``: IR drop before and after denser M5 straps, with
  maps of both virus loads in ``images/``
- ``top_cts_1.rst``, ``top_cts_2.rst``, ``top_route_1.rst``: the top's clock
  tree and routing trials
- ``partition_final_2.rst``: the partition rebuilt from a clean folder, and
  its sign-off
- ``top_cts_3.rst``, ``top_route_2.rst``: the top's tree with a partition
  H-tree and balanced groups, and its first detailed route
- ``top_signoff_1.rst``: the top's first whole sign-off run, and the scan
  stitching fault it found
- ``top_route_3.rst``: placements for the detailed router judged at global
  route, the hold ECO stage, and the rebuilt top's detailed routing
- ``top_signoff_2.rst``: the rebuilt top's whole sign-off run, its own IR
  check with maps, why the ECO left the chain, and the first try of
  ``make signoff``
- ``top_signoff_3.rst``: the shift hold stage and the renamed nets, the
  top's third whole sign-off run, the lvs wells item read against the GDS,
  and the ECO trial on the partition
- ``make_signoff_1.rst``: both levels rebuilt from an empty folder, the
  partition signed off again, the top's fourth whole sign-off run, and the
  own checks on its layout
- ``top_cts_4.rst``: clock tree trials on the stray leaf clusters of the
  top's register tree, judged at global route
- ``top_grid_1.rst``: where the top's static drop comes from, and grids
  compared on one placement with sign-off's solver
- ``top_grid_2.rst``: M8 and M9 straps at an eighth of the bump pitch, measured
  on the final database of ``make-signoff-8`` under the toggling virus
- ``top_signoff_4.rst``: the top built again with the denser grid, the
  port-register tree and the swap-only ECO (and the ECO trials on the route
  of ``make-signoff-1``), its fifth whole sign-off run, and the own checks
  on its layout
- ``top_signoff_5.rst``: the top from the grid stage with the west-end
  straps, split leaves and the ECO's hold round, and four sign-off checks
- ``make_signoff_2.rst``: both levels from an empty folder in one
  ``make signoff``, with the partition's views tabled over input slew: the
  partition signed off again, the top's sixth whole sign-off run, and every
  own check
- ``top_signoff_6.rst``: the top rebuilt with the reset synchronizer on the
  port tree, halfway buffers on long logic wires and complete west-end
  stacks; its seventh whole sign-off run and the own checks on its layout
- ``top_signoff_7.rst``: the top's clock rebuilt by partition column with its
  trunk on M6 and M7, the pclk pin moved, the port register ECO; its eighth
  whole sign-off run and the own checks on its layout
- ``make_signoff_3.rst``: both levels from their first changed stages in one
  ``make signoff`` with SLVT clock trees, register feeds at the trunk tap and
  the bump grid centred on the die: flat skew at FF met, insertion 617.0 ps,
  the middle channel's south end the new IR hot spot
- ``make_signoff_4.rst``: the top from its pdn stage with M6 straps in the
  middle channel, repeaters on the register feeds and clones counting every
  load: flat skew and insertion met at both corners, IR passes, slew over the
  limit on two wide nets
- ``make_signoff_5.rst``: the top from its clock tree stage with wide signal
  nets cloned before global routing: electrical passes, the top's only open
  item is the ``wells`` tool row
- ``top_signoff_8.rst``: the top's whole sign-off run on the layout of
  ``make-signoff-5`` with the stale row removed: SIGNOFF OPEN on the
  ``wells`` tool row alone; the grid script's procedure merge and its
  identical database
- ``make_signoff_6.rst``: a rebuild from an empty folder that stopped in the
  top's routing stage, the partition's fence order that changed from run to
  run, and the fixes
- ``make_signoff_7.rst``: both levels from an empty folder with those fixes:
  partition SIGNOFF PASS, top SIGNOFF OPEN on the ``wells`` tool row, every
  own check passes
- ``make_signoff_8.rst``: the BIST handshake fixes laid out, the top's first
  route stopped by a gate feed over the grid's via stacks, partition SIGNOFF
  PASS, top IR missed under the stronger virus
- ``make_signoff_9.rst``: the top laid out again with M8 and M9 straps every
  3.125 um: top IR passes, partition SIGNOFF PASS, top clocks missed by one
  return register 1.3 ps outside the port window
- ``make_signoff_10.rst``: the clock ECO stage moves that register to a leaf
  beside it and routes again; partition SIGNOFF PASS, top SIGNOFF OPEN on
  the ``wells`` tool row alone, every own check passes

Short report excerpts of the newest runs are in ``excerpts/``.
