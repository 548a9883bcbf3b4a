Top clock tree, run 4: stray leaf clusters and hold cells on near-critical paths
===============================================================================

These trials start from the scan database of run ``make-signoff-1`` (commit
175d79b) and run the clock tree stage, the shift hold stage and the routing
stage on 3 threads, each in a build folder of its own. They are judged at the
clock tree (placement parasitics) and at global route. None has been routed
in detail.

Cause
-----

In run ``make-signoff-1`` the top's registers arrived from 602 to 814 ps at
SS (placement parasitics), but 6,136 of the 6,283 lay within 629 to 708 ps.
The late ones were the scan lockup latches and the serializer's per-partition
select registers. Their clock paths showed the cause:

.. code-block:: text

   clkbuf_4_11__f_clock_registers (167.8, 109.4) um
   max_length38617                (169.0, 109.6) um
   wire38616                      (276.5, 105.8) um   wire 42 ps, slew 128 ps
   clkbuf_leaf_187_clock_registers (424.9, 104.2) um  wire 39 ps, slew 121 ps

A branch of the west half drove a leaf cluster 257 um away in the east half.
The tree builder splits the sinks of each region in equal halves by count,
and the spine's sinks crowd its west end, so some east clusters were given
to west branches, and the repair of long clock nets then strung buffers
along those wires.

The worst setup path at global route (-213.7 ps before repair) was the
enable of ``u_request_buffer/u_tail_clock_gate``, launched by
``u_serializer/pending_now[7]``. Its clock gate is clocked about 190 ps ahead
of its registers, the launching register sat on a late leaf (764 ps), and a
hold cell (HB4xp67, 117 ps at SS) put in by the clock tree stage's hold
repair stood at the launching register's output, ahead of the whole cone.
The same pattern had cost the request ports in run ``top-signoff-3``.

Fixes tried
-----------

- Trial A: sink clusters of at most 10 sinks and 25 um, balanced levels; the
  trunk ends one stage short of the centre, where a buffer had driven the
  partition and register roots beside itself, and the partition tree has no
  half-way repeaters.
- Trial B: as A, and the tree builder may split a region's sinks up to 90:10
  (``-clustering_unbalance_ratio 0.9``, 0.6 by default).
- Trial C: as B, and the clock tree stage repairs setup to a margin of 100 ps
  and keeps hold repair off paths with less than 100 ps of setup slack (both
  were 20 ps), since the loss from that stage to global route on the worst
  path was about 175 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-1
     - Trial A
     - Trial B
     - Trial C
   * - Partition clock pins, late, SS
     - 497 ps
     - 467 ps
     - 467 ps
     - 467 ps
   * - Top registers, SS (placement)
     - 602 to 814 ps
     - 607 to 772 ps
     - 566 to 681 ps
     - 566 to 681 ps
   * - Registers over 700 ps
     - 297
     - 27
     - 0
     - 0
   * - Setup / hold after the tree's repair (SS / FF)
     - +25.2 / +4.8 ps
     - +31.7 / -0.2 ps
     - +29.7 / +3.1 ps
     - +102.0 / +3.1 ps
   * - Global route before repair, setup (SS)
     - -213.7 ps
     - not run
     - -168.1 ps
     - -96.8 ps
   * - Global route before repair, hold (FF)
     - -50.9 ps
     - not run
     - -38.3 ps
     - -45.3 ps
   * - Global route after repair, setup / hold
     - -10.1 / +14.5 ps
     - not run
     - -70.2 / +17.6 ps
     - -54.8 / +20.3 ps
   * - Hold buffers at global route
     - 31
     - not run
     - 916
     - 449

Setup repair at global route reached +55 ps in both trials, as in
``make-signoff-1``, but hold repair there then needed 916 and 449 hold
buffers, against 31, and setup after legalization fell to -70.2 and -54.8 ps.
The clock tree stage's hold repair put in about as many buffers in every
run (7,971 to 8,016), and why the trials' trees miss so much more hold at
global route has not been found. Each hold buffer there displaces cells on
near-critical paths when it is legalized. So none of the trials is taken into the flow yet:
the routed layout of ``make-signoff-1`` keeps the tree of commit 175d79b.

Next:

- Keep trial B's clustering, which removes the stray clusters (no register
  over 700 ps, 566 to 681 ps at SS), and find where its hold misses at
  global route come from.
- Keep hold cells off near-critical paths at the clock tree stage, as trial
  C does, so that they do not delay a whole cone.
- The clock gates are still clocked a gated tree ahead of their registers,
  and insertion (mean 646 ps at SS in trial B, placement parasitics) is
  still above the 595 ps limit.

The trials' scripts differ from commit 175d79b only in ``flow/top/cts.tcl``:
the trunk loop stops one stage before the centre, the two half-way
repeaters are left out, ``clock_tree_synthesis`` gets ``-sink_clustering_size
10 -sink_clustering_max_diameter 25 -clustering_unbalance_ratio 0.9
-balance_levels``, and trial C's two repairs use ``-setup_margin 100``.
