Protocol models
===============

We check the ordering rules of the ATU with two small Murphi models before the
serializer and bank RTL. The first follows the messages of one request from the
vector pipe to its return beats. The second follows one bank cycle by cycle,
with its row and write registers. Both are checked with rumur at the smallest
size at which requests collide, and ``make model`` runs them through
``model/murphi/run.sh``. The run is not part of CI.

Pass protocol model
-------------------

The model holds the vector pipe, the two-entry input buffer, the serializer,
one bank with its memory, and the return merge. They exchange four kinds of
message.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Carries
   * - request
     - vector pipe, input buffer
     - tag, op, returning form, lane mask, lane addresses and operands
   * - pass
     - serializer, bank
     - op, returning form, ``issue_phase``, selected lanes with their addresses and operands
   * - result
     - bank, return merge
     - lane mask and pre-op values of one returning pass
   * - return beat
     - return merge, vector pipe
     - tag, lane mask, pre-op values, ``ret_last``

The size is three requests of two lanes each, on one bank of two macros with
two rows of two dwords in each macro. Requests are either a non-returning
add-one or a returning exchange. Each exchange lane writes ``8 + 2 * tag +
lane``, so each value in memory names the lane that wrote it. ``TREE_INPUTS``
is 2.

A message that its receiver does not expect is an error. The checks are:

* each pass keeps the pass rules of the Hautmont-ATU interface (all lanes in
  macro ``issue_phase``, one dword a bank, one lane a bank when returning, at
  most ``TREE_INPUTS`` lanes, no empty non-returning pass)
* a result with no returning pass in flight is an error
* a return beat must belong to the oldest returning request still open, and
  each lane returns once with the pre-op value that applying the requests in
  order, and lanes in lane order, gives
* ``ret_last`` comes on the beat that answers the last lane and on no other,
  and a returning request with no lane returns one empty beat with
  ``ret_last``
* when all requests are done, memory equals the sequential result
* a request with pending lanes issues a pass within two cycles, and no state
  other than the finished one is stuck

Decisions
~~~~~~~~~

* Passes and results travel in FIFO channels, because all passes take the
  same number of stages. The channels hold two passes and one result, so up to
  three returning passes are in flight, and they can belong to different
  requests.
* The bank applies a pass when it takes it. Its internal timing is the subject
  of the bank pipeline model.
* The bank answers each returning pass, with an empty result when no lane was
  selected. The return merge pairs each result with the oldest entry of its tag
  queue, as the fixed return delay does in the RTL.
* The phase in which the serializer starts a request is free, since any number
  of idle cycles can come before it. This allows more than the RTL does.
* A returning request with no lane issues its empty pass in its first cycle, in
  either phase (see the counterexamples).
* Rows and halves are not visible at this level, so the four dwords of a macro
  are a scalarset, and so are the two macros. Symmetry reduction then keeps one
  state of each class.
* Every rule uses up a request, a lane, a message or the single quiet cycle, so
  the state graph has no cycle. We run rumur with stuck-state detection and a
  rule that is enabled only in the finished state, which is cheaper than a
  liveness property and checks the same thing here.

Left out
~~~~~~~~

* A second bank, so the limit of ``TREE_INPUTS`` lanes for the two groups of
  one partition is not exercised, nor a return beat with lanes from several
  banks.
* Groups that split. With two lanes and ``TREE_INPUTS`` = 2 each group goes
  in one pass, so ``ceil(k/N)`` passes on one dword are left to the testbench.
* Compare-and-swap with its two beats, returning add-one and the other ops.
  Other returning ops issue like the exchange.
* Resets, memory BIST, request timing and the grouping stage.

Bank pipeline model
-------------------

The model is one bank from the access edge to the macro write, clocked edge by
edge. Capture, compaction and the tree only delay a pass by a fixed number of
cycles, so the model starts at edge A. At each edge the macro whose read slot
it is gets either no pass or an add-one pass to any row and half. Memory values
therefore count the atomics applied to each dword.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``phase``
     - macro whose access edge comes next
   * - ``access``, ``alu``
     - pass sampled at the last edge and pass past ALU 1, with the forwarding source chosen at A
   * - ``read_data[m]``
     - macro read data
   * - ``row_register[m]``
     - ``Q``, the row that the macro's pass landed at its last access edge
   * - ``write_register[m]``
     - ``W``, loaded at an access edge and written at the next edge
   * - ``last_slot[m]``, ``older_slot[m]``
     - the macro's passes at A-2 and A-4, or none
   * - ``memory``, ``golden``
     - macro contents and the sequential result
   * - ``stale_age[m][row]``
     - cycles since the last landing of a row that its macro does not hold yet

