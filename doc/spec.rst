Hautmont-ATU specification
==========================

The ATU is the shared-memory atomic unit of one GPU compute unit. It holds
64 KB of shared memory in 16 banks, takes one 16-lane atomic request per cycle
from the vector pipe, and answers returning atomics on a 16-lane return link.
It is built in ASAP7 at 800 MHz as a top level, ``atu``, that holds eight
copies of one hardened partition, ``atu_partition``. Each partition holds two
banks of two ``fakeram_256x64`` macros, so the design has 32 macros.

The ports, op codes, address map, ordering rules and registers are in the
Hautmont-ATU interface note. This document gives the structure, the pipeline,
the floorplan, the clocks and the power grid, and derives their sizes and
margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Work
   * - top
     - request buffer
     - ``atu_request_buffer``
     - two-entry beat FIFO, ``req_ready`` from a flop
   * - top
     - grouping
     - ``atu_group``
     - bank decode, 120 dword compares, FP32 add groups, compare staging
   * - top
     - serializer
     - ``atu_serializer``
     - pending-lane mask, pass selection, issue register
   * - top
     - return
     - ``atu_return``
     - OR merge of the eight result buses, tag delay line, ``ret_`` register
   * - top
     - BIST and APB
     - ``atu_mbist_control``, ``atu_apb``
     - start handshake, status, synchronizers
   * - partition
     - capture
     - ``atu_partition``
     - issue bus registered at the partition edge
   * - partition
     - compaction and tree
     - ``atu_reduce``, ``atu_compact``, ``atu_tree``
     - each bank's group packed onto ``N`` tree inputs and reduced
   * - partition
     - bank
     - ``atu_bank``
     - row registers, write registers, forwarding, two-stage RMW ALU
   * - partition
     - ALU
     - ``atu_op_unit``, ``atu_fp_add``
     - integer and FP32 ops in two stages
   * - partition
     - memory
     - ``atu_sram``
     - one macro behind its BIST input mux
   * - partition
     - memory BIST
     - ``atu_mbist``
     - March C- on the partition's four macros

Pipeline
--------

A pass is the set of lanes that the serializer sends to the partitions in one
cycle. Every pass takes the same number of stages, so passes never overtake
each other and returns leave in order without a reorder buffer. Edges count
from E0, at which the request's last beat is accepted. ``T`` is the number of
tree stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - E0
     - input buffer
     - top, west end
   * - E1
     - group register
     - top
   * - E2, E3
     - issue register (one pass each)
     - top
   * - I+1
     - capture
     - partition
   * - I+2
     - compaction
     - partition
   * - I+3 to I+2+T
     - tree
     - partition
   * - I+3+T
     - macro access
     - partition
   * - I+4+T
     - ALU stage 1, result register
     - partition
   * - I+5+T
     - ALU stage 2 into the row register; ``ret_`` register
     - partition; top, west end

FP32 add needs two stages per tree level, and integer lanes are delayed to
match, so ``T`` is 2 for ``N`` = 2 and 4 for ``N`` = 3 or 4.

Latency
~~~~~~~

A spread request has lanes in both macros of its banks. It issues at E2 for one
macro and at E3 for the other, and its last beat loads the ``ret_`` register at
E3 + 5 + T. With ``N`` = 2 (``T`` = 2) that is E10, 10 cycles, and with ``N`` =
3 or 4 it would be E12. A compare-and-swap issues after its second beat like
any other request and returns one cycle later counted from its first beat: 11
cycles here. The limit is 14 cycles, so ``N`` = 5 (``T`` = 6, 15 cycles for
compare-and-swap) is excluded.

Throughput
~~~~~~~~~~

Each macro is read in every other cycle (its phase) and written in the cycles
between, so a bank takes one dword a cycle as long as its passes alternate
macros. A spread request puts one lane in each bank and needs one cycle for
each macro, so it issues in two cycles: 16 lanes every two cycles, 8
lane-atomics a cycle. This holds for every op, because compare-and-swap sends
its compare values on wires of its own and its first beat uses no issue cycle.

Lanes on one dword go one group of ``N`` a pass when they do not return, and one
lane a pass when they do. Passes to one macro are two cycles apart, so with ``N`` = 2
16 non-returning lanes on one word take 8 passes (16 cycles) and 16 returning
ones take 16 passes (32 cycles).

Bank pipeline
~~~~~~~~~~~~~

Every pass to a macro arrives in that macro's read slot, so the macro's port
does one read and one write in every two cycles and never needs arbitration.
Each op lands its new row in the macro's row register ``Q`` two cycles after
the access, integer and FP alike. The next pass to the same macro comes two
cycles later and finds the row there. A row leaves ``Q`` through the write
register ``W`` at the macro's next access and is written one cycle later, unless
the next pass continues the run on the same row. The forwarding rules in the
interface note follow from this timing. Because each macro has its own ``Q``,
an FP result and an integer result never land on one register in the same
cycle.

