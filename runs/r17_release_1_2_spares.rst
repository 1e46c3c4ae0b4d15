Run 17: release 1.2's spare stage with the spliced check (unfinished)
=====================================================================

Run 17 is release 1.2's spare stage at commit c925f8e, in the clean clone of runs 15 and 16, with every change made since run 16: the M2 shape check, XOR2xp5 and XNOR2xp5, obstructions for cells that reach into a session, the bounded site search, the fill cells kept away from the spares, and the check of the spliced wiring after each attempt.
The rebuilt release 1.0 base and the synthesis of run 15 were kept by their stamps.
Before the stage ended, the clone took commits c0d2c0f and 9a37577, which change the patch rounds' fill and the layout XOR's windows; neither changes an input of the spare stage (its hash is the same at both commits).
The stage did not end: it was stopped in the fourteenth wave of its second attempt, so there is no release 1.2 sign-off result from it.

A first start at commit ca93419 was stopped after 14 minutes, in its first wave, to take the spliced check (below).

Why the spliced check
---------------------

Run 16's sign-off routing check found corner-spacing markers between nets that the confined sessions had routed and held nets (50 on M3 and 20 on M2 among its 400), although every session had ended clean.
On run 16's spare database, ``drt::check_drc`` over a 6 um box around one of them (``_002213_`` and ``net12130`` at (53.09, 45.87) um on M3) reports it when every net is a regular net, and reports nothing when every net but ``net12130`` is held as special wires, as in a scratch session.
The router in a scratch session therefore checks no corner spacing between its own wires and the held nets' special wiring. The same holds for a held net's wire over an unconnected pin of a new cell, which it takes as two fixed shapes.

Since commit c925f8e the stage checks the spliced wiring after each attempt in its own session, where every net is a regular net, in three strips of 93 um over a GCell grid of 13.1 / 7 um, which is then put back.
A check of the whole die at once, with the database's own GCell grid, took all 47 GB of the machine and was killed.
On run 16's patched database the check found 565 markers in 104 s at 10 GB, and named 154 nets to route again.
A marker counts when one of its nets is a routed net, or one of its sources is a new cell; such a net is routed again in the next attempt with the held nets of its markers.
Markers between held nets alone are left: on this run's database they are the same as on run 16's (for example ``_038916_`` and ``_042690_`` at (17.08, 16.60) um on M3), and run 16's sign-off run did not count them.

Placement
---------

62 clusters, 992 spares, 108.5 um2 (run 16: 113.9 um2). The 32 access passes left 382, 373, 351 ... 211 pins or cells blocked; after the last pass 30 spares stayed blocked, their blockers listed for the route to release (187 lines in the log).

Route
-----

================ ======== ============ ======================= ===================================================
Attempt          Waves    Sessions     Wires copied            Result
================ ======== ============ ======================= ===================================================
1 (4 iterations) 11       29, 8 not    116                     the spliced check: 229 markers, 67 of them on
                          clean                                routed nets or new cells, 39 nets named
2 (12)           14 or    39 in waves  148 in waves 1 to 13    unfinished: wave 14's one session at 13.8 GB after
                 more     1 to 13, 4                           25 minutes, at 12:48 UTC, 5 h 16 min into the stage;
                          not clean                            stopped there
================ ======== ============ ======================= ===================================================

Attempt 1 took 95 minutes. Waves 4 to 11 held one or two sessions each, most of them around one net whose window alone passed 2,500 um2 (up to 86.7 x 79.5 um), and such windows overlap, so they ran one after another.
Attempt 2's sessions each take up to twelve router iterations; one session of its seventh wave ran for 40 minutes at 12.5 GB, and the one of its eleventh wave for about 40 minutes at 18 GB. Four sessions, of waves 1, 2, 7 and 11, were not clean, so a third attempt was to follow. The run was stopped in wave 14.

Layout XOR windows
------------------

Run 16's GDS was compared again with release 1.0's by ``eco/layout_xor.py`` with the wiring boxes of commit 9a37577 added (279 boxes of its 207 routed nets, from release 1.0's and run 16's DEFs): 7 layers differ outside the windows (run 16: 16), the device layers and M1 (GCut 13, Active 56, LIG 27, LISD 285, V0 299, M1 56, SDT 106 polygons); M2 to M7 and their vias no longer differ there.
Between run 16's DEF and release 1.0's, the only placements outside the spare and patch cells that differ are fill cells: 1,867 of release 1.0's are gone and 2,469 are new, about 80 of them 10 to 18 um from the nearest changed cell, along row gaps that the spare stage and the patch refilled from their west end.
The spare stage keeps release 1.0's fill since ac58b35, and the patch rounds since c0d2c0f.

What this run shows, and what is open
-------------------------------------

* The spliced check runs in the stage and names nets that the scratch sessions had left with markers.
* The stage is slow: the waves that hold one large session each, and twelve iterations in a later attempt, take most of its time. Packing a released net's large window with the windows it overlaps, or one session for the whole die with the held nets special, were not tried.
* No sign-off run, layout XOR or spare reach result comes from this run yet.
