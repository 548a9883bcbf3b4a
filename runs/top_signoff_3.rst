Top sign-off, run 3: shift hold repair, tie cells and the narrower M7 straps
==========================================================================

The top rebuilt from synthesis with the flow of commit c0efc68 (10 threads,
``build/atu``, partition views of ``partition-final-2``), then the whole
sign-off run ``signoff run signoff/atu.toml -j 10 --out build/signoff/atu-3``
on its final database and GDS, and the project's own checks on the same
databases. The later commits up to the one that records this run change no
stage of the top's chain to GDS.

The machine stopped before the run's drc check, the March C- part of the own
IR check and the scan check had finished, and its build folder went with it.
The figures below were copied from the run's reports while it was still
going; no excerpt of its reports could be kept, and its layout picture
(``images/top_route_4.png``) was copied before the stop.

What changed since run top-signoff-2
------------------------------------

- Placement gives every tie load its own tie cell (421 TIELO and 22 TIEHI).
- The grid's M7 straps are 0.544 um wide at half the pitch (5.4 um).
- A new stage between the clock tree and global routing repairs hold under
  the shift constraints, which no stage had timed. It also puts delay cells on
  paths from the APB tree that end off it, to a margin of 130 ps, because the
  placement estimate read those paths 45 to 93 ps better than sign-off did
  (``flow/top/shift_hold.tcl``).
- Nets that share an instance's name are renamed from the clock tree stage
  on. In the routed SPEF such a name annotated nothing (1,001 STA-1652
  warnings in run top-signoff-2), so the routing stage had timed the clock
  trunk with its pin loads alone (2.3 fF against 27.6 fF on
  ``clock_trunk_0``), and its extracted figures were 23 ps better than
  sign-off's.
- Repair at global route uses margins of 40 ps (setup) and 30 ps (hold), up
  from 20 and 10, after the loss measured between that stage and sign-off in
  run top-signoff-2.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - clock tree, after repair (placement parasitics)
     - +57.1 ps
     - -5.1 ps
     - 7,856 hold buffers; 71 balance buffers
   * - shift hold stage (shift constraints)
     - +1,212 ps
     - -74.5 ps before, +39.9 ps after
     - 1,283 hold buffers; 14 delay cells on 5 APB-tree paths
   * - global route, before repair
     - -81.2 ps
     - -31.1 ps
     - no overflow
   * - global route, after repair
     - +5.6 ps
     - +12.9 ps
     - 191 hold buffers (the stage took 62 minutes, most of it in hold repair)
   * - detailed route, extracted in the stage
     - -38.8 ps (TNS -1.369 ns)
     - +11.2 ps
     - 0 markers, 1 h 37 min, 24.2 GB at peak

Setup repair at global route reached +44.4 ps, and the hold buffers and
legalization took it back to +5.6 ps. The worst path starts at a request
address port: two HB4xp67 hold cells (265 ps at SS) sit ahead of its input
buffer, on the branch that also feeds the same-dword compare into
``u_request_buffer/head_same_dword``. The port's budget counts from a
register at the mean clock arrival (679 ps at SS) while the head register's
leaf is at 557 ps.

The top holds 48,350 cells and the whole design 287,086 (``make check-slvt``).
The routed picture is ``images/top_route_4.png``, which the README shows.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, size, design, placement, coverage, bench, structure, grid,
       crossings, equiv, macros, gatesim, parasitics, power, corners, rtl,
       mutants, routing, exceptions, constrained, sdc
     - pass
     -
   * - slack
     - open
     - setup -27.8 ps (func and mbist, SS, ``req_addr[116]`` to
       ``u_request_buffer/head_same_dword[151]``), 56 endpoints, TNS
       -0.583 ns; hold and the shift mode pass at both corners
   * - electrical
     - open
     - slew over 320 ps on 159 pins at SS (worst 449 ps at a serializer
       select driver, ``u_serializer/_3368_/Y``), 39 at TT and 55 at FF
       (scan enable pins, worst 383 ps); the tie cell miss is gone
   * - clocks
     - open
     - 4 clock pins over 60 ps of slew at TT (worst 96.0 ps,
       ``u_serializer/issue_select[143]``); port registers over 62.5 ps
       from the mean: 114 of 2,314 at TT and 180 at FF (worst
       ``u_return/ret_data[308]``, 84.3 ps at FF)
   * - ir
     - open
     - VDD 2.63% (18.4 mV at a hold cell at 5.5 um, 101.5 um), VSS 3.20%
       (22.4 mV at the core clock mux) against 1.8%
   * - lvs
     - open
     - no shorts or opens; ``wells`` flags the same 2,112 n-wells as in run
       top-signoff-2, at x = 497.2 um inside ``u_partition_7``
   * - drc
     - not finished
     - the machine stopped while the check was at 86 of its 337 windows;
       no result was written, so the M7 straps' width (M7.W.2 in run
       top-signoff-2) has not been read on this layout

The lvs ``wells`` item was read against the GDS. The flagged points lie in
single-row n-well strips that run from x = 481.194 to 513.216 um, and these
strips hold tap cells at 481.194, 483.624, 506.142, 508.572 and 513.108 um.
``u_partition_5``, at the same place in its own frame and with the same
orientation, has the same strips and taps 138.672 um to the west and is not
flagged. The item is therefore taken as wrong for this layout, and
``make check-wells`` stands in for it: every merged n-well of the top's GDS
must hold a tap cell. It passed (3,011 n-wells, 19,811 taps, none untapped)
after failing, as it must, with the taps of that row segment left out (33
untapped n-wells).

Own checks
----------

On the same databases, each after its self-test:

- ``make check-flat-timing``: fails. Func setup -131.2 ps at SS, from
  ``u_serializer/issue_compare[62]`` to ``u_partition_7/capture_compare[62]``
  (the partition's view hides it, and sign-off passes that path); hold passes
  (+27.7 ps SS, +5.9 ps FF); shift passes. Flat insertion 874.9 ps at SS,
  skew 239.6 ps (SS) and 236.1 ps (FF), against 595 ps and 100 ps.
- ``make check-slvt``: passes; 2.01% in the partition, 7.89% in the top, 3.00%
  in the whole design.
- ``make check-four-state``: passes (368 cycles, no unknown control output).
- ``scripts/ir_drop.sh --level atu --limit 2.25`` with this run's power table:
  at 1.25 times the FP32-add workload, VDD 3.30% and VSS 4.00% against
  2.25% (fails); the March C- part had not reported when the machine
  stopped.
- ``make check-scan-top``: started, not finished when the machine stopped
  (it took 2 h 9 min on the ``top-signoff-2`` layout).

Open after this run
-------------------

- Setup at the request ports: the hold cells on the port nets feed the
  compare branch too. Putting hold delay on the register branch alone, or a
  post-route ECO, is next. The ECO stage now runs in one session and puts
  fill back only after its route. A trial on the routed partition (176 hold
  cells, 4 threads) reached 301 router violations after four iterations in
  48 minutes and then stopped with DRT-0206 on a net that the repair had not
  touched; the ECO has not yet run on the top.
- Electrical: the serializer's select drivers and the scan enable tree; the
  repair at global route has no slew margin.
- Clocks and skew: the top's tree inserts 875 ps at SS, which also costs the
  port budgets about 60 ps of OCV, since a port delay counts from a register
  pin without reconvergence credit.
- IR: the spine's west end, now 2.63% and 3.20%.
