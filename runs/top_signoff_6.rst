Top, run 6: reset synchronizer on the port tree, halfway buffers on long logic wires, complete west-end stacks
=============================================================================================================

The top was built again (``make top-final TOP_BUILD=build/atu-r2``, 12
threads, from synthesis because the stamps read the folder's path) on the
partition views of run ``make-signoff-2``, with the scripts of commit
23c9d71. Changes against that run:

- 49c9ba4: the registers that ``rst_n`` resets join the port register tree
  (2,317 port registers, 543 ungated); both reset synchronizer flops hang on
  ``clknet_leaf_54_clock_port_registers``.
- 49c9ba4: two-pin nets from a logic cell over 100 um get a BUFx4f halfway
  (103 nets), beside the 153 port wires.
- 23c9d71: the copied west-end via stacks take pdngen's M4 rectangle (308).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - global route, before repair
     - -48.6 ps
     - -44.9 ps
   * - global route, after repair
     - +20.1 ps
     - +11.4 ps
   * - detailed route, extracted (0 markers)
     - -7.8 ps
     - +3.8 ps
   * - ECO (20 swaps) and final
     - +13.3 ps
     - +5.4 ps

Sign-off (``excerpts/top_signoff_6.txt``): ``SIGNOFF FAIL atu: 23 passed;
failed: routing, ir, drc, clocks; open: lvs, electrical, record``. slack
passes every mode and corner. routing, ir and drc fail only because nothing
fails under their pending rows any more: the route is clean, the static drop
is under 1.8% on both rails, and drc (337 windows) finds nothing that stock
blocks lack. clocks: port_skew at FF, 5 of 2,314 port registers over 62.5 ps,
worst ``u_return/ret_data[352]`` 69.3 ps (SS and TT pass). electrical: one
pin, ``u_core_clock_mux/wire43021/A`` at 383.5 ps, a BUFx16f at the end of
193 um of the scan_mode wire to the clock mux. lvs: the ``wells`` item
(``tool:`` row).

Own checks on this layout: flat timing meets setup (+5.0 ps) and hold
(+5.4 ps) in every mode and corner and fails on its clock line (insertion
741.6 ps, skew 174.9 ps at SS, 183.8 ps at FF); SLVT 2.95% of 290,410 cells;
n-well taps and the floorplan pass. The top's scan shift passes (16 chains,
2,395 shifts; its self-test rejects the crossed chains). The own IR check at
1.25 times each virus load: FP32-add VDD 2.000%, VSS 2.271% against 2.25%
(fails), March C- VDD 1.629%, VSS 1.886%. The picture is ``images/top_route_9.png``.

After this run, commits 3defd52 and 342ae9f merged repeated code in the
routing stage (one procedure for the halfway buffers) and in the ECO (one
swap-and-check procedure). On this run's databases they give the same
result: 181 and 104 halfway buffers on the shift-hold database, as the
earlier loops did, and the same 20 swaps with setup +13.3 ps and hold +5.4 ps
on the detailed route. A rebuild at HEAD reruns those stages.
