Both levels, run 10 of make signoff: the port register's clock moved by ECO
=======================================================================

Run ``make-signoff-9`` failed the top's clocks check on one register.
``u_return/ret_data[478]`` was clocked 63.8 ps after the mean of the top's
registers at SS, against the port budgets' 62.5 ps. The clock tree stage had
split it off its port register leaf onto a BUFx16f of its own, 50 um east of
the leaf buffer, so its clock crossed that wire and one more buffer. The
leaf buffer and the two above it were SLVT already, so the ECO stage's
flavour swaps could not move it.

We added a clock ECO stage (``flow/top/clock_eco.tcl``) after the swaps. A
port register still more than 55 ps from the mean moves to the nearest leaf
that reaches the same clock source through buffers alone, whose registers
lie within 30 ps of the mean, and on which the register's own setup and hold
checks keep 20 ps after the shift in latency. The buffer left without a load
is removed. The register went to ``clknet_leaf_28_clock_registers_0``, whose
buffer stands 0.5 um away::

    u_return/ret_data\[478\]$_SDFF_PN0_/CLK: +63.8 ps from the mean, on clock_leaf_split_2_net43379
      clknet_leaf_28_clock_registers_0: 0.5 um away, its registers 13.1 ps from the mean at worst,
        the clock moves -50.7 and -42.7 ps, worst slack of the register's checks then 40.3 ps
    u_return/ret_data\[478\]$_SDFF_PN0_/CLK now +14.0 ps from the mean
    Extracted after the ECO: ... worst port register 35.3 ps from the mean, 0 over 62.5 ps

The first try routed only the two touched nets on top of the old wires. The
detailed router took up every net with a guide again, and stopped at 80% of
its first iteration on a scan enable pin without access point (DRT-1231), on
a net that the ECO had not touched. The stage now removes every signal wire
after the incremental global route and routes again from the guides. That
took 49 minutes and ended with 0 markers, and the stage's extracted slack
moved from +15.7 to +17.4 ps (setup, SS) and from +15.9 to +16.5 ps (hold,
FF).

The layout was built at commit baa1d4a. The bench then gained the stimulus
of commit 0eaa4fd, which catches partition mutants 91 and 108, and the
sign-off runs and own checks ran on 0eaa4fd. ``make signoff`` started both
sign-off runs at once, and the top's levels check found no judged partition
run, because the partition's run empties its folder as it starts. Both runs
were made again one after the other from the checkout (commit 92e0ed7, whose
build inputs equal 0eaa4fd's), and ``make signoff`` now starts the top's run
only after the partition's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-9``
     - this run
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed), the same layout
   * - Top sign-off
     - SIGNOFF FAIL on clocks
     - SIGNOFF OPEN (28 passed), open on lvs alone
   * - Port register furthest from the mean at SS (limit 62.5 ps)
     - 63.8 ps
     - 35.3 ps (ECO stage's extraction), clocks passes in sign-off
   * - Top setup at SS / hold, sign-off
     - +13.0 / +11.4 ps
     - +14.3 / +10.5 ps
   * - Sign-off ir, VDD / VSS (limit 1.8%)
     - 0.950% / 1.287%
     - 0.951% / 1.288%, at ``clock_trunk_0``
   * - Own IR at 1.25x, FP32-add VDD / VSS (limit 2.25%)
     - 1.179 / 1.600%
     - 1.177 / 1.614%
   * - Flat setup / hold, every mode
     - +11.8 / +3.5 ps
     - +11.8 / +3.5 ps, every register clocked
   * - Flat insertion at SS, skew at SS / FF (limit 100 ps)
     - 571.6 ps, 99.0 / 88.1 ps
     - 566.1 ps, 93.3 / 88.0 ps
   * - Partition mutants, all / control (limits 85% / 70%)
     - 86.7% / 75.0%
     - 86.7% / 85.0%
   * - Top scan shift
     - pass, 16 chains
     - pass, 16 chains, 2,394 shifts

The top's clocks check passes in every mode and corner. The port register
furthest from the mean is now ``u_return/ret_lane_mask[8]``, 35.3 ps after
it at SS, and the flat skew at SS fell from 99.0 to 93.3 ps, since the moved
register had set it. Power (212.5 mW), IR and the partition's figures are as
in ``make-signoff-9``.

lvs stays open on the ``wells`` item, which flags the same 2,104 n-wells
inside ``u_partition_7`` as before. It finds no short and no open, and
``make check-wells`` passes (3,011 n-wells, none untapped). The row keeps
its ``tool:`` reason.

The partition's mutant check lost survivors 91 and 108 to the new bench
stimulus and keeps seven. The top's check keeps three (11, 27 and 95), in a
draw that differs from that of ``make-signoff-7`` since the top's RTL
changed.

Excerpts are in ``excerpts/make_signoff_10_top.txt``,
``excerpts/make_signoff_10_partition.txt``,
``excerpts/make_signoff_10_checks.txt`` and
``excerpts/make_signoff_10_clock_eco.txt``. The picture is
``images/top_route_17.png`` (``make top-picture``), and the own IR maps are
``images/top_ir_workload_vdd_14.png``, ``images/top_ir_workload_vss_14.png``,
``images/top_ir_mbist_vdd_10.png`` and ``images/top_ir_mbist_vss_10.png``.