The integer path is one cycle from the macro's read data to the ALU's stage
register: the row-half select, a 32-bit add or compare and the result select.
The macro's clock-to-output is 218 ps in its typical view, 240 ps with the 10%
derate for a typical-only view, which leaves about 930 ps of the 1,210 ps left
after setup uncertainty for the mux and ALU stage 1.

Sizing parameter
~~~~~~~~~~~~~~~~

``TREE_INPUTS`` (``N``) sets the tree's inputs and the size of FP32 add groups.
It is set in the package ``atu_pkg``. Values 2 to 4 meet the latency limit.
Trial synthesis gave 25,859 cells a partition for ``N`` = 2, 31,773 for 3 and
36,765 for 4, against the estimate of 27,000, so ``N`` is 2. The tree then has
one FP32 adder and one integer node, shared by the partition's two banks.

Floorplan
---------

The die is a 2:1 rectangle. Two rows of four partitions lie above and below a
horizontal spine of top logic. South-row partitions are placed R0 and
north-row ones MX, so that every partition's pin edge faces the spine. The
request and return pins are on the west edge at the spine's end. APB, scan and
``mbist_mode`` are on the south edge near its middle. The clock enters at the
southwest corner.

Partition
~~~~~~~~~

At the plan's estimate of 27,000 cells of about 0.11 um\ :sup:`2` the cells
take 2,970 um\ :sup:`2`. The four macros take 4 x 16.72 x 42 = 2,809
um\ :sup:`2`. At 54% utilization over the core that is 10,700 um\ :sup:`2`, for
example 124 x 86 um. The floorplan script recomputes the outline from each
synthesis. With ``N`` = 2 the cells take 3,462 um\ :sup:`2`, and the outline is
127.008 x 92.61 um, 53.8% at the floorplan.

The macros stand upright along the edge away from the spine, in two facing
pairs, one pair a bank, with a 12 um channel between the pin edges of a pair.
The channel holds only the macro input flops and their hold buffers. Each
bank's ALU sits at the channel's mouth, the tree above it, and the capture
registers and compaction nearest the pin edge. Signal pins are on M3 and M5
along the spine edge, issue pins in the middle and result pins to both sides,
with the clock pin at the centre. Partitions route on M2 to M6. Origins and
widths are multiples of 0.432 um, the least common multiple of the M3 (0.036),
M5 (0.048) and site (0.054) pitches, so that partition pins lie on the top's
tracks.

Spine
~~~~~

The issue bus carries 16 x (10 + 32 + 32) bits of index, operand and compare
value, plus about 8 control bits, to all eight partitions: 1,192 wires. Each
partition also gets its own 32-bit lane select, 256 wires at the west end. The
result merge brings 529 bits from every column. About 1,980 horizontal wires
therefore pass the west end of the spine. The floorplan script sizes the spine
so that they take 60% of the M4 (0.048 um pitch) and M6 (0.064 um pitch)
tracks, 90.3 um, rounded up to 90.99 um on the placement grid. With 11.664 um
channels the die is 578.88 x 289.44 um, a 2:1 rectangle.

Clock
~~~~~

The clock pin sits at the southwest corner, and its net runs up the west gap
to the core clock mux at the spine's west end. From the mux a trunk of BUFx24
buffers, one every 140 um or less, runs along the spine's centre line towards
the centre of the eight partition clock pins. Its last stage, the tap, drives
three kinds of buffer at the centre:

- The root of the partition tree. It drives a buffer for each half, and each
  half's buffer drives a buffer beside each of its four partition clock pins.
  The south and north pins of a column face each other across the spine, and
  every pin sees the same wire length.
- A register feed for each half. It drives a register root beside each of the
  half's columns, from which the tree builder makes the tree of the ungated
  registers nearest that column, and a BUFx24 at the centroid of the half's
  clock gates.
- The root of the port registers (those on the request and return ports and
  behind rst_n), which stands at their centroid on its half's feed.

A feed whose farthest load stands more than 120 um away gets a BUFx24 repeater
on the centre line halfway to that load, and the loads nearer the repeater move
to it. The tree builder makes each gated tree below its gate. A tree buffer that
drives more than 12 loads gets a clone, which takes the farther half of them.
Every buffer of the trunk and the trees is SLVT, here and in the partitions,
but for the delay buffers below.
The trunk, the partition tree, the feeds, their repeaters and the gate feeds
are routed with twice the default spacing, and the nets among them that drive
no clock pin on M6 and M7.

