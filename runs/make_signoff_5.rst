Both levels, run 5 of make signoff: wide signal nets cloned
===========================================================

One ``SIGNOFF_RECORD=1 make signoff`` on the flow of commit d6853a7 (the
commit that adds this record) rebuilt the top from its clock tree stage (whose inputs changed by the
clone procedure's new arguments; it wrote the same balance report as run
``make-signoff-4``) and ran both sign-off runs with ``--record`` and every own
check (11:57 to 13:58, 2 h 1 min, 12 threads for the top). It ended with
``13 passed, 1 failed`` (top-signoff).

Why
---

Run ``make-signoff-4`` failed sign-off's electrical check on 77 pins at SS
(83 at FF), all on two nets at the spine's west end that drove 69 and 107
loads; their routed wires raised the slew from 157.6 and 55.6 ps at the driver
to 361.3 and 375.0 ps at the far pins, and both had passed the routing stage's
estimate.

Change
------

The routing stage, before global routing, gives every buffer that drives
more than 64 loads of a signal net a clone of itself for the farther half of
them, with the clock tree's clone procedure (now given the nets and a name
prefix). 77 clones were added.

Results
-------

- Top sign-off (``excerpts/make_signoff_5_top.txt``): ``27 passed; failed:
  electrical; open: lvs``. electrical's 19 slew and load items pass; it failed
  only because its pending row (``atu:electrical``) no longer had a failure,
  and the row is now removed. lvs is open on the ``wells`` item (2,104 n-wells
  in ``u_partition_7``, ``tool:`` row); ``make check-wells`` passes (3,011
  n-wells, 19,811 taps, none untapped).
- Top timing in sign-off: setup +25.3 ps at SS, hold +17.7 ps at FF. The
  ECO found 0 pins over the slew limit and swapped nothing.
- Sign-off ir: VDD 1.207%, VSS 1.680% at ``clock_trunk_0`` (limit 1.8%).
- Flat timing check: PASS; insertion 539.3 ps at SS, skew 83.2 ps at SS and
  63.9 ps at FF, setup +16.6 ps, hold +4.8 ps.
- Own IR at 1.25 times the FP32-add load: VDD 1.557%, VSS 2.071%; March C-
  VDD 1.586%, VSS 1.643% (limit 2.25%).
- Partition: SIGNOFF PASS (27 passed, record written). Scan shift through 16
  chains, SLVT (3.72% of 285,130 cells; top 47,370), both floorplan checks and
  the four-state simulation pass.

The layout picture is ``images/top_route_13.png``. The own IR maps of this
run were not committed; those of run ``make-signoff-4``
(``images/top_ir_workload_vss_10.png``) show the same hot spot at the spine's
west end.

Not run: a whole sign-off run after removing the ``atu:electrical`` row; with
the row gone, the top's open items are the ``wells`` tool row alone.
