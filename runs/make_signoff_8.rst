Both levels, run 8 of make signoff: the BIST handshake fixes
=============================================================

This run lays out the two fixes of the APB start handshake (a start held
from the moment ``rst_n`` is asserted, and a start in functional mode answered
at once), with the stronger FP32-add workload and the flow changes that go
with them. The build folder was empty. We built the levels by hand, so that
the partition could start while the RTL change was written, and then ran
``SIGNOFF_RECORD=1 make signoff``, which found every stage current and ran
both sign-off runs with ``--record`` and every own check.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make partition-final``
     - bc7651e (the partition's inputs are unchanged since)
     - 04:36 to 05:23
     - routed partition and its views
   * - ``make top-final``, first
     - 66a89d1
     - 05:23 to 07:04
     - stopped in the routing stage on GRT-0232
   * - ``make top-final``, again from the clock tree stage
     - caff7be
     - 07:05 to 09:12
     - routed top
   * - ``SIGNOFF_RECORD=1 make signoff``
     - bbbc45c
     - 09:23 to 10:30, stopped at landing
     - partition SIGNOFF PASS, top SIGNOFF FAIL on ir and levels

The top's first route
---------------------

The global route after timing repair stopped the stage::

    violation type: Horizontal congestion
        srcs: net:clock_registers_west_repeater_net
        comment: capacity:18 usage:200 overflow:182
    violation type: Vertical congestion
        srcs: net:clock_gates_west_net
        comment: capacity:21 usage:200 overflow:179
    [ERROR GRT-0232] Routing congestion too high.

Both nets carry the clock trunk's non-default rule. The west gate feed, a
BUFx24 placed at its five gates' centroid, stood at (82.9, 149.9) um over a
pair of the grid's M3 straps (83.69 um), whose via stacks rise to the spine's
M6 straps right there, between the buffer's input and output pins. The first
global route of the stage had needed 20 and then 12 extra iterations and 19
minutes, and disabled the rule on the repeater's net to finish (GRT-0273).
The new synthesis had moved the centroid there; the earlier layouts had
their gate feed elsewhere. The hold repair at global route (4,249 endpoints
within its 30 ps margin) took about 38 minutes, and again about 30 on the
rerun, since every inserted buffer updates the global route.

The fix (commit caff7be) moves gate feeds and feed repeaters east until no M3
strap lies within 1 um of them. The west gate feed moved 1.8 um east. The
rerun's first global route needed 6 extra iterations and 3 min 19 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-7``
     - this run
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed), the same layout
   * - Partition power at the workload
     - 22.0 mW
     - 22.8 mW
   * - Top setup at SS / hold, sign-off
     - +10.1 / +14.4 ps
     - +15.2 / +17.2 ps
   * - Top routing stage after repair, setup at SS
     - +18.7 ps
     - +6.0 ps, +19.0 ps after the ECO's swaps
   * - Top power at the workload
     - not recorded here
     - 212.5 mW
   * - Sign-off ir, VSS
     - 1.712%
     - 2.024% (limit 1.8%, failed)
   * - Own IR at 1.25x, FP32-add VDD / VSS
     - 1.557 / 2.114%
     - 1.686 / 2.529% (limit 2.25%, failed)
   * - Own IR at 1.25x, March C- VDD / VSS
     - 1.571 / 1.686%
     - 1.529 / 1.714%
   * - Flat setup / hold, every mode
     - +10.1 / +3.5 ps (func only timed behind held gates)
     - +11.8 / +3.5 ps, every register clocked in every mode
   * - Flat insertion at SS, skew at SS / FF
     - 539.0 ps, 72.0 / 63.0 ps
     - 543.5 ps, 82.1 / 57.8 ps
   * - Return latency, bench
     - 11
     - 12 (back-to-back requests now measured)

The top's sign-off also failed levels, which read ``report.json`` of a
trial partition run left in ``build/signoff``. With that folder removed,
``signoff run signoff/atu.toml --only levels`` passed (run ``top-levels``).
The crossings check passed with the new reset entry for the APB side's
``core_alive`` synchronizer. The top's mutant check passed. The partition's IR
(0.461% worst), floorplan and scan checks passed. The top's own scan shift
check had not ended when the run was stopped for landing.

The IR miss is the stronger virus: every operand bit of the FP32-add
workload now toggles from one request to the next, where it changed with
probability one half before. The worst VSS point sits 5.5 um from the west
edge at y = 122.9 um, beside the request port. Straps there have not been
added. The hand-off views of the top (LEF, three Liberty files, three SDCs)
were written by ``top-final`` in 10 minutes.

Excerpts are in ``excerpts/make_signoff_8_top.txt``,
``excerpts/make_signoff_8_partition.txt`` and
``excerpts/make_signoff_8_checks.txt``. The picture is
``images/top_route_15.png``.
