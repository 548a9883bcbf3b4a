Top-level placement
===================

``make top-place`` writes the partition's abstract (LEF, and Liberty for each
corner from its own session) from the placed partition, synthesizes ``atu``
with the partition as a hard macro, and runs the project's floorplan,
power-grid and placement stages. Timing uses ideal clocks and placement
parasitics, so the partition abstract's arcs come from a partition without a
clock tree.

top-place-1 (N = 4 abstract, commit b2843d8)
--------------------------------------------

The floorplan script sized the spine from the partition's pin count (1,191
broadcast, 256 select and 528 result bits at 60% of the M4 and M6 tracks) to
90.99 um, set 11.664 um channels and put the partition origins on the 0.432 um
grid. The die came to 613.44 x 306.72 um. Synthesis gave 23,919 top cells, and
placement 33,840 with the port buffers and repeaters of the broadcast. WNS was
+162.7 ps with TNS 0; the worst register path is the serializer's pending-lane
loop into ``issue_select``. The routability estimate showed 16 overflows (M2 6,
M4 10).

top-place-2 (N = 2 abstract, commit b499f5b)
--------------------------------------------

The first try on the smaller partition stopped in the grid stage::

    Error: pdn.tcl, 118 no VSS strap on M9 under the bump at (575.0, 25.0) um

The die is now 578.88 um wide, so the bump column at 575 um has its VSS strap
3.2 um to the east of the bump, past the core. pdngen left that strap out and
the bump loop found nothing under it. The fix leaves out a bump whose straps
would reach past the core, so the outermost column is dropped on this die.

After the fix the die is 578.88 x 289.44 um with 33,411 placed top cells, WNS
+81.7 ps, TNS 0 and no overflow (30.2% usage, ``excerpts/``). The worst path is
a func-mode bound on a scan input to a partition pin (``scan_in[2]`` to
``u_partition_1``). The top floorplan check passes. Not run yet: top scan
insertion, clock tree, routing, hold and IR drop.
