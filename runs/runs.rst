Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, func mode. Hold is
given only where a clock tree exists. Overflow is global-route overflow (at
placement, the routability estimate's global route). Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um\ :sup:`2`
   * - ``partition-place-1``
     - atu_partition, N = 4
     - 4fe12b3
     - placement
     - -6.8
     - -30.1
     - not timed
     - 0
     - not run
     - 139.968 x 101.25 = 14,172
   * - ``top-place-1``
     - atu, N = 4 abstract
     - b2843d8
     - placement
     - +162.7
     - 0
     - not timed
     - 16
     - not run
     - 613.44 x 306.72 = 188,155
   * - ``partition-place-2``
     - atu_partition, N = 2
     - f7899d4
     - placement
     - -28.4
     - -110.4
     - not timed
     - 0
     - not run
     - 127.008 x 92.61 = 11,762
   * - ``top-place-2``
     - atu, N = 2 abstract
     - b499f5b
     - placement
     - +81.7
     - 0
     - not timed
     - 0
     - not run
     - 578.88 x 289.44 = 167,551

Records:

- ``sizing_trial.rst``: the choice of ``TREE_INPUTS``
- ``partition_place.rst``: ``partition-place-1`` and ``-2``
- ``top_place.rst``: ``top-place-1`` and ``-2``

Short report excerpts of the newest runs are in ``excerpts/``.
