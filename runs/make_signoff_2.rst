Rebuild from an empty folder: make signoff, run 2
==================================================

The machine was replaced, and the build folder with it. ``make signoff``
started at 14:18 at commit c1a2988 in an empty folder and ran end to end in
one invocation: partition, top, both sign-off runs and every own check, in
2 h 55 min. Two commits landed while it ran, each before the first stage that
reads it started, so the content stamps took them in:

- 9895d26 (partition views tabled over the input slew, with a max_transition
  on data inputs), committed at 14:29; the views stage ran at 14:49.
- fd06e14 (the core clock mux fixed at x = 14 um), committed at 14:33; the
  top's synthesis started at 14:51.

The layout is therefore that of commit fd06e14's scripts. Because 9895d26
also changed one line of ``flow/partition.mk``, which every partition stamp
reads, the partition's floorplan check rebuilt its synthesis to placement at
15:12; the routed partition, its views and its GDS are those of the first
pass. On this machine the partition took 33 minutes to its views (6 threads,
8 for detailed routing) and the top 1 h 46 min (12 threads).

Partition
---------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   SIGNOFF PASS atu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS partition-ir, partition-floorplan, partition-scan

The partition's sign-off took 1,108 s on 3 cores. Setup is +5.0 ps and hold
+5.8 ps (+7.7 and +5.3 ps in run ``make-signoff-1`` from the same partition
scripts on the earlier machine); static drop in the own check at 1.25 times
the FP32-add load 0.424% (VSS), under 0.75%.

Partition views
---------------

The slow view's checks now depend on the slew at the pin. For one request
input at SS the setup constraint reads 6.2 ps at 5 ps of slew and 105.3 ps at
320 ps, and hold 26.3 ps and -72.9 ps: the input's hold cell slows with its
input slew. The view carries 4,925 tabled checks, and 1,239 input pins and
buses carry the 320 ps limit.

Top build
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - clock tree, before repair
     - -78.8 ps
     - -120.6 ps
     - placement parasitics; 37 leaf buffers split off
   * - clock tree, after repair
     - +104.5 ps
     - -5.3 ps (TNS -6.8 ps)
     - 193 hold buffers; partition clock pins at 464 to 466 ps (SS, late)
   * - shift hold stage
     - 
     - -24.8 ps before
     - 1,143 hold buffers
   * - global route, before repair
     - -244.6 ps
     - -64.0 ps
     - no overflow; worst at ``u_request_buffer/u_tail_clock_gate`` ENA
   * - global route, after repair
     - -6.3 ps
     - +3.5 ps
     - 549 slew misses (674 buffers), 154 port wires buffered halfway,
       129 hold buffers
   * - detailed route, extracted
     - -19.1 ps
     - +2.7 ps
     - 0 markers after 10 iterations, 48 minutes
   * - ECO and final
     - +20.9 ps
     - +5.1 ps
     - 7 flavour swaps; 2 pins over the slew limit left

The layout picture is ``images/top_route_8.png``. The top holds 51,522 cells and the whole design 290,266 (``make check-slvt``).

Top sign-off
------------

``signoff run signoff/atu.toml -j 11`` (excerpt in
``excerpts/make_signoff_2_top.txt``):

.. code-block:: text

   SIGNOFF FAIL atu (not signed off): 23 passed; failed: routing, ir, clocks;
   open: drc, lvs, electrical, record

- slack passes every mode at every corner: setup +20.9 ps, hold +5.1 ps.
- routing and ir fail only because nothing fails under their pending rows
  any more: the detailed route is clean in sign-off, and the static drop is
  under 1.8% on both rails. The mux's move took VSS from 1.836% to a pass.
- clocks: ``port_skew`` in func and mbist at every corner, one register of
  2,314: ``u_core_reset_sync/rst_n_out`` at 693.8 ps against a mean of
  593.5 ps at SS (limit 62.5 ps). The tree had left the reset synchronizer
  on the shared register tree, since the port tree held only the request and
  return registers.
- electrical: 2 pins over 320 ps in every mode at SS,
  ``u_return/ret_data[400]$_SDFF_PN0_/D`` 345.2 ps and ``ret_data[484]`` 332.0
  ps. Each is the only load of an OA21x2 (SL, so the ECO has no faster
  flavour) 157 and 153 um away.
- drc: 1,136 markers each of M4.AUX.3 and M4.W.5 (337 windows of 1,682), all
  at the copied via stacks of the spine's west-end straps: pdngen puts a plain
  M4 rectangle beside each M3-to-M6 stack, and the copy had taken the vias
  only.
- lvs: the ``wells`` item, as in every earlier top run (a ``tool:`` row).

Own checks
----------

- Flat timing (``make check-flat-timing``, both final netlists with their
  SPEF): setup and hold pass in every mode and corner. Func setup is +5.0 ps
  at SS, inside ``u_partition_1``, and hold +5.1 ps at FF; the serializer-to-
  partition path that read -145.7 ps in run ``top-signoff-4`` now meets. The
  check fails on its clock line: insertion 744.2 ps and skew 173.9 ps at SS
  (172.9 ps at FF) against 595 ps and 100 ps.
- IR at 1.25 times each virus load (``make ir-top``): FP32-add VDD 1.971%,
  VSS 2.271% against 2.25% (fails; 2.400% in ``top-signoff-4``), hottest at
  the spine's west edge west of the straps and in the die's southeast corner;
  March C- VDD 1.629%, VSS 1.886% (pass). Maps:
  ``images/top_ir_workload_vss_7.png`` and ``images/top_ir_workload_vdd_7.png``.
- Top scan shift: 16 chains, 34,024 flops, 2,395 shifts, pass (1,067 s).
- Top floorplan, SLVT share (2.97% of the whole design), n-well taps (3,011
  n-wells, none untapped) and the four-state simulation pass.

Changes that follow
-------------------

Commits 49c9ba4 (the registers behind ``rst_n`` join the port tree; two-pin
nets from logic cells over 100 um get a buffer halfway) and 23c9d71 (the
copied stacks take their M4 rectangles) answer the clocks, electrical and
drc misses; they are built in run ``top-signoff-6``.
