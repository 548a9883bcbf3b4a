Both levels, run 7 of make signoff: from an empty folder
========================================================

One ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit 6197a5f, with
an empty build folder, rebuilt both levels from RTL to GDS, ran both sign-off
runs with ``--record`` and every own check (17:23 to 20:25, 3 h 2 min). It
ended with ``13 passed, 1 failed``. The failed step is top-signoff, which
passes only on SIGNOFF PASS and read SIGNOFF OPEN. Commit 6197a5f carries the
two fixes that run ``make-signoff-6`` called for (name-ordered fences in the
partition, a second placement estimate in the top's routing stage).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-5`` / ``top-signoff-8``
     - this run
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (26 passed)
   * - Partition setup at SS / hold at FF
     - +16.6 / +4.8 ps
     - +11.8 / +3.5 ps
   * - Top sign-off
     - SIGNOFF OPEN, open on lvs
     - SIGNOFF OPEN, open on lvs (27 passed)
   * - Top setup at SS / hold at FF, sign-off
     - +25.3 / +13.8 ps
     - +10.1 / +14.4 ps
   * - Top routing stage after repair, setup at SS
     - +34.4 ps
     - +18.7 ps
   * - Flat setup / hold
     - +16.6 / +4.8 ps
     - +10.1 / +3.5 ps
   * - Flat insertion at SS, skew at SS / FF
     - 539.3 ps, 83.2 / 63.9 ps
     - 539.0 ps, 72.0 / 63.0 ps
   * - Sign-off ir at the workload, VDD / VSS
     - 1.207 / 1.680%
     - 1.252 / 1.712%
   * - Own IR at 1.25x, FP32-add VDD / VSS
     - 1.557 / 2.071%
     - 1.557 / 2.114%
   * - Own IR at 1.25x, March C- VDD / VSS
     - 1.586 / 1.643%
     - 1.571 / 1.686%
   * - Partition own IR at 1.25x, worst rail
     - 0.453%
     - 0.460% (VSS, FP32-add)
   * - SLVT, whole design
     - 3.72% of 285,130
     - 3.94% of 285,287
   * - Detailed router markers, top
     - 0
     - 0

The top's worst setup path in sign-off runs from ``req_addr[214]`` into the
request buffer's same-dword matrix (+10.1 ps), and its worst hold path is a
scan shift path inside the grouping stage (+14.4 ps). The partition's worst
hold is a scan shift path between capture registers (+3.5 ps at FF). The
layout differs from that of run ``make-signoff-5`` from the partition's
floorplan on, because the fences' member order changed, so these are new
figures, not a repeat. The slack left is smaller but every target holds.

The ``wells`` item flagged the same 2,104 n-wells in ``u_partition_7`` as
before, on a partition whose placement differs. ``make check-wells`` passes
(3,011 n-wells, 19,811 taps, none untapped).

The partition's mutant check left four survivors of 30 and five of 20
(86.7% and 75.0%, limits 85% and 70%). They have no better test yet (see the
README). The top's check left the three survivors that the README explains.

Excerpts are in ``excerpts/make_signoff_7_top.txt``,
``excerpts/make_signoff_7_partition.txt`` and
``excerpts/make_signoff_7_checks.txt``. The pictures are
``images/top_route_14.png`` and the own IR maps
``images/top_ir_workload_{vdd,vss}_12.png`` and
``images/top_ir_mbist_{vdd,vss}_8.png``.
