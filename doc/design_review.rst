Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and got only the requirements and the plan. Each finding below
comes with the case that showed it. The table keeps the fix, or the reason for
none, and the test or run that covers it. Tests are runs of the top-level
testbench (``+test=NAME``). A run marked open has not been made yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A spread compare-and-swap issued as two beats on one issue bus returns
       15 or 16 cycles after its first beat, over the 14-cycle limit.
     - high
     - The compare values travel on their own 512 issue wires
       (``issue_compare``) next to the swap values, and the first beat waits in
       a staging register without using an issue cycle. A compare-and-swap
       issues in two cycles and returns 13 cycles after its first beat.
     - ``latency``
   * - DR-2
     - A stride-1 FP32 add stream reads a row whose earlier update is not yet
       written, and the later write puts the stale half back.
     - high
     - Each macro has a row register ``Q`` and a write register ``W``. A pass
       takes the row from ``Q`` or ``W`` when the macro's pass two or four
       cycles earlier had the same row, and reads the macro only otherwise.
     - ``stride``, ``random``, the bank pipeline model
   * - DR-3
     - Adds to both halves of one row are reduced as one segment and applied to
       one half.
     - high
     - Lanes are grouped by dword, and a pass gives each bank one dword.
     - ``halves``
   * - DR-4
     - A pass filled with the next request's lanes gives them the wrong op or
       tag.
     - high
     - A pass carries lanes of one request only.
     - ``workload`` throughput figure, ``mixed``
   * - DR-5
     - An update left in the forwarding register is lost by a core reset long
       after the last pass.
     - high
     - A row is written three cycles after its last result lands unless the
       next pass on its macro continues the run.
     - ``core_reset``
   * - DR-6
     - FP32 add lanes ``2^24, 1, 1, 1`` give ``2^24`` in lane order and
       ``2^24 + 2`` through the tree.
     - medium
     - The specification fixes the association (groups of ``N`` lanes in lane
       order, fixed pairing, groups in order) and the model follows it.
     - ``rounding``, model self-tests
   * - DR-7
     - A pass issued just before ``mbist_mode`` rises returns a stale value and
       loses its write.
     - medium
     - ``mbist_mode`` may change only while ``rst_n`` is asserted. The bench
       asserts it.
     - ``mbist``
   * - DR-8
     - A poll reads done with fail clear when fail is set a cycle after done.
     - medium
     - Done rises one cycle after fail is final, and fail is sampled when the
       synchronized done is seen.
     - ``mbist_fault``
   * - DR-9
     - A 12 um macro channel cannot hold a bank's ALU, input flops and hold
       buffers.
     - high
     - The channel holds only the macro input flops and hold buffers. The ALU
       sits at the channel's mouth.
     - ``partition-place-2``: 55.0% utilization, no overflow, channels at
       27% of their rows
   * - DR-10
     - The top's unit table added up to 14,000 cells, not 17,000.
     - medium
     - Rebuilt from register widths, then replaced by the first synthesis:
       the top has 23,913 cells and 6,289 flops, over the estimate of 16,000,
       mostly in the grouping stage and the input buffer. The RTL sets no size.
     - ``top-place-2``, ``excerpts/top_synth_units.txt``
   * - DR-11
     - Partition origins at 5, 139, 273 and 407 um lie off the M3 and M5
       tracks.
     - medium
     - Partition origins and widths are multiples of 0.432 um in x.
     - top floorplan check in CI; ``top-route-2``: global route without
       overflow, and the router's pin access found an access point on every
       partition pin (18,046) and every cell pin

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - With the tree filled by whatever lanes are ready, one FP32 add request
       gives ``2^24`` or ``2^24 + 2`` on one word depending on whether another
       word's row was already forwarded.
     - high
     - Groups are cut from the request alone and never split across passes.
       A pass takes whole groups, and the tree pairs lanes by position in the
       group.
     - ``rounding``, ``random``, model self-tests
   * - DR-13
     - A compare beat on the issue bus makes a stream of spread
       compare-and-swaps reach 16 lanes in 3 cycles, below 8 a cycle.
     - high
     - Same fix as DR-1. A compare-and-swap issues in two cycles. In the
       case's second part, three spread requests ahead of the compare-and-swap
       have no bank conflict. The compare-and-swap waits a cycle for
       ``req_ready`` and returns its last beat 12 cycles after its first at
       N = 2, within the 14-cycle limit.
     - ``latency`` (back-to-back requests from idle, worst 12 cycles),
       ``mixed``, front-end unit bench (2.000 issue cycles per spread
       compare-and-swap)
   * - DR-14
     - A BIST start written during core reset is accepted and lost, and a
       second start can read the first run's done.
     - high
     - The start write is held with ``pready`` low until the core is out of
       reset and the previous four-phase handshake has ended. ``rst_n`` clears
       the APB side's ``core_alive`` synchronizer at once, so the hold begins
       as the reset is asserted, also in a write's access phase. Done is taken
       only while the start handshake is open.
     - ``mbist`` (a start swept across the assertion of ``rst_n`` at a
       ``pclk`` of 11.07 ns), ``mbist_fault`` (a start after a one-cycle core
       reset), BIST unit bench
   * - DR-15
     - A returning request with an empty lane mask makes no pass, so its tag
       never returns.
     - medium
     - It issues one empty pass, which returns a beat with no lanes, its tag
       and ``ret_last``. An empty non-returning request is dropped.
     - ``mixed``
   * - DR-16
     - Alternating FP32 add and integer add requests land two results on one
       forwarding register in the same cycle, giving 6.4 lane-atomics a cycle.
     - medium
     - Each macro has its own row register, and every op lands two cycles after
       its access, so results never meet.
     - ``stride``: ``alternating_lane_atomics_per_cycle`` 8.000
