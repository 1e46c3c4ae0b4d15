Run 11: make signoff from a clean checkout
==========================================

Run 11 is the whole flow from a fresh clone with an empty build folder, from synthesis to the views, then the sign-off run with ``--record`` and the own checks, all by ``make signoff SIGNOFF_ARGS="--record --out build/signoff-r11"``.
Every stage ran on the committed state of commit f9ddbf8: the stamps of synthesis through detailed routing carry the same content hashes as that commit's Makefile computes.

How it ran
----------

We started the clone at commit 5af64f1 and stopped it twice between stages to take later commits, each time restarting ``make`` from the stage that was next.

* Synthesis ran at 5af64f1. The run was stopped during the floorplan and restarted at 988a426, which pins detailed routes to 12 threads. Synthesis was not run again, since its hash was unchanged.
* The floorplan through detailed routing ran at 988a426. The run was stopped as the final report began, and ``make eco`` restarted it at f9ddbf8, whose clock and bus reports read the parasitics before the SDC (a change of the final stage's hash, so that stage ran from its start).
* The final report, the ECO rounds, the GDS, the views, the picture, the sign-off run and the own checks ran at f9ddbf8.

Detailed routing took 59.5 minutes on 12 threads with a peak of 28.6 GB and ended with no violation. The routed database before the ECO read the same slack as run 7a's (-33.0 ps of setup at SS in the flow's view).

ECO rounds
----------

The ECO stage ran rounds until the extraction of a round showed no miss in either mode at any corner. Round 1 made the same edits as run 10's first round::

    eco round 1 before, slow: setup -33.0 ps, hold -3.1 ps
    eco round 1 before, fast: setup 270.2 ps, hold -6.6 ps
    eco clock trim: target 381.3 ps, 3 buffers out, 90 in
    eco round 1 after repair, slow: setup 2.9 ps, hold 16.2 ps
    eco: 564 nets to route again

Read with the extraction first, the port budgets now start from the routed tree, and the fast corner's hold before round 1 reads -6.6 ps, where run 10 read -5.2.
Its check found what run 10's second round had met (setup -123.9 ps, 87 slew and 12 capacitance violators at SS), and round 2 repaired it::

    eco check func slow: setup slack -123.9 ps
    eco check func slow: slew violators 87
    eco check func slow: capacitance violators 12
    eco round 2 after repair, slow: setup 6.4 ps, hold 14.3 ps
    eco: 138 nets to route again

Round 2 left four pins over the slew limit at SS, on nets that it had made with no wires in its view, as in run 10::

    _082401_/B                            320.00  334.29  -14.29 (VIOLATED)
    wire14947/Y                           320.00  328.25   -8.25 (VIOLATED)
    _080042_/B                            320.00  323.02   -3.02 (VIOLATED)
    _066505_/A                            320.00  323.00   -3.00 (VIOLATED)

Round 3 read them from round 2's extraction and sized three drivers, so that no net was made and every changed net had its wires::

    [INFO RSZ-0039] Resized 3 instances.
    eco: 9 nets to route again
    eco check func slow: setup slack 6.5 ps
    eco check func slow: hold slack 14.1 ps
    eco check func slow: clean
    eco: round 3 is clean

=============== ========== ======= ============ ======================================
Round           Nets       Route   Check at SS  Misses left (both modes, every corner)
=============== ========== ======= ============ ======================================
1               564        35 min  -123.9 ps    slew, capacitance, setup, hold
2               138        28 min  +6.5 ps      4 slew pins at SS
3               9          21 min  +6.5 ps      none
=============== ========== ======= ============ ======================================

The routes ran on 12 threads with a peak near 29 GB. Their first two passes visit the whole die whatever the number of changed nets, so round 3 took 21 minutes for nine nets.

Sign-off
--------

The first sign-off run failed one item, the pending row that run 10 had left for its slew pins, under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 149 s
            fail pending/slew/*: nothing fails under the pending row kv_slice:electrical:slew/*: remove the row
    SIGNOFF FAIL kv_slice (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Commit b2516ce removed the row, and ``make signoff`` ran again in the same clone, from the sign-off stage on, since every stage before it was stamped with an unchanged hash::

    PASS  electrical   13 of 13 items passed, 136 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  drc          3 of 3 items passed, 369 s
    PASS  routing      6 of 6 items passed, 413 s
    PASS  ir           2 of 2 items passed, 427 s
    PASS  clocks       10 of 10 items passed, 468 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS kv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, written by ``--record``. Run 11's commit is b2516ce, the first that holds all of its files.
The own checks of ``make signoff`` passed on the same database::

    bench-8 +test=workload: BENCH PASS            (and the eight other runs)
    RESET-X PASS                                  (RTL, then the synthesized netlist)
    SCAN PASS 520 bits through 8 chains
    CHECK-FLOORPLAN PASS                          (die and core as fixed, SLVT 4.3% of 68,564 cells)
    clock_report slow: PASS                       (skew 31.9 ps; typical 36.0, fast 39.3)
    CHECK-ABSTRACT PASS
    rc=0

Against run 10
--------------

==================================== ====================== ======================
Figure (sign-off)                    Run 10                 Run 11
==================================== ====================== ======================
Verdict                              SIGNOFF OPEN           SIGNOFF PASS
Setup, func SS (ps)                  +6.8                   +6.5
Setup, shift SS (ns)                 +5.46                  +5.46
Hold, func FF / SS / TT (ps)         +3.1 / +14.6 / +9.7    +5.2 / +14.1 / +9.8
Slew pins over 320 ps at SS          2                      0
Clock pin slew at TT (ps)            44.2                   44.2
Port registers from the mean (ps)    19.8                   20.1
Skew SS / TT / FF (ps, own check)    31.7 / 35.7 / 39.1     31.9 / 36.0 / 39.3
Static drop                          1.79%                  1.79%
Power on the workload (mW)           190.9                  190.9
Standard-cell area (um2)             7,508                  7,508
ECO rounds, nets routed              2: 564, 134            3: 564, 138, 9
==================================== ====================== ======================

The drop and the power rest on the register file's typical-only view and are estimates.

What was not checked
--------------------

* The lock check was not applicable in the clone, which has no copy of the specification's lock beside it. Run in the project's checkout at this commit, ``signoff run signoff/kv_slice.toml --only lock`` passed.
* The first two stops of the run were made between stages to take later commits. Each restart took the stamps of the stages before it, whose hashes matched, and the record above names the commit each stage ran at.
* The routed database before the ECO was not judged by sign-off in this run. Its flow figures equal run 7a's.
