Partition placement
===================

``make partition-place`` takes ``atu_partition`` from RTL through ORFS
synthesis and the project's scan, floorplan, power-grid and placement stages.
Both runs below started from an empty build folder and took about 5 minutes on
6 threads.

partition-place-1 (N = 4, commit 4fe12b3)
-----------------------------------------

The first full-size run. Synthesis gave 36,765 cells and 4,122 flops. The
floorplan script sized the core from the synthesized area at 54% and placed the
four macros upright along the south edge in two facing pairs, one bank each,
with a 12 um channel between each pair's pin edges. Placement reached 54.8%
utilization with no global-route overflow (20.6% of the M2 to M6 resources in
use), answering DR-9: the channels hold 626 cells a bank (the 148 macro input
flops and the BIST mux gates), 27% of the channel rows, and each ALU sits at
its channel's mouth.

Placed WNS was -6.8 ps, within the target of -62 ps. The worst paths are the
bank's forwarding path from the macro's read data into the op unit's first
stage::

    -6.8  17  u_sram_0_0/u_macro/clk  u_bank_0/u_op_unit/integer_result_q[12]/D
    -6.2  25  u_sram_0_1/u_macro/clk  u_bank_0/u_op_unit/u_fp_add/addend_q[0]/D

The macro launches at 239.8 ps (218 ps clock-to-output with the 10% derate for
its typical-only view), which leaves about 930 ps for the select and ALU stage.
The cell count was 36% over the estimate, which led to the sizing trial.

partition-place-2 (N = 2, commit f7899d4)
-----------------------------------------

With ``TREE_INPUTS`` at 2 the partition synthesized to 25,859 cells and 3,468
flops (``excerpts/partition_synth_units.txt``). The die shrank to 127.008 x
92.61 um, 53.8% at the floorplan and 55.0% after placement, still with no
overflow (19.5% usage).

WNS was -28.4 ps and TNS -110.4 ps, within the target. The worst path moved into
the FP32 adder's leading-zero count of bank 1, 23 logic levels from the macro::

    -28.4  23  u_sram_1_1/u_macro/clk  u_bank_1/u_op_unit/u_fp_add/leading_q[0]/D

It is 22 ps worse than the first run's worst path. We have not traced why; the
path is within the target. Not run yet:
hold, the fast corner, the clock tree and routing of this netlist.
