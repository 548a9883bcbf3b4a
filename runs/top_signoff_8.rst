Top level, sign-off run 8: open only on the wells tool row
=========================================================

Run ``make-signoff-5`` ended with ``failed: electrical`` at the top only
because the pending row ``atu:electrical`` had no failure left. With that row
removed (commit 50d2ebc), we ran the top's whole sign-off once more on the same
layout, to see which items stay open:

::

    signoff run signoff/atu.toml --record -j 11 --out build/signoff/atu-s13

It ran from 15:28 to 15:53 (25 min, signoff 1.6d) on the final database and
GDS of run ``make-signoff-5`` (flow of commit d6853a7). Nothing in the layout
was rebuilt.

Results
-------

The verdict is ``SIGNOFF OPEN atu (not signed off): 28 passed; open: lvs``
(``excerpts/top_signoff_8.txt``). The 18 figures written by ``--record`` equal
those of run ``make-signoff-5``, so ``signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - slack, setup at SS (func, mbist)
     - +25.3 ps, ``u_serializer/pending_now[0]`` to the head clock gate's enable
   * - slack, hold at FF (func, mbist)
     - +17.7 ps, ``req_data[243]`` to ``u_request_buffer/tail_data[243]``
   * - slack, hold at FF (shift)
     - +13.8 ps, the same path
   * - electrical
     - 0 pins over, worst slew 303.6 ps at ``u_partition_5/issue_operand[481]`` (SS, limit 320)
   * - clocks, port skew at SS
     - 42.5 ps (limit 62.5), 0 of 2,314 port registers over
   * - ir at the workload
     - VDD 1.207%, VSS 1.680% at ``clock_trunk_0`` (15.7, 101.3) um (limit 1.8%)
   * - drc
     - 0 violations beyond a stock block's markers (258 rules)
   * - lvs
     - no shorts, no opens (52,844 nets), every port labelled; ``wells`` open

The ``wells`` item was tried again under 1.6d, as the ``tool:`` row asks. It
flags the same 2,104 n-wells at x = 497.2 um inside ``u_partition_7`` as runs
``make-signoff-3`` to ``make-signoff-5``, and ``u_partition_5`` (same cell, same
orientation MX) again shows none. A query on the final database found no
top-level instance that overlaps either partition. The row stays, and
``make check-wells`` (3,011 n-wells, 19,811 taps, none untapped, run
``make-signoff-5``) stands in.

The own IR maps of run ``make-signoff-5`` are now in ``images/``
(``top_ir_workload_vdd_11.png``, ``top_ir_workload_vss_11.png``,
``top_ir_mbist_vdd_7.png``, ``top_ir_mbist_vss_7.png``).

Grid script after the run
-------------------------

Commit 2121984 moves the via-stack copies of the power grid stage into one
procedure. Run on the same floorplan database, the old and the new script
wrote byte-identical ``pdn.odb`` files, equal to the one in the build. A
``make top-final`` at that commit then reran the pdn stage alone, since every
later stage's stamp hashes its input database and found it unchanged. The
layout judged here is therefore the one that the flow at 2121984 builds from
the top's pdn stage on.

Not run: the partition's sign-off (SIGNOFF PASS in run ``make-signoff-5`` on
an unchanged layout) and the own checks, whose figures stand in run
``make-signoff-5``.
