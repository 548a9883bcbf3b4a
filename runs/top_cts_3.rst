Top clock tree, run 3: partition H-tree and balanced groups
===========================================================

Run 2 left 232 ps of register skew at the top, and the partitions' registers,
which sit about 180 ps behind their clock pins, were not counted against the
top's registers at all. The tree builder had balanced the partition pins with
the top's registers, so a partition's registers came a partition tree later.

Cause
-----

Three things spread the arrivals:

- The five clock gates hung on the register tree like registers, and each
  gated tree (550 to 1,180 registers) was built below its gate, about one tree
  later than the ungated registers.
- The partitions' clock pins were leaves of the same tree, so their registers
  came about 180 ps after the top's.
- The trunk had five BUFx24 at 57 um, 39 ps a stage at SS, and the gates' wires
  loaded its first stage (87 ps).

Fix
---

``flow/top/cts.tcl`` now builds the tree in parts:

- a trunk of three BUFx24 at 94 um from the core clock mux to the centre of the
  partition clock pins, on the spine's centre line;
- an H-tree from that tap to the eight partition clock pins, with equal wires;
- the ungated registers on a root of their own at the tap, whose tree the tree
  builder makes;
- the clock gates fed from the nearest trunk stage through a buffer of their
  own;
- after the tree, delay buffers at each group's root until its mean late
  arrival at SS meets the latest group's. A partition counts with the mean
  latency that its views now carry (176.7 ps at SS).

.. code-block:: text

   71 delay buffers, group mean late arrival at the slow corner (ps):
     registers                                    2226 sinks    726.2
     u_request_buffer/u_tail_clock_gate/u_cell     939 sinks    736.3
     u_request_buffer/u_head_clock_gate/u_cell     936 sinks    724.8
     u_group/u_staging_clock_gate/u_cell           816 sinks    734.7
     u_group/u_group_clock_gate/u_cell            1176 sinks    732.5
     u_group/u_compare_clock_gate/u_cell           552 sinks    733.4
     partitions                                      8 sinks    723.4

The partitions were the latest group. Their clock pins arrive within 3 ps of
each other (545 to 548 ps late at SS, 372 to 375 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Run 2
     - Run 3
   * - Setup WNS, SS, after repair
     - +4.5 ps
     - +87.5 ps
   * - Hold WNS, FF, after repair
     - +6.2 ps
     - +3.0 ps
   * - Top register arrival, SS, late
     - about 600 ps
     - 590 to 861 ps; 1% to 99% 683 to 776 ps
   * - Partition pin arrival, SS, late
     - 576 to 664 ps
     - 545 to 548 ps
   * - Top register skew (report_clock_skew, SS)
     - 219 ps
     - 270 ps
   * - Worst clock pin slew
     - 61.4 ps
     - 93.5 ps (scan lockup latches)

The top's own register skew grew, although the groups now agree, because a few
registers sit far from their tree: the lockup latches at the partitions' scan
inputs (up to 861 ps, 93.5 ps of slew) and some partition select registers
near the partitions (up to 841 ps). The routing stage now gives every clock pin
over 50 ps of slew at SS a buffer beside it (18 pins). Flat skew, with the
partitions' registers, is measured by the flat timing script.

The insertion delay is over the 595 ps limit: the groups meet near 730 ps at
SS. The partitions set it, at 546 ps to their pins and 177 ps inside. The path
to partition 6 at SS, with placement parasitics:

.. code-block:: text

    56.7   56.7 ^ clk (in)
    65.3  122.0 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_SL)
   118.3  240.2 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_L)
    57.0  297.2 ^ clock_trunk_2/Y (BUFx24_ASAP7_75t_L)
    52.5  349.7 ^ clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
    31.3  380.9 ^ clock_partitions/Y (BUFx24_ASAP7_75t_L)
    47.6  428.5 ^ clock_partitions_east_repeater/Y (BUFx24_ASAP7_75t_L)
    47.3  475.8 ^ clock_partitions_east/Y (BUFx24_ASAP7_75t_L)
    46.6  522.4 ^ clock_partitions_column_3/Y (BUFx16f_ASAP7_75t_L)
    23.2  545.7 ^ u_partition_6/clk (atu_partition)

The weak mux drives the first 94 um of trunk, so the first trunk stage takes
118 ps. A BUFx24 at the mux's output, the mux moved to the clock pin, and a
partition tree without the repeater are the next steps; they were not tried in
this run.
