Hautmont-ATU interface
======================

The ATU is the shared-memory atomic unit of one compute unit. It holds 64 KB in
16 banks and applies one 16-lane atomic request per cycle from the vector pipe.
Returning atomics answer on a 16-lane return link. This note gives everything
seen at the ports and registers of the top level (``atu``) and of the hardened
partition (``atu_partition``), in enough detail to verify from.

All times are in cycles of ``clk`` (1.25 ns) unless a clock is named.

Top-level ports
---------------

Core request link
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, synchronized inside
   * - ``req_valid``
     - in
     - 1
     - a request beat is offered
   * - ``req_ready``
     - out
     - 1
     - the beat is accepted when ``req_valid`` and ``req_ready`` are both 1 at a rising edge; driven from a flop
   * - ``req_op``
     - in
     - 4
     - operation, see the op table
   * - ``req_return``
     - in
     - 1
     - 1 for the returning form; ignored for exchange and compare-and-swap, which always return
   * - ``req_mask``
     - in
     - 16
     - lane enable, bit ``k`` for lane ``k``
   * - ``req_addr``
     - in
     - 256
     - lane ``k`` byte address in bits ``[16k+15:16k]``
   * - ``req_data``
     - in
     - 512
     - lane ``k`` operand in bits ``[32k+31:32k]``
   * - ``req_tag``
     - in
     - 8
     - request tag, echoed on every return beat of the request
   * - ``req_last``
     - in
     - 1
     - 1 on the final beat of a request (every one-beat request, and the second beat of compare-and-swap)

Return link
~~~~~~~~~~~

There is no ready signal on the return link. The receiver must take a beat in
every cycle in which ``ret_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ret_valid``
     - out
     - 1
     - a return beat is present
   * - ``ret_lane_mask``
     - out
     - 16
     - lanes answered in this beat
   * - ``ret_data``
     - out
     - 512
     - pre-op value of lane ``k`` in bits ``[32k+31:32k]``, zero in lanes not in ``ret_lane_mask``, undefined while ``ret_valid`` is 0
   * - ``ret_tag``
     - out
     - 8
     - ``req_tag`` of the request
   * - ``ret_last``
     - out
     - 1
     - 1 on the final return beat of the request

APB
~~~

APB3 slave in the ``pclk`` domain, 100 MHz, asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion, synchronized inside
   * - ``paddr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data
   * - ``pready``
     - out
     - 1
     - low to extend a transfer; low while the APB side is in reset
   * - ``pslverr``
     - out
     - 1
     - 1 on an access to an unmapped address

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mbist_mode``
     - in
     - 1
     - static; gives the 32 macros to the memory BIST controllers. It may change only while ``rst_n`` is asserted
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz; replaces ``clk`` and ``pclk`` while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - static test mode select
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains. The chains are stitched in the layout, so the RTL ties ``scan_out`` low

Operations
----------

Every atomic works on one 32-bit dword. The pre-op value is the dword before
this lane's operation. The new value is written back.

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - New value
     - Forms
   * - 0
     - ``ADD``
     - ``old + v`` modulo 2\ :sup:`32`
     - returning, non-returning
   * - 1
     - ``SMIN``
     - signed minimum
     - both
   * - 2
     - ``SMAX``
     - signed maximum
     - both
   * - 3
     - ``UMIN``
     - unsigned minimum
     - both
   * - 4
     - ``UMAX``
     - unsigned maximum
     - both
   * - 5
     - ``AND``
     - ``old & v``
     - both
   * - 6
     - ``OR``
     - ``old | v``
     - both
   * - 7
     - ``XOR``
     - ``old ^ v``
     - both
   * - 8
     - ``XCHG``
     - ``v``
     - returning only
   * - 9
     - ``FADD``
     - FP32 ``old + v``, round to nearest even
     - both
   * - 10
     - ``FMIN``
     - FP32 minimum
     - both
   * - 11
     - ``FMAX``
     - FP32 maximum
     - both
   * - 12
     - ``CAS``
     - ``v`` if ``old == c``, else ``old``
     - returning only, two beats
   * - 13 to 15
     - ``LOAD``
     - ``old`` (memory unchanged)
     - both

FP32 arithmetic follows IEEE 754 binary32 with subnormal inputs and results
kept, not flushed. Any NaN operand gives the canonical NaN ``0x7FC00000``, as
does ``inf + (-inf)``. An exact zero sum is ``+0`` unless both operands are
``-0``. ``FMIN`` and ``FMAX`` order ``-0`` below ``+0`` and give
``0x7FC00000`` if either operand is a NaN, so they are exact, commutative and
associative. ``CAS`` compares all 32 bits.

