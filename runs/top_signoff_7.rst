Top, run 7: register trees by column, a buffer at each partition clock pin, trunk nets on M6 and M7
=================================================================================================

The top was built again in the folder of run ``top-signoff-6``
(``make top-final TOP_BUILD=build/atu-r2``, 12 threads) from its scan
database, on the partition views of run ``make-signoff-2``. The clock tree,
routing and ECO stages ran with the scripts of commits 454fd3f to bf9df39.

Why
---

On the layout of run ``top-signoff-6`` (extracted, SS) the partitions' clock
pins were reached 409 ps after the clk pin, and the top's registers from
566.6 to 741.6 ps (flat check). Reading that route showed three causes:

- Every clock net that drives no clock pin lay on M4 and M5, the lowest
  layers its range M4-M7 allowed: 89.7 of the 91.7 um of trunk between two
  trunk buffers on M4, 2.57 kOhm, 31.7 ps of wire at SS. M6 and M7 have about
  0.6 times M4's resistance per micron in the platform's table.
- The routing stage gave each partition clock pin a BUFx4 for its slew at
  the end of the column buffer's wire: 45.4 ps at SS.
- The ungated registers hung on one tree from the die's centre, nine buffers
  deep with three single-fanout repeaters, though 1,343 of 1,582 of them sit
  near the westmost column.

Changes
-------

- 454fd3f, clock tree stage: the ungated registers other than the port
  registers are split by their nearest partition column and hang on a root of
  their own beside that column's buffer, driven by the half's buffer (1,343,
  142, 93 and 4 registers). Each partition clock pin gets a BUFx16f beside it.
  The balance reads clock wires as M6.
- 454fd3f, routing stage: clock nets that drive no clock pin are routed on M6
  and M7 (``set_routing_layers -clock M6-M7``). Two-pin nets from a buffer or
  inverter over 150 um get a buffer, at a corner of the wire's L where the
  halfway point lies over a partition (the scan_mode wire of the open slew
  item).
- 454fd3f and bf9df39, ECO: port registers further than 55 ps from the mean
  clock arrival at either corner get their clock buffers swapped, from the one
  at the pin up three levels.
- bf9df39 (and 166116f before it): the pclk pin trades places with
  ``prdata[0]`` ahead of global routing (see below).

Clock tree stage
----------------

Placement parasitics, clock wires read as M6, late arrival at SS, read in
separate OpenROAD sessions on both trees' clock tree databases (ad hoc
scripts, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, min / median / p99 / max
   * - ``make-signoff-2`` (one register tree)
     - 550.3 / 640.1 / 678.1 / 701.1 ps
   * - this run (register trees by column)
     - 575.1 / 620.2 / 639.9 / 672.9 ps

The stage's own report: partitions' clock pins 430.9 to 432.1 ps late at SS;
the partitions' registers 608.9 ps on average (pin plus the view's late mean);
91 delay buffers balance the groups.

First route
-----------

The first detailed route ended with one marker, a short on M6 between pclk
and ``u_partition_2``. The pclk pin stood on M7 at x = 283.328 um, 32 nm
inside the partition's east edge (283.392 um), and with M6 and M7 alone its
net turned east on M6 over that edge. Commit 166116f tried to route the clock
ports' nets as signals by their signal type; the global router takes its
clock nets from the timing graph, and that log listed no net, so the second
route was stopped at global routing. Commit bf9df39 swaps the pclk pin with
``prdata[0]``'s, 192 nm clear of the partition; the floorplan stage should
place them so in its next run.

The first route's database, extracted in a separate session (rcx rules of the
platform, func constraints):

- setup +12.5 ps at SS, hold +15.5 ps at FF, before the ECO;
- partition clock pins 409.4 to 438.4 ps late at SS (278.1 to 301.7 ps at FF);
- top registers late at SS from 557.2 to 663.8 ps, median 604.9 ps; at FF from
  318.2 to 437.0 ps, median 360.0 ps; the latest is
  ``u_return/ret_data[352]`` on a split leaf of the port tree at both corners;
