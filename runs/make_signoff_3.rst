Both levels, run 3 of make signoff: SLVT clock trees, register feeds at the tap, centred bump grid
================================================================================================

One ``make signoff`` at commit 47466d6 rebuilt the partition from its scan
stage and the top from synthesis, then ran both sign-off runs and every own
check (04:52 to 08:01, 3 h 9 min, 12 threads for the top). It ended with
``11 passed, 3 failed`` (top-signoff, top-ir, flat-timing).

Why
---

On the layout of run ``top-signoff-7`` the flat insertion delay was 647.2 ps
at SS against 595 ps, and the skew at FF 127.2 ps against 100 ps. Reading the
clock paths of that layout showed:

- A partition clock pin took seven buffer stages from the mux, and its
  registers five more, all in LVT.
- The west half's buffer of the partition tree also drove two register roots,
  33.7 fF against the east half's 18.0 fF, and the west partitions' pins were
  reached about 25 ps later.
- The clock gates were fed from the trunk's first stages, so their trees
  needed 10 to 13 BUFx2 delay buffers (210 to 265 ps at SS). Those shrink to
  about half at FF, where the partitions' trees shrink to 0.7, so the gated
  registers were the early end of the skew at FF.
- One buffer of the port registers' tree drove 29 leaf buffers, and its leaves
  were the top's late end.

The top's own IR check read VSS 2.271% against 2.25% at 1.25 times the
FP32-add load, worst in the die's southeast corner, 54 um east of the last
bump column of the grid from (25, 25) um.

Changes
-------

- 19f7467, top clock tree: SLVT buffers in the trunk and every tree, a trunk
  buffer every 140 um at most, the partition tree's halves driving the pin
  buffers directly, a register feed for each half at the trunk tap that drives
  the register roots and a buffer for the half's clock gates, the port
  registers' root at their centroid, and a clone for any tree buffer that
  drives more than 12 buffers. The balance takes back a round's delay buffers
  where they leave a group further from the target.
- 19f7467, power grid: the bump grid is centred on the die (12 columns from
  x = 14.44 um, 6 rows from y = 19.72 um). The floorplan check now asks that
  the outermost bumps stand within half a pitch of each die edge, and fails on
  the layout of run ``top-signoff-7`` (51.5 um at the east edge).
- 19f7467, floorplan: pclk is placed in the middle of the south pin row, and
  the routing stage no longer swaps it with ``prdata[0]``.