Compare-and-swap
~~~~~~~~~~~~~~~~

A ``CAS`` request is two beats. The first beat (``req_last`` = 0) carries the
compare values ``c`` in ``req_data``, and its ``req_op``, ``req_mask``,
``req_addr`` and ``req_tag`` define the request. The second beat
(``req_last`` = 1) carries the swap values ``v``. Only its ``req_data`` is used.
A first beat of any other op with ``req_last`` = 0 is not defined.

Address map
-----------

Atomics are dword operations, so ``addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - dword ``d``
     - ``addr[15:2]``
     - 14-bit dword index
   * - bank
     - ``d[3:0]``
     - global bank, 0 to 15
   * - partition
     - ``d[3:1]``
     - ``u_partition_p`` holds banks ``2p`` (its bank 0) and ``2p+1`` (its bank 1)
   * - index ``i``
     - ``d[13:4]``
     - 10-bit bank-local index
   * - macro
     - ``i[0]``
     - one of the bank's two ``256x64`` macros
   * - half
     - ``i[1]``
     - dword half of the 64-bit row, 0 for bits ``[31:0]``
   * - row
     - ``i[9:2]``
     - macro row

Ordering rules
--------------

These rules give the outcome wherever requests meet on one address or resource.

* One dword, several requests: atomics are applied in request order.
* One dword, several lanes of one request: applied in lane order, except
  non-returning ``FADD``, whose association is given below.
* Two halves of one row: independent dwords. Neither update is lost.
* One bank, several dwords: the order between different dwords is free and is
  not visible at the ports.
* Returns leave in request order. Inside a request, each return beat carries
  the lanes of one pass, and the order of passes is free except that lanes on
  one dword return in lane order.
* A request with ``req_mask`` = 0: a returning one (including ``XCHG`` and
  ``CAS``) returns one beat with ``ret_lane_mask`` = 0, its tag and
  ``ret_last`` = 1. A non-returning one is accepted and has no effect.

Non-returning FP32 add association
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``N`` is the reduction tree's number of inputs (``TREE_INPUTS``, 2 in this
design). The lanes of one request on one dword are taken in lane order and cut
into groups of ``N`` lanes, the last group holding the rest. Groups are applied
in order, so the dword becomes ``((old + S0) + S1) + ...``. Each group sum
``S`` is formed from lanes ``a, b, c, d`` in lane order as ``a`` (one lane),
``a + b`` (two), ``(a + b) + c`` (three) or ``(a + b) + (c + d)`` (four), every
``+`` rounding to nearest even. The association depends on the request alone,
never on timing. All other non-returning ops are exact, so their grouping is
not visible.

Request timing
--------------

A request is accepted at edge E0, the edge at which its last beat is accepted.
A request takes the serializer alone, from E2 at the earliest until its last
pass. If the serializer is free at E2, a one-beat returning request returns its
last beat by E10 (the edge that loads the ``ret_`` register), and a
compare-and-swap at E10 after its second beat, 11 cycles after its first beat.
A request that finds the serializer busy returns later by the number of cycles
that it waits, whatever the banks of the requests ahead. The 14-cycle limit
holds when no request in the unit has a bank conflict. A request behind one
that has a conflict waits for all of its passes, since returns leave in request
order.

``rst_n`` is released through a two-flop synchronizer, so the core leaves
reset at the second rising edge of ``clk`` that samples ``rst_n`` high. In port
terms ``req_ready`` is 0 up to and including the third such edge, and the
first beat is accepted at the fourth. ``req_ready`` is also 0 while
``mbist_mode`` is 1, and while the two-entry input buffer is full. It is 1 at
every other time.

Throughput
~~~~~~~~~~

Each bank takes one dword a cycle, alternating its two macros, and each macro
takes one pass every two cycles. A request whose 16 lanes lie in 16 banks
issues in two cycles, one for each macro, which is 8 lane-atomics a cycle for
every op, compare-and-swap included. Non-returning lanes on one dword take
``ceil(k/N)`` passes, and returning ones one pass each, two cycles apart.

Hardened partition ports
------------------------

