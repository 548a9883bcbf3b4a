Top, run 5: west-end straps, spread leaves split, hold by flavour swaps
=====================================================================

The top was built again from the grid stage on (``make top-final``,
12 threads) on the routed partition's views of run ``make-signoff-1``, with
the scripts of commit 67f15ff up to global routing and of the commit named
below for the later stages. Changes against run ``top-signoff-4``:

- grid (318a134): 14 M6 straps, 7 a net, halfway between the spine's pairs
  from x = 12 to 130 um, each with copies of its own net's via stacks
  (1,540 vias), where sign-off of ``top-signoff-4`` read its worst VSS drop;
  M6 straps at 5.4 um over the whole spine had overflowed global route at
  x = 144 um (``runs/top_grid_1.rst``, V6).
- clock trunk (f62d18b, 5ea9168): its rule doubles spacing only, and the
  clock port's wire keeps the default rule.
- clock tree (53e1c03): sinks over 25 um from their leaf buffer get a copy of
  it at their centroid, one per side (``flow/top/leaf_split.tcl``); on the
  tree of ``top-signoff-4`` 20 of 641 leaf nets reached past 30 um, up to
  75 um, and sign-off's clock pins over the slew limit sat on such nets.
- shift hold stage (318a134): the scan_in paths get the APB paths' 130 ps
  placement-level margin; sign-off read -55.5 ps at FF where the stage had
  read +39.9 ps, because routing's repair buffers the port wires later.
- routing stage (ff2db26, bc17f23): a buffer halfway on every wire over
  100 um into an output port buffer (sign-off read 410.8 ps of slew at
  ``output38337/A``, 141 um from its INVx2 driver), and a slew margin of
  30% (was 20%).
- ECO (be22728 and later): a hold round after the setup and slew rounds.
  Cells on hold paths under 5 ps get a slower flavour; endpoints still under
  5 ps get the buffers that clock them, up three levels from the leaf, in a
  faster flavour. Each swap is kept only where the endpoint's hold improves,
  worst hold at both corners does not fall and setup at SS stays at or above
  its floor.

ECO trial on the route of run top-signoff-4
-------------------------------------------

The ECO was run on that run's detailed route (``build/atu-eco4``, 3 threads,
the routing stage's SPEF):

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup WNS, SS
     - Hold WNS, FF
     - Hold TNS, FF
   * - before
     - -121.4 ps
     - -11.0 ps
     - -195.8 ps
   * - setup and slew rounds only (as in ``top-signoff-4``)
     - +10.4 ps
     - -11.0 ps
     - -195.8 ps
   * - with slower flavours on hold paths (146 cells L to R)
     - +10.4 ps
     - -8.9 ps
     - -15.6 ps
   * - and the capture leaf buffer and its driver faster (3 buffers)
     - +10.4 ps
     - -0.6 ps
     - -0.6 ps
   * - and up three levels, for endpoints under 5 ps (7 buffers)
     - +10.4 ps
     - +1.2 ps
     - 0.0 ps

The session's constraints are func with scan_en free, so these hold figures
include shift paths between registers, but not the paths from the scan_in
ports, which that mode does not time for hold. The first try of the hold
round crashed (signal 11 in ``Path::vertex``): it read path objects after
a swap had invalidated them. The round now reads every path in full first.

The final and GDS stages were then run on that ECO's database
(``build/atu-eco4``, make's commands), and sign-off's timing checks on it
(``signoff run signoff/atu.toml -D top_build=build/atu-eco4 --only
slack,clocks,electrical -j 3``, ``build/signoff/atu-eco4``):

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 533 s
           fail hold/shift/TT: -0.021173 ns (at least 0), scan_in[13] to u_serializer/issue_index[148]$_DFF_P_/SI; 1 of 22416 endpoints miss
           fail hold/shift/FF: -0.045984 ns (at least 0), scan_in[13] to u_serializer/issue_index[148]$_DFF_P_/SI; 2 of 22416 endpoints miss
   OPEN  electrical   10 of 19 items passed, 532 s
           fail slew/func/SS: 2 pins over; worst output38337/A 0.4108 ns (at most 0.32), output37857/A 0.3512 ns (at most 0.32)

So on that layout the hold round clears hold in func and mbist at every
corner in sign-off too (-11.0 ps at FF before), setup stays met in every
mode, and what is left of hold is the scan_in path, which the ECO's session
does not time for hold and which this run's shift hold stage now takes up.
The electrical misses are unchanged, since the ECO moved no wire.

Its clocks check (2,997 s on 3 cores) passed 18 of 21 items; the 6 clock
pins over 60 ps at TT (worst 108.9 ps at
``u_serializer/issue_select[45]``) remain on that tree, which has no split
leaves, and the port registers stay within the window after the 7 clock
buffer swaps.

Build and sign-off
------------------

- Global route: no overflow after 5 extra iterations; before repair
  -121.2 ps (SS) / -80.7 ps (FF), after repair -16.5 ps / +6.2 ps; 84 port
  wire buffers, 917 slew buffers, 332 hold buffers; 43 split leaf buffers.
- Detailed route: 0 markers after 8 iterations (96 minutes).
- ECO: setup -101.7 to +10.1 ps at SS, hold +5.3 ps (SS) / +12.3 ps (FF),
  239 swaps.
- Shift hold stage: 39 delay cells on APB and scan_in paths.
- Sign-off, ``--only slack,clocks,electrical,ir -j 13``
  (``build/signoff/atu-s5``): slack passes in every mode and corner
  (setup +17.0 ps, hold +5.3 ps); clocks passes (no clock pin over the
  slew limit); ir VSS 1.836% against 1.8% (VDD passes); electrical 2 pins
  over at every corner (place32762/A, 363.2 ps at SS). The whole run
  (drc, lvs, routing and the rest) was not run on this layout.
- Own check ``make check-flat-timing``: fails; its last lines are in
  ``excerpts/top_signoff_5.txt``, not yet analysed. Layout picture:
  ``images/top_route_7.png`` (the routing stage's picture).
