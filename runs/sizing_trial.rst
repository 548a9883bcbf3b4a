Sizing trial: TREE_INPUTS
=========================

We synthesized ``atu_partition`` with ``TREE_INPUTS`` at 2, 3 and 4 to choose
the reduction tree's inputs, the parameter that moves size most. The
specification's estimate is about 27,000 cells a partition. Each run used the
same ORFS synthesis settings (``make partition-synth``: CORNER = WC, LVT and
RVT cells, hierarchy kept) on the RTL of commit 4fe12b3, with only the value in
``atu_pkg`` changed. Counts are cells of the synthesized netlist by unit, as
``flow/partition/scan.tcl`` writes them before the scan swap. The four macros
are counted as one cell each.

.. list-table::
   :header-rows: 1

   * - Unit
     - N = 2
     - N = 3
     - N = 4
   * - partition level (capture, early control, result register)
     - 4,586
     - 4,662
     - 4,662
   * - compaction (``u_reduce/u_compact``)
     - 2,533
     - 3,849
     - 4,623
   * - tree (``u_reduce/u_tree``)
     - 4,644
     - 8,997
     - 13,215
   * - reduce control (``u_reduce``)
     - 508
     - 821
     - 821
   * - two banks and their op units
     - 12,426
     - 12,282
     - 12,282
   * - memory BIST and four macro muxes
     - 1,162
     - 1,162
     - 1,162
   * - total cells
     - 25,859
     - 31,773
     - 36,765
   * - flops
     - 3,468
     - 3,952
     - 4,122

The op unit of each bank (about 4,150 cells, an FP32 adder with integer ops)
is larger than the plan assumed, so N = 4 comes out 36% over the estimate. N = 2
is nearest to 27,000 (4% under), and placement adds about 1,000 repair cells.
We set ``TREE_INPUTS`` to 2. The tree then has one FP32 adder, ``T`` is 2, a
one-beat returning request returns 10 cycles after it is accepted and a
compare-and-swap 11 cycles after its first beat. Sixteen non-returning lanes on
one dword take 8 passes.

The top level is not part of this choice: its size does not depend on N beyond
the grouping of non-returning lanes.