The partition has one clock port, ``clk``. Its ``rst_n`` is a synchronous reset
driven from a top-level register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``issue_valid``
     - in
     - 1
     - a pass is on the issue bus
   * - ``issue_phase``
     - in
     - 1
     - macro whose read slot this pass meets; toggles every cycle, with or without a pass
   * - ``issue_op``
     - in
     - 4
     - op code
   * - ``issue_return``
     - in
     - 1
     - returning pass (1 for ``XCHG``, ``CAS`` and every returning request)
   * - ``issue_index``
     - in
     - 160
     - bank-local index ``i`` of lane ``k`` in bits ``[10k+9:10k]``
   * - ``issue_operand``
     - in
     - 512
     - operand (swap value for ``CAS``) of lane ``k``
   * - ``issue_compare``
     - in
     - 512
     - ``CAS`` compare value of lane ``k``
   * - ``issue_select``
     - in
     - 32
     - lanes for this partition, bits ``[15:0]`` for bank 0 and ``[31:16]`` for bank 1
   * - ``result_valid``
     - out
     - 1
     - the partition answers at least one returning lane
   * - ``result_lane_mask``
     - out
     - 16
     - lanes answered by this partition
   * - ``result_data``
     - out
     - 512
     - pre-op values of those lanes, zero in every other lane
   * - ``mbist_mode``
     - in
     - 1
     - macros belong to the BIST controller
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts March C-
   * - ``mbist_done``
     - out
     - 1
     - March C- finished; held until the next start or reset
   * - ``mbist_fail``
     - out
     - 1
     - a read miscompared; final one cycle before ``mbist_done`` rises
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched in the layout; ``scan_out`` is tied low in the RTL

Every ``issue_*`` input except ``issue_select`` is one broadcast bus shared by
all eight partitions. ``issue_select`` is driven separately to each partition.

Pass rules
~~~~~~~~~~

The top builds every pass to these rules, and the partition relies on them.

* A pass carries lanes of one request only, and all of its lanes lie in macro
  ``issue_phase`` of their banks.
* Each bank gets at most one dword a pass: every lane selected for one bank has
  the same index.
* A returning pass gives each bank at most one lane, the lowest pending lane of
  that bank in the current macro.
* A non-returning pass gives each bank one whole group (see the FP32 add
  association), taken from the dword of the bank's lowest pending lane in the
  current macro. If a partition's two groups hold more than ``N`` lanes
  together, only the group whose first lane is lower goes, and the other waits.
* A returning request with no lanes issues one pass with no lane selected, in
  its first cycle at the serializer, in either phase. A non-returning request
  with no lanes issues no pass and takes no cycle at the serializer.
* If the current request has pending lanes but none in macro ``issue_phase``,
  the cycle has no pass.

Partition pipeline
~~~~~~~~~~~~~~~~~~

Edges count from the issue register at the top, which launches a pass at edge
I. ``T`` is twice the number of tree levels: 2 for ``N`` = 2, 4 for ``N`` = 3
or 4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - I+1
     - capture
     - issue bus registered at the partition edge
   * - I+2
     - compact
     - each bank's group packed onto the tree inputs
   * - I+3 to I+2+T
     - tree
     - segmented reduction, two stages a level
   * - I+3+T
     - access
     - macro ``issue_phase`` samples the read address (edge A)
   * - I+4+T
     - ALU 1
     - old value selected, first ALU stage; pre-op value into the result register
   * - I+5+T
     - ALU 2
     - new row into the bank's row register ``Q[macro]``
   * - I+5+T
     - return
     - result buses OR-merged into the ``ret_`` register at the top

Compaction places the larger of a partition's two groups (bank 0 on a tie) on
tree inputs ``0`` upward and the other on the top inputs, both in lane order.
The tree adds inputs ``(0,1)`` and ``(2,3)`` at its first level and their sums
(or the sum of ``(0,1)`` with input 2 for a three-lane group) at the second, so
every group is associated as the FP32 add rule says.

Bank macro slots and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro is single-ported and has no write mask. A macro reads at the access
edges of its own phase and writes at the edges between them. Each bank keeps,
for each macro, a row register ``Q`` (the newest value of the last row that the
macro's passes touched) and a write register ``W`` (the macro's input flops).

For a pass at access edge A on macro ``m``, row ``x``:

* If the macro's pass at A-2 was to row ``x``, the old row is taken from ``Q``,
  into which that pass lands at A.
* Else, if its pass at A-4 was to row ``x``, the old row is taken from ``W``,
  which is loaded with that row at A and written at A+1.
* Else the macro is read at A.

At every access edge A of macro ``m``, with or without a pass, ``W`` is loaded
from ``Q`` with the row of the macro's pass at A-4, unless there was none or the
pass at A-2 was to the same row. The macro writes it at A+1. So a row is
written once when its run of passes ends, three cycles after the last pass's
result lands in ``Q``, and no finished atomic is left only in a register for
longer than that.

Resets
------

The core reset ends at the second rising edge of ``clk`` that samples
``rst_n`` high, when its synchronizer releases, and the APB reset likewise at
the second rising edge of ``pclk`` that samples ``presetn`` high.