- mean clock arrival (the SDC's) 563.2 ps at SS and 345.6 ps at FF.

The port tree's late end comes from one net: ``clkbuf_2_3__f`` drives 29 leaf
buffers and 112 fF, and its wire to ``clkbuf_leaf_23`` takes 34.3 ps at FF,
where cell delays have shrunk and wire delays have not.

ECO step on the route of run ``top-signoff-6``
-----------------------------------------------

Run on a copy of that route's database and SPEF, the port register step read
the port skew as sign-off had (mean 371.7 ps at FF, worst 69.3 ps, 5
registers over 62.5 ps) and with 4 swaps to SL (a split leaf buffer, its leaf
buffer, the fanout buffer above, and one more split leaf) left the worst at
62.4 ps and none over.

Second route and results
------------------------

With the pin moved the run went on from global routing (``make top-final``,
12 threads, from 23:40 to 01:13). Global route: setup -91.0 ps and hold
-24.1 ps before repair, +29.0 and +15.7 ps after it (run ``top-signoff-6``:
-48.6/-44.9 and +20.1/+11.4 ps). The routing stage gave 157 output port
wires, 85 logic wires and 19 buffer wires a buffer, and one clock pin a
BUFx4 for its slew. Detailed routing took 34 min 40 s and ended with 0
markers. Extracted: setup +12.3 ps at SS, hold +15.6 ps at FF.

ECO: 4 swaps. One driver of pins over the slew limit (5 pins before, none
after), and 3 clock buffers of ``u_return/ret_data[352]`` (split leaf, leaf,
fanout buffer), which took the worst port register from 61.9 to 55.1 ps from
the mean (563.2 ps at SS, 345.6 ps at FF), none over 62.5 ps. Slack did not
move.

Sign-off (``excerpts/top_signoff_7.txt``): ``SIGNOFF FAIL atu (not signed
off): 26 passed; failed: clocks, electrical; open: lvs, record``. Both
failures read "nothing fails under the pending row": the port skew and the
slew limit now pass, and the rows are removed. slack passes every mode and
corner, drc passes on 337 of 1,682 windows, ir passes. lvs: the same
``wells`` item (``tool:`` row).

Own checks on this layout (``excerpts/top_signoff_7_checks.txt``):

- flat timing meets setup (+5.0 ps) and hold (+5.8 ps) in every mode and
  corner and fails on its clock line: insertion 647.2 ps at SS (741.6 ps in
  run ``top-signoff-6``), skew 90.0 ps at SS, which meets 100 ps (174.9 ps),
  and 127.2 ps at FF (183.8 ps). At SS the west partitions' registers end at
  646.2 ps and the east ones at 617.0 ps; at FF the partitions' registers
  reach 445.3 ps while the top's start at 318.2 ps. The balance is made at
  SS only; a likely cause, not yet measured apart, is that the partitions'
  own trees shrink less from SS to FF than the top's trunk and delay buffers;
- static IR at 1.25 times the FP32-add load: VDD 1.986%, VSS 2.271% against
  2.25% (fails, as before); March C- VDD 1.629%, VSS 1.886%;
- scan shift through 16 chains passes (2,395 shifts), and its self-test
  rejects the crossed chains; SLVT 7.35% of the top's 50,545 cells, 2.96% of
  289,289 in all; n-well taps and the floorplan pass.

The picture is ``images/top_route_10.png``; the IR maps are
``images/top_ir_workload_vdd_8.png`` and ``images/top_ir_workload_vss_8.png``.

A second whole run with ``--record`` on the same layout, with the clocks and
electrical rows removed (``excerpts/top_signoff_7_record.txt``), read
``SIGNOFF FAIL atu (not signed off): 28 passed; failed: record; open: lvs``.
record failed only on its pending row, which no longer applied and is
removed; the run wrote 18 figures to ``signoff.csv`` (setup 12.3 ps, hold
15.6 ps, 194.02 mW).

After this run, the next commit reads the partition view's latency figures
through one procedure in the clock tree stage and names the ECO's port skew
limit once. Run again on this run's scan database and detailed route in
scratch folders (12 and 3 threads), the clock tree stage wrote the same
balance and timing reports and log, and the ECO the same report (the same 4
swaps, setup +12.3 ps, hold +15.6 ps, worst port register 55.1 ps). A rebuild
at that commit reruns those stages.

Next
----

- Insertion: the west half of the partition tree is 29 ps slower than the
  east; its half buffer also drives two of the register roots. The trunk to
  the centre still takes about 200 ps at SS.
- Skew at FF: balance the groups at both corners, or with delay cells whose
  delay scales like the partitions' trees.
- IR: the spine's west edge and the die's southeast corner.
- The floorplan stage should own the pclk pin's place.