The forwarding select and the write rule follow the Hautmont-ATU interface,
Bank macro slots and forwarding, and are written as two small functions. The
old row comes from ``Q`` if the
macro's pass at A-2 had the same row, from ``W`` if its pass at A-4 had it, and
from the macro otherwise. ``W`` is loaded at each access edge of its macro
with the row of the pass at A-4, unless there was none or the pass at A-2 had
the same row. There are no stalls, because the interface states none.

The checks are:

* the old row of each pass, both halves, equals the golden row when the pass
  was issued
* a macro never reads and writes at one edge
* a row that its macro does not yet hold is written within 3 cycles of its last
  landing in ``Q``
* after 6 idle cycles the pipeline and ``W`` are empty and memory equals golden

The run is bounded at 8 passes. Covers confirm that each forwarding source is
used and that the bound is reached with the memory drained.

Decisions
~~~~~~~~~

* A finished atomic is taken to be one whose row has had its last landing.
  Inside a run of passes to one row the earlier results stay in ``Q`` by
  design, so the 3-cycle limit counts from the run's last landing.
* ``W`` is loaded at each access edge of its macro whether or not a pass
  arrives there. Otherwise a run followed by idle cycles is never written.
* The select is made at A from the pass history and used in ALU 1, where ``Q``
  and ``W`` hold the rows loaded at A.
* The old row is checked as a whole, so a lost update to the other half shows
  at the next read of the row and not only at the end.
* ``Q`` is undefined when nothing lands, because no rule reads it before the
  next landing. The hardware keeps it.

Left out
~~~~~~~~

* Ops other than add-one. FP32 add and the other ops take the same two ALU
  stages, so their timing adds nothing here.
* The second bank, the result register, resets and the BIST mux.
* Sequences longer than 8 passes.

Results
-------

Both models were run with ``model/murphi/run.sh`` (rumur 2025.02.02, two
threads). Each run has a 300 s limit.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - pass protocol
     - 326 bits
     - 5,969,457
     - 16,403,136
     - 88 s
     - no error
   * - bank pipeline
     - 217 bits
     - 10,951,722
     - 24,961,274
     - 75 s
     - no error

The first version of the pass protocol model, with two results in flight and
both forms of add-one, had not finished after 30 minutes. We cut it to the
size above.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``run.sh`` also builds one mutant of each model and requires its check to fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check that fails
   * - ``ret_last`` on every beat
     - ``ret_last before every lane returned``, on a returning request with two lanes on one dword
   * - old row taken from the macro instead of ``W``
     - ``old row differs from the sequential value``

Once, by hand, we also dropped the ``W`` load after an idle slot. The 3-cycle
write check then failed on a pass followed by idle cycles, whose row stayed in
``Q``.

Counterexamples
---------------

Returning request with no lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Hautmont-ATU interface, Pass rules, says that a returning request with no
lanes issues one pass with no lane selected, and also that a cycle has no pass
if the current request has no lane in macro ``issue_phase``. Read in that
order, the second rule holds for an empty request in both phases. The model
then found this trace:

#. The vector pipe sends a returning ``XCHG`` with ``req_mask`` = 0.
#. The serializer takes it in phase 0 and finds no lane in macro 0, so it
   issues nothing.
#. In phase 1 it again finds no lane. The request is never issued and does not
   return.

The rule must change to "If the current request has lanes but none in macro
``issue_phase``, the cycle has no pass", and it should say that the empty pass
goes in the request's first issue cycle, in either phase. The model follows
that reading.

Testbench cases:

* a returning ``XCHG`` with ``req_mask`` = 0, issued in each phase, alone and
  between two returning requests, which returns one beat with
  ``ret_lane_mask`` = 0 and ``ret_last`` = 1, in request order

Write register forward
~~~~~~~~~~~~~~~~~~~~~~

The mutant that reads the macro instead of ``W`` failed on these passes, from
the first edge (phase 0):

#. Edge 0, macro 0, row 1, half 1.
#. Edge 1, macro 1, row 1, half 0.
#. Edge 2, macro 0, row 0, half 1.
#. Edge 3, no pass.
#. Edge 4, macro 0, row 1, half 0. The pass at A-4 was to row 1, so ``W`` is
   loaded with it at edge 4 and written at edge 5. The macro read at edge 4
   returns the row without the first pass, and ALU 1 sees half 1 as 0 instead
   of 1.

An earlier run found the same fault on a second sequence, in which macro 1
passes to row 0 at A and A+4 with no pass at A+2. The unchanged model passes
both sequences.

Testbench cases:

* one bank, one macro, passes to rows x, y, x in consecutive read slots, to the
  other half of x the second time, with the return and final memory checked
* the same with an idle slot in place of y