``rst_n`` alone clears the core pipeline, aborts a running BIST and drops every
atomic in flight. Rows that those atomics touched are then undefined. The APB
registers keep their values, the last BIST result included, and a BIST that the
reset aborts never reports done. ``req_ready`` is 0 during the reset and in the
first cycle after it.

``presetn`` alone clears the APB registers and leaves the core running,
atomics and any BIST included. ``pready`` is 0 while the APB side is in reset,
so no transfer completes then. A transfer that ``presetn`` interrupts
completes with one wait state after the reset ends. A BIST that was started
before ``presetn`` finishes, but its result is not recorded.

Memory BIST and APB registers
-----------------------------

Software enters memory BIST by asserting ``rst_n``, setting ``mbist_mode`` and
releasing ``rst_n``. It then writes ``CTRL.start``, polls ``STATUS.done`` and
reads ``STATUS.fail``. It leaves by asserting ``rst_n``, clearing
``mbist_mode`` and releasing ``rst_n``. All eight partitions run March C- on
their four macros in parallel, ``10 x 256`` accesses each. Entering and leaving
BIST mode without a start keeps the memory, but for rows of atomics that the
resets drop.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
   * - ``0x000``
     - ``CTRL``
     - bit 0 ``start``: write 1 to start. Reads 0
   * - ``0x004``
     - ``STATUS``
     - bit 0 ``done``, bit 1 ``fail``, bit 2 ``busy``. Read only
   * - ``0x008``
     - ``CONFIG``
     - bits ``[3:0]`` ``TREE_INPUTS``. Read only

The start and the result cross between ``pclk`` and ``clk`` as a four-phase
handshake of single-bit levels, each through a two-flop synchronizer.
``bist_run`` goes from the APB side to the core, and ``bist_done`` and
``core_alive`` come back. ``bist_fail`` crosses as data that is stable while
``bist_done`` is high.

* A write of 1 to ``CTRL.start`` is held with ``pready`` low until the core is
  alive and the previous handshake is idle (``busy`` = 0 and the synchronized
  ``bist_done`` = 0). So a start is never accepted while the logic behind it
  is in reset. When the write completes, ``done`` and ``fail`` are cleared and
  ``busy`` is set.
* ``core_alive`` is 0 during a core reset and rises 32 ``clk`` cycles after it.
  ``rst_n`` clears the APB side's synchronizer of ``core_alive`` as soon as it
  is asserted, so a start write is held from that moment, also when its access
  phase has begun, and the APB side sees every core reset, however short.
* The core sends one ``mbist_start`` pulse to all partitions on the rising edge
  of the synchronized ``bist_run``. A ``bist_run`` that is already high when the
  core leaves reset starts nothing.
* ``bist_done`` rises when every partition has finished a run started by that
  pulse. A ``mbist_done`` held from an earlier run is ignored. ``bist_done``
  falls when ``bist_run`` falls.
* The APB side samples ``bist_fail`` in the first cycle of the synchronized
  ``bist_done``. It records ``done`` and ``fail`` and clears ``busy`` three
  ``pclk`` cycles later if the core is still alive. Done is set at most 2,570
  ``clk`` cycles and seven ``pclk`` cycles after the start write completes.
* A start written while ``mbist_mode`` is 0 tests no macro. The core answers it
  at once, and done and fail are set (``STATUS`` reads ``0x3``) at most six
  ``clk`` cycles and seven ``pclk`` cycles after the write completes. The next
  start is then accepted as usual.
* Reads and every write other than a held start complete with no wait state.
  Writes to ``STATUS`` and ``CONFIG`` and a write of 0 to ``CTRL`` have no
  effect. Any other offset completes with ``pslverr`` = 1 and reads 0.

Each partition controller runs March C- on its four macros in parallel over
rows 0 to 255. w0 writes all zeros and w1 all ones, so a finished run leaves
every word 0.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each row
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

* Every read is compared on all 256 bits in the cycle after the macros sample
  it, and ``mbist_fail`` is sticky.
* ``mbist_done`` rises 2564 cycles after the edge that samples
  ``mbist_start``, and ``mbist_fail`` is final one cycle before.
* ``mbist_start`` and ``rst_n`` clear ``mbist_done`` and ``mbist_fail``.
  A start during a run restarts it.
* A core reset during a run aborts it. ``busy`` falls, and done and fail stay
  0. A core reset asserted before done is recorded, at most two ``clk`` cycles
  and six ``pclk`` cycles after the controllers finish, aborts the run in the
  same way, and one asserted later leaves the result recorded. A failing memory
  is never recorded as a pass.
* After ``presetn`` the core BIST runs on and its result is not recorded. The
  next start restarts the controllers, whether or not they have finished.
