Rebuild from an empty folder: make signoff, run 1
==================================================

The machine was replaced, and the build folder with it, so every result was
built again from the committed scripts. ``make signoff`` started at commit
8b06138 in an empty folder and built the partition (``make partition-final``,
1 h 40 min on 6 threads, 8 for detailed routing). It was then stopped and
started again at commit 175d79b, whose only change runs the partition's
sign-off and checks beside the top's build instead of after it. The second
start found the partition current by its content stamps and built the top
(3 h 29 min on 12 threads). The script was stopped once the top's GDS was
written, because its layout track would have run the two-hour scan check of
the top ahead of the others and the session could not wait for it. The top's
sign-off run and the short checks were then started by hand on the same
databases, with the script's commands. So ``make signoff`` has still not run
end to end in one invocation, and the top's scan check did not run on this
layout.

Partition
---------

The partition's track ran beside the top's build and passed every step:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2688 s
   PASS  clocks       15 of 15 items passed, 3072 s
   SIGNOFF PASS atu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   IR DROP PASS: both rails under 0.75% at 1.25 times both virus loads
   SCAN SHIFT PASS: 4 chains, 1122 shifts

Setup is +7.7 ps at SS and hold +5.3 ps at FF (+6.1 and +5.9 ps in run
``partition-final-2``), skew 41.1 ps and insertion 202.7 ps, static drop
0.341% in sign-off and 0.426% (VSS, FP32-add load) in the own check. The
excerpt is ``excerpts/make_signoff_1_partition.txt``.

Top build
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - clock tree, after repair
     - +25.2 ps
     - +4.8 ps
     - 7,971 hold buffers, 71 balance buffers; partition clock pins at 497 ps
       (SS, placement parasitics)
   * - shift hold stage
     - 
     - -76.6 ps before, +39.7 ps after
     - 1,252 hold buffers, 14 delay cells on APB-tree paths
   * - global route, before repair
     - -213.7 ps
     - -50.9 ps
     - no overflow
   * - global route, after repair
     - -10.1 ps
     - +14.5 ps
     - 1,219 slew misses repaired (401 buffers), setup repair reached
       +10.6 ps, 31 hold buffers; 92 minutes
   * - detailed route, extracted
     - -59.9 ps (TNS -1.608 ns)
     - +8.0 ps
     - 0 markers, 1 h 25 min, 24.2 GB at peak

The top holds 49,871 cells and the whole design 288,503 (``make
check-slvt``). The picture is ``images/top_route_5.png``.

The worst path at global route before repair was the enable of
``u_request_buffer/u_tail_clock_gate``, and after extraction the request
ports again (``req_addr[251]`` to ``u_request_buffer/head_same_dword[250]``):
two hold cells on the port net (335 ps at SS), and a capture register clocked
102 ps ahead of the register that the port budget counts from
(``runs/top_cts_4.rst``).

Top sign-off
------------

The whole run took 67 minutes on 11 cores, most of it drc (337 of the die's
1,682 windows). Its excerpt is ``excerpts/make_signoff_1_top.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, size, placement, design, structure, bench, coverage, crossings,
       grid, equiv, macros, gatesim, parasitics, corners, power, rtl, mutants,
       exceptions, constrained, sdc, routing, goals
     - pass
     -
   * - drc
     - pass, but for its stale pending row
     - no marker in any judged rule; the M7.W.2 fault of run top-signoff-2
       is gone with the 0.544 um straps
   * - levels
     - pass, but for its stale pending row
     -
   * - slack
     - open
     - setup -70.2 ps (func and mbist, SS, ``req_addr[251]`` to
       ``u_request_buffer/head_same_dword[250]``), 127 endpoints, TNS
       -2.69 ns; shift hold -9.3 ps at TT and -9.6 ps at FF (``scan_in[9]``
       to ``u_serializer/issue_index[81]`` SI, 1 and 4 endpoints)
   * - electrical
     - open
     - slew over 320 ps on 191 pins at SS (worst 385 ps at an output port
       buffer), 148 at TT and 189 at FF (worst 387 ps on the scan enable
       tree)
   * - clocks
     - open
     - port registers over 62.5 ps from the mean: 128 of 2,314 at SS, 199 at
       TT and 217 at FF (worst ``u_return/ret_data[294]``, 99.5 ps at FF);
       5 clock pins over 60 ps of slew at TT (worst 95.3 ps,
       ``u_serializer/issue_select[143]``).
   * - ir
     - open
     - VDD 2.64% (18.5 mV at a hold cell at 5.5 um, 101.5 um), VSS 3.22%
       (22.5 mV at the core clock mux) against 1.8%
   * - lvs
     - open (``tool:`` row)
     - no shorts or opens; ``wells`` flags the same 2,112 n-wells inside
       ``u_partition_7`` as in runs top-signoff-2 and -3, with signoff 1.6d
   * - record
     - open
     - no row for the top in ``runs/signoff.csv``

The drc and levels rows were removed from ``signoff/pending`` after this run,
so it ended SIGNOFF FAIL only on those two stale rows besides its open items.
The electrical misses were not reduced by the routing stage's new slew
margin. The worst pins at SS are inputs of output port buffers
(``output37857/A``, ``output38306/A``); why the stage's estimate passed them
has not yet been read.

The own IR step was first started through ``make ir-top`` without the routed
views named. Its prerequisite, the top's final database, made make write the
top's abstract from the placed partition and rebuild the top from synthesis
in the folder that the sign-off run was reading. It was stopped after 14
minutes, in its clock tree stage, before that stage wrote a database. The
abstract was copied back from the routed views (each file compared equal),
and the checks that may have read it while it was wrong (clocks,
constrained, sdc, power and ir) were run again in a folder of their own
(``build/signoff/atu-rerun``, 3 cores). The second run gave the same result
and figures as the first for each of them. The final and routed databases
and the GDS were not touched, but the top's earlier stages in ``build/atu``
now hold that partial rebuild, so the next ``make top-final`` starts from
synthesis. The IR checks now read the final databases as they stand (commit
aeb5099).

Own checks
----------

Each check first failed on its bad input, as it must.

- ``make check-flat-timing``: fails. Func and mbist setup -95.1 ps at SS,
  from ``u_serializer/issue_compare[411]`` to
  ``u_partition_6/capture_compare[411]``; func hold passes (+30.8 ps SS,
  +5.3 ps FF); shift hold -10.8 ps at FF from
  ``u_apb_reset_sync/rst_n_out`` to ``pready``. Flat insertion 931.8 ps at
  SS and 664.1 ps at FF, skew 288.3 ps (SS) and 281.0 ps (FF).
- ``make check-slvt``: passes; 2.01% in the partition, 7.79% in the top,
  3.01% in the whole design.
- ``make check-wells``: passes; 3,011 n-wells, 19,811 taps, none untapped.
- ``make check-four-state``: passes (368 cycles, no unknown control output).
- ``make check-top-floorplan``: passed, but on the wrong database. It ran
  after the stopped rebuild described above had rewritten
  ``build/atu/place.odb`` from the placed partition's abstract, so this run's
  own placement was not checked.
- ``scripts/ir_drop.sh --level atu --limit 2.25`` with the sign-off run's
  power table: fails. At 1.25 times the FP32-add load, VDD 3.31% and VSS
  4.03%; at 1.25 times March C-, VDD 3.07% and VSS 2.87%; all four maps in
  ``images/top_ir_*_5.png`` show the spine's west end hottest.

Not run on this layout: ``make check-scan-top`` (2 h 9 min on the
``top-signoff-2`` layout).