- 47466d6, partition: SLVT clock buffers, and cells joined to a macro channel
  are moved inside it before legalization (a trial stopped on a hold buffer
  overhanging the channel's edge, DPL-0017).

Clock tree trials on the scan database of run ``top-signoff-7`` (placement
parasitics, clock wires as M6, SS) led to this structure. A west feed one
trunk stage earlier was tried and dropped: it left the register groups 118 to
222 ps early and needing chains again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-7``
     - this run
   * - Partition view, late register latency at SS, mean / max
     - 177.4 / 194.9 ps
     - 151.3 / 167.7 ps
   * - Partition sign-off
     - PASS (``make-signoff-2``)
     - PASS, 28 passed
   * - Top setup at SS, sign-off
     - +12.3 ps
     - +10.7 ps (the ECO read -55.8 ps before 58 hold cells went to SLVT)
   * - Flat insertion at SS
     - 647.2 ps
     - 617.0 ps (fails)
   * - Flat skew at SS / FF
     - 90.0 / 127.2 ps
     - 112.4 / 93.4 ps (SS fails)
   * - Partitions' registers, late at SS
     - 572.2 to 646.2 ps
     - 504.5 to 559.0 ps
   * - Own IR, FP32-add load at 1.25x, VDD / VSS
     - 1.986 / 2.271%
     - 2.171 / 2.300% (VSS fails)
   * - Sign-off ir, VSS at the workload
     - passes
     - 1.8177% against 1.8% (fails)
   * - Top cells, whole design
     - 50,545, 289,289
     - 48,188, 285,948

Flat timing (``excerpts/make_signoff_3_checks.txt``)::

    FLAT ARRIVAL slow top registers 6283 early_ps 452.1 525.3 late_ps 518.5 617.0 spread_ps 98.5
    FLAT ARRIVAL slow u_partition_0 registers 3468 early_ps 453.4 479.1 late_ps 524.1 556.8 spread_ps 32.7
    FLAT CLOCK slow insertion_ps 617.0 skew_ps 112.4 FAIL
    FLAT CLOCK fast insertion_ps 446.9 skew_ps 93.4 PASS

The partitions' registers now end at 559.0 ps. The late end is the top's
compare gate tree: ``u_group/group_compare[508]`` at 617.0 ps, behind a BUFx4
that the routing stage gave its clock pin for slew (75 ps at SS) on a
BUFx16f that drives 14 loads, and 61 registers of the same tree from 595.0 to
600.1 ps. On the extracted path the west register feed (77.7 ps), its
repeater (46.5 ps) and the gate feed (80.2 ps, a BUFx12 driving five gates)
take 204 ps from the tap at SS. The clone step counts buffers only: that
BUFx16f drove 12 leaf buffers, the register and one of the tree builder's
dummy loads (a CKINVDCx20) in the clock tree database, and kept them all.

The southeast corner's VSS drop fell from 15.9 to 12.7 mV, but the south end
of the middle channel rose to 16.1 mV (own check) and 12.7 mV in sign-off's
ir at the workload's power. That channel holds no M6 strap and one M3 strap of
each net, so its rows reach M7 through that strap only, up to the spine about
90 um north, and its nearest VSS bump moved from (275, 25) to
(264.44, 19.72) um. The map is ``images/top_ir_workload_vss_9.png``.

Sign-off of the top (``excerpts/make_signoff_3_top.txt``): ``27 passed;
failed: ir, record; open: lvs``. record failed on the cell area and power,
which the new trees moved (6,782.8 against 7,027.9 um2, 198.46 against
194.02 mW). Runs of ``signoff run --only power,size --record`` and
``--only placement --record`` on this layout wrote those figures to
``signoff.csv``. lvs is open on the same ``wells`` item (2,104 n-wells in
``u_partition_7``, ``tool:`` row). Scan shift through 16 chains, SLVT
(3.73% of all cells), n-well taps, the floorplan checks and the four-state
simulation pass; the partition's own IR is 0.453% (VSS) against 0.75%.

The layout picture is ``images/top_route_11.png``.

Not run: a whole sign-off run with ``--record`` after the two partial ones,
so the record check has not been seen to pass on this layout. The balance's
take-back of overshooting delay buffers did not fire in this run, so that path
of the clock tree stage has not run yet.

After the run, a commit merged the two centroid loops of the clock tree stage
into one procedure. The stage, run up to its balance on this run's scan
database in a scratch folder (4 threads), wrote the same balance report as
this run and the same log and clock arrivals as the same scratch run before
the change.

Next
----

- Clock: the clock tree stage estimated the compare gate's registers at up
  to 556.8 ps (placement parasitics, clock wires as M6), and extracted they
  reach 600.1 ps; the partitions' pins were estimated within about 10 ps. The
  feeds' path must be estimated better before the tree is judged there. In a
  scratch rerun of the stage on this run's scan database (which gave the same
  balance report), counting every load in the clone step and a BUFx24 gate
  feed took ``group_compare[508]`` off the wide buffer but left the
  estimated late end at 577 ps. Give the register feeds repeaters, so that
  the top's registers can be balanced to the partitions', which now end at
  559.0 ps.
- IR: M6 straps in the channels, joined to the M3 and M7 straps there. As a
  what-if on this run's final database (an ad hoc script, not part of the
  flow, loaded through the IR script's edit hook), 15 such straps of 0.288 um
  with 82 single-cut vias took the own check at 1.25 times the FP32-add load
  to VDD 1.557% and VSS 2.129%, the middle channel's south end from 16.1 to
  9.6 mV; the worst VSS point is then ``clock_trunk_0`` at the spine's west
  end (14.9 mV). The straps were not checked against the signal wires, so
  the pdn stage must place them before routing.