After the trees are built, each register root, each gated tree, the port
registers and the partitions form a group. A partition's registers count from
its clock pin plus the latency that comes with its views (the mean late
arrival at its registers, written with each corner's Liberty). Each group's
mean late arrival at the slow corner is brought to the latest group's by LVT
BUFx2 delay buffers at the group's root. Fed from the tap, the register groups arrive
close to the partitions' registers, so few delay buffers are needed. Delay
buffers shrink more from SS to FF than the partitions' trees do, and long
chains of them had made the gated registers early at FF.

The longest path, to the clock pin of a partition in an outer column, is about
630 um from the clock pin: about 100 um to the mux, 270 um of trunk and 250 um
of tree. At about 50 ps per 100 um of buffered wire that is 320 ps, and a
partition's own tree adds about 180 ps, against the 595 ps insertion limit.
SRAM clock pins are disconnected
before clock tree synthesis in the partition and joined to its register tree
after it.

Power
-----

Bumps sit on a 50 um grid over the whole die, VDD and VSS alternating in a
checkerboard. The grid is centred on the die with as many columns and rows as
fit with each bump's straps inside the core: 12 columns from x = 14.44 um and
6 rows from y = 19.72 um, VDD at the southwest bump. M9 (vertical) and M8 (horizontal)
straps, 1.6 um wide, alternate between VDD and VSS every 3.125 um, an eighth
of the bump pitch, since neither layer carries signals. Every bump lands on a
strap of its own net. M7 straps join them to the
partitions' M6 straps, which are the partitions' supply pins. Partitions use M1
and M2 rails with M5 and M6 straps, and the M5 straps cross the macros' M4
supply bars. The M5 straps stand 2.7 um apart, so that no cell is more than
1.35 um of rail from a strap. At 5.4 um the clock buffers at the macro
channels' mouths dropped 0.98% at the workload's power, over the partition's
share.

Static drop scales with current. The limit is 3% at 1.25 times the worse
power-virus load, which is 2.4% at the load's own power. We give 0.6% to the
partition's grid and 1.8% to the top, and these are the limits that sign-off
holds at the workload's power. The two virus loads are:

* FP32 adds from all lanes to spread addresses, operands toggling every cycle
  (the ``workload`` run);
* March C- on all 32 macros at once, each macro taken as 3 mW when accessed
  every cycle (the ``mbist`` run).

The southwest partitions are the expected hot spot, beside the clock trunk's
buffers.

The top's database holds only the partition's abstract, so the top's own IR
check cannot see a partition's cells or its grid below M6. Each partition
instance is taken at the partition's total power for the load, spread evenly
along its M6 straps in loads 2.7 um apart, where the partition's M5 straps take
the current down. The M6 straps count as wires of the top's grid, and the drop
below them belongs to the partition's share. For the workload the partition's
power is the sum of its sign-off power table, and for March C- the sum of the
table that the partition's own check writes, with its four macros at 3 mW each.
Because the spread is even, a hot spot inside a partition, such as its macros
during March C-, does not show at the top.

The top's rails reach M7 through M3 straps every 5.4 um and M6 straps in the
spine, every 10.8 um and every 5.4 um at its west end, where the request
buffer and the clock trunk draw most. The south row's middle channel, the one
gap between partitions that holds rows, gets M6 straps of its own every
10.8 um, tied to its M3 and M7 straps, so that its cells do not draw through
90 um of M3 strap up to the spine.

Timing
------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Modes
   * - ``req_`` inputs and ``req_ready``
     - 0.5 ns against ``clk``
     - func, mbist
   * - ``ret_`` outputs
     - 0.625 ns against ``clk``
     - func, mbist
   * - APB
     - 4.0 ns against ``pclk``
     - func, mbist
   * - every port
     - 5.0 ns against ``scan_clk``
     - shift
   * - partition ``issue_`` inputs
     - 0.7 ns against ``clk``
     - func, mbist
   * - partition ``result_`` outputs
     - 0.7 ns against ``clk``
     - func, mbist

Uncertainty is 40 ps setup and 10 ps hold on ``clk`` and 300 ps setup on
``pclk`` and ``scan_clk``. Setup is closed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% on-chip variation. Clock skew is at most 100 ps and insertion
delay at most 595 ps from the corner pin. SLVT cells are at most 25% of the
cells.

The partition budgets split the spine's cycle. The issue register at the west
end drives about 450 um of wire to the farthest partition, with repeaters,
which leaves the 0.55 ns after the 0.7 ns input budget for the wire. The result
register drives the OR merge back along the spine within the same split.

Test and memory BIST
--------------------

Every flop is a scan flop except those with an asynchronous clear: the two
reset synchronizers and the APB side's ``core_alive`` synchronizer. Each
partition has 4 chains, and the top has 16, each made of two partition chains
and a share of the top's flops, with a lockup latch where a chain crosses clock
trees. In
shift mode ``scan_mode`` and ``scan_en`` are 1 and clock muxes give
``scan_clk`` to the core and APB trees. The BIST controller's clock gate takes
``scan_en`` on its test enable.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on the four macros of every partition in parallel, 2,560 accesses. The
start, done and fail crossing and the register map are in the interface note.
