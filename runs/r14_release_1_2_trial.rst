Run 14: release 1.2 on the development build
============================================

Run 14 was the first pass of release 1.2's stages on the development build, whose release 1.0 base is run 11's database (checked against ``eco/release-1.0.sha256``).
It ran the spare stage, the patch and its rounds, the views and one sign-off run of ``signoff/kv_slice_1_2.toml`` without ``--record``.
The stages ran from commits 9e0f47d to 1828c3f as they were fixed, with the stamps of finished stages carried over by hand between them, so the run names no single commit and its figures are not a release's.
It found four faults in the wire copy and the spare stage, fixed in commit 45aa010 before run 15.

Spare stage
-----------

62 clusters: 6 on the decoder's tiles, 17 on the entry station's, 14 on the exit station's, and 25 added by the cover search.
The access passes left 127, 60, 39, 33, 9 and 15 pins blocked, and three spare flip-flops still blocked after the sixth pass were taken out (989 spares, 112.8 um2).

.. code-block:: text

   spare_reach: FAIL, registers or gates beyond 20.000 um of a spare: sdfh 50
   sdfh        59    29.214     50  g_bank\[15\].g_segment2.bank_unit.insert_enable\[6\]$_SDFF_PP0_ spare_c36_sdfh1

Taking a blocked spare out breaks the reach, so a spare still blocked after the last pass now stays and the route releases the nets that block it.
The first version of the sessions merged every overlapping window, and one area grew to 106 x 77 um with 21 nets. Its router iterations passed 12 GB and were stopped. Windows that still overlap after merging up to 2,500 um2 now go to waves.
The confined route then routed 72 nets (62 tie nets and 10 released ones), and the held-net comparison passed (``held_nets: PASS 71317 held nets equal``).

Patch
-----

Round 1 applied release 1.1's cones (10 registers, 40 cells, 25 swept) and routed 88 nets, 81 of them in one session. It was clean at once:

======================= ============ ===========
Check (round 1)         Setup ps     Hold ps
======================= ============ ===========
func, slow              +7.9         +15.3
func, typical           +166.5       +9.8
func, fast              +248.0       +5.2
shift, fast             +5,679.7     +6.3
======================= ============ ===========

The held-net comparison of the result passed (``held_nets: PASS 71253 held nets equal``), and the stage's list of 185 nets routed or removed since release 1.0 equalled sign-off's ``nets_rerouted``.

Sign-off
--------

``SIGNOFF FAIL kv_slice-1.2``: 23 passed, among them frozen, equiv, rtl, goals, slack (+7.9 ps setup, +5.2 ps hold) and clocks; failed grid, routing, ir, drc, lvs, parasitics and record.

* grid and ir: the 1,978 supply pins of the spares were on no net. ``global_connect`` passes over dont_touch cells, and the spares were marked before it. They are now marked after it.
* routing, lvs, drc and parasitics: 1,086 wire shapes at (0, 0) missing from the GDS, 69 shorts, 3 opens, and min-area, corner-spacing and end-of-line markers near the routed nets. The wire copy read a patch's offsets from the last segment's shape, since the Tcl binding cannot call the decoder's ``getRect``; patches now come from the wire's data, and held nets keep their patches in the session. The opens were nets into macro pins whose macro the session had dropped for lying partly outside its area; a window now takes each pin's whole cell.
* A path with a non-default rule could not be copied (its rule was read as a layer rule). The copy now keeps the non-default rule through its layer rule, and dumping and loading 1,400 nets of release 1.0 gave a DEF equal to release 1.0's for each (``held_nets: PASS 71327 held nets equal``).
* The clock report stopped on the spare flip-flops, whose tied clock pins have no arrival. It now leaves them out by name, and passed at 31.9, 36.0 and 39.3 ps of skew.

The metal-only trial of run 14 was stopped once these faults were found, before its timing checks.
