Both levels, run 4 of make signoff: feed repeaters, middle channel straps
========================================================================

One ``SIGNOFF_RECORD=1 make signoff`` at commit ea0b570 rebuilt the top from
its pdn stage (the partition's stages were up to date) and ran both sign-off
runs with ``--record`` and every own check (09:17 to 11:21, 2 h 4 min,
12 threads for the top). It ended with ``13 passed, 1 failed``
(top-signoff).

Why
---

Run ``make-signoff-3`` failed on the top's clock and IR:

- Flat insertion 617.0 ps at SS against 595 ps, and skew 112.4 ps at SS. The
  late end was the compare gate's tree. One register stood behind a slew
  buffer on a tree buffer that drove 14 loads; the clone step counted only
  the buffers among them.
- Read on that run's final database (extracted SPEF, SS), every group fed
  through the west register feed arrived 36 to 45 ps later than the clock
  tree stage's balance had put it: the gated trees, register root 0 and the
  port registers. The groups fed from the centre and the partitions' pins
  came out within 15 ps of the estimate. The feed's repair buffer
  (``wire43447``, a BUFx16f 103 um west of the centre) drove a net of which
  101.5 um ran on M4 (DEF of that run), with 141 ps of slew at its far end
  against 67 ps estimated, and 46.3 ps of wire delay against 20.6 ps.
- Sign-off ir read VSS 1.8177% against 1.8% at the south end of the south
  row's middle channel, whose rails reach M7 through one M3 strap of each
  net. The own IR check read VSS 2.300% against 2.25%.

Changes (commit ea0b570)
------------------------

- Power grid: the gaps between partitions that hold rails of a net (the
  south row's middle channel) get M6 straps at the spine's pitch. Each takes
  copies of the via stacks (M3 to M6, M6 to M7) and the M4 and M5
  rectangles of the spine's lowest strap of its net, where the M3 or M7
  strap runs through the new strap. 15 straps, 83 vias and 15 rectangles.
- Clock tree: a feed whose farthest load stands more than 120 um away gets a
  BUFx24 repeater on the centre line halfway to that load. The gate feeds are
  BUFx24 (were BUFx12). Feeds, repeaters and gate feeds get the trunk's
  spacing rule. The wide-driver clone step counts every load but the tree
  builder's dummy loads (22 clones, were 14).
- ``make signoff`` passes ``--record`` to both sign-off runs when
  ``SIGNOFF_RECORD=1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-3``
     - this run
   * - Top sign-off
     - 27 passed; failed ir, record; open lvs
     - 26 passed; failed ir, electrical; open lvs
   * - Top setup at SS / hold at FF, sign-off
     - +10.7 / +20.4 ps
     - +29.2 / +8.3 ps (no swap needed for timing in the ECO)
   * - Flat insertion at SS
     - 617.0 ps (fails)
     - 550.3 ps
   * - Flat skew at SS / FF
     - 112.4 / 93.4 ps (SS fails)
     - 90.8 / 76.3 ps
   * - Partitions' registers, late at SS
     - 504.5 to 559.0 ps
     - 479.3 to 525.7 ps
   * - Top registers, late at SS
     - 518.5 to 617.0 ps
     - 459.5 to 550.3 ps
   * - Sign-off ir at the workload, VDD / VSS
     - passes / 1.8177% (fails)
     - 1.199% / 1.674%
   * - Own IR, FP32-add load at 1.25x, VDD / VSS
     - 2.171 / 2.300% (VSS fails)
     - 1.557 / 2.057%
   * - Own IR, March C- at 1.25x, VDD / VSS
     - 1.814 / 1.914%
     - 1.586 / 1.629%
   * - Top cells, whole design (``make check-slvt``)
     - 48,188, 285,948
     - 47,401, 285,161
   * - Electrical, sign-off
     - passes
     - 77 pins over the slew limit at SS, 73 at TT, 83 at FF (fails)

Flat timing (``excerpts/make_signoff_4_checks.txt``)::

    FLAT CLOCK slow insertion_ps 550.3 skew_ps 90.8 PASS
    FLAT CLOCK fast insertion_ps 397.9 skew_ps 76.3 PASS
    FLAT TIMING PASS: modes func shift mbist, setup and hold met at both corners, clock skew and insertion within limits (386 s)

Read on this run's final database (extracted SPEF, SS, by group root):

.. list-table::
   :header-rows: 1

   * - Group
     - balance estimate (mean)
     - extracted min / mean / max
   * - port registers
     - 526.1
     - 484.1 / 499.3 / 545.9
   * - register root 0
     - 538.2
     - 498.9 / 507.3 / 516.2
   * - tail gate
     - 517.8
     - 476.6 / 486.9 / 496.1
   * - head gate
     - 522.3
     - 459.5 / 492.4 / 501.3
   * - compare gate
     - 535.9
     - 466.9 / 510.7 / 550.3
   * - partitions (pin plus view mean)
     - 530.1
     - 484.0 to 497.4 (pins 332.6 to 346.1 ps)

Every group now comes out 25 to 40 ps earlier than the balance's estimate,
the west-fed groups as much as the others, so the west feed's own error is
gone. The feed nets ran on M6 and M7 (DEF of this run: the west repeater's
net 159.7 um on M6 and 21.0 um on M7, under 3 um on lower layers). The late
end (550.3 ps) and the early end (459.5 ps) both lie inside gated trees: the
compare gate's tree spreads 83 ps and the head gate's 42 ps, against 9 to
20 ps for the register roots.

Sign-off ir passes (VSS 1.674% at ``clock_trunk_0``, (15.7, 101.3) um, the
spine's west end). Its pending row, now without a failure, made the ir check
fail on that row alone ("nothing fails under the pending row atu:ir: remove
the row"). The own IR check's worst point is the same area (map
``images/top_ir_workload_vss_10.png``).

The new failure is electrical: every pin over the slew limit sits on two
nets at the spine's west end.

- ``u_request_buffer/net39678``: a BUFx5 (SL) that placement added, driving
  69 loads in a box of 7.5 x 15 um. 13.5 fF of wire; 157.6 ps at the driver
  and 361.3 ps at the far pins (SS).
- ``net43366``: a BUFx24 driving 107 scan enable pins. 13.2 fF of wire;
  55.6 ps at the driver and 375.0 ps at the far pins (FF).

Both had passed the routing stage's estimate under its 30% margin. The ECO's
flavour swaps cannot help there (3 swaps, 96 pins over before, 83 after).
The design has 40 or more signal nets of over 64 loads, most of them the
scan enable tree and the request and return buffers' selects; only these two
went over the limit in this run, and none in run ``make-signoff-3``.

Partition sign-off: SIGNOFF PASS (27 passed; record not applicable, written).
lvs is open on the same ``wells`` item (2,104 n-wells in ``u_partition_7``,
``tool:`` row); ``make check-wells`` passes. Scan shift through 16 chains,
SLVT (3.72% of all cells), the floorplan checks and the four-state
simulation pass. Both sign-off runs wrote their figures to ``signoff.csv``
(``--record``), so the record check was not compared in this run.

The layout picture is ``images/top_route_12.png``.
