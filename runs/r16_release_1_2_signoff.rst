Run 16: release 1.2 to a sign-off run (not signed off)
======================================================

Run 16 ran release 1.2's stages at commit 300d296 to the end: the spare stage, the patch, the views, the whole sign-off run of ``signoff/kv_slice_1_2.toml`` with ``--record``, the project's own checks, and the metal-only trial with its timing checks.
It ran in run 15's clone, brought to 300d296 with ``git pull``. The rebuilt release 1.0 base and the synthesis of run 15 were kept by their stamps, since none of their inputs changed; every release 1.2 stage ran anew.
The sign-off run gives ``SIGNOFF FAIL kv_slice-1.2``, from three faults of the spare stage and the confined route that the stages' own checks did not see. They are described below with the changes made since.

Spare stage
-----------

The stage took 101 minutes. Its placement was run 15's: 62 clusters, 992 spares, 113.9 um2, access passes leaving 127, 60, 39, 33, 9 and 15 pins blocked, and eight pins of three spare flip-flops still blocked after the sixth pass.
The confined route ran 31 sessions in four attempts, and routed 96 nets: the 62 tie nets and 34 released held nets. Every session that was not clean named a held signal net to release. The session that failed run 15 (the tie net of ``spare_c46_sdfh1`` against ``VSS``) was clean in the second attempt, with twelve iterations allowed.
One session of the second attempt, three nets in 53 x 45 um, stayed at 22 markers through twelve iterations, reached 14 GB, and released eight more nets. The held-net comparison passed (``held_nets: PASS 71293 held nets equal``).

Patch and trial
---------------

The patch was clean in its first round (7 hold buffers, 86 nets routed in four sessions):

======================= ============ ===========
Check (round 1)         Setup ps     Hold ps
======================= ============ ===========
func, slow              +6.2         +14.7
func, typical           +166.8       +9.8
func, fast              +247.0       +5.2
shift, slow             +5,445.2     +21.0
======================= ============ ===========

Its held-net comparison passed (``held_nets: PASS 71230 held nets equal``), and its list of 207 nets routed or removed since release 1.0 equals sign-off's ``nets_rerouted``.

The metal-only trial used 19 spares and routed 40 nets (one released). Its held-net comparison passed, its timing checks were clean (+3.3 ps setup at SS, +5.2 ps hold at FF in func), and ``make trial-signoff`` (``--only frozen,timing``) passed frozen, parasitics, electrical, slack, corners, exceptions, clocks, constrained and sdc. Its routing was not judged, and it rests on this run's spare database, which has the faults below.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kv_slice-1.2 (not signed off): 25 passed; failed: routing, drc, lvs

Passed among the 25: frozen, equiv, rtl, gatesim, slack (+6.2 ps setup, +5.2 ps hold), clocks, grid, ir, power (190.95 mW, an estimate), and goals: 978 cells added, 25 removed, none resized or moved, 207 nets rerouted, within the bounds of 1,052, 25, 10, 0 and 240.
The figures went to ``runs/signoff.csv`` under ``kv_slice-1.2``.
Of the own checks, the 8-bank bench, reset, scan shift (eight chains, 62 spares left out by name), floorplan, clock, abstract, model comparison and held-net checks passed; two failed:

.. code-block:: text

   spare_reach: FAIL, registers or gates beyond 20.000 um of a spare: sdfh 37
   sdfh        62    25.704     37  g_bank\[15\].g_segment2.bank_unit.insert_enable\[13\]$_SDFF_PP0_ spare_c42_sdfh1
   layout_xor: window -17.948 -18.650 99.218 27.119 um, 182 rerouted nets and 992 added cells: FAIL, 16 layers differ outside the windows

The routing check's 400 markers (206 shorts on M2, 76 and 48 corner-spacing markers on M3 and M2, 35 end-of-line markers on M2, 29 shorts on M3 and M4 and 6 spacing markers on M4), the LVS check's 70 shorts, and 31 corner-spacing markers of the DRC deck on M2 and M3 near (212, 40) um come from these causes:

* **Spare pins on M2.** XOR2x1, XNOR2x1 and SDFHx1 have pin shapes on M2 (SDFHx1's scan enable is a 1 um bar). The access check looked for a free M2 track over each pin, but not for another net's M2 wire over the pin's own M2 shape, and the router takes both as fixed and reports nothing. For example, pin B of ``spare_c3_xnor1`` lies at y 9.630 to 9.648 um on the M2 wire of ``_000012_``. Such a pin shorts the held net to the tie net. LVS also names shorts among held nets alone (such as ``_001220_`` to ``_001223_`` to ``net2163`` to ``stream_out_data[526]``), which were not traced to one of these causes.
* **Macros dropped from a session.** A session dropped every cell that did not lie wholly inside its area, macros too, with their pins and obstructions; the ring along the area's edge is only 1 um wide. Nets that crossed a macro were routed through its M2 to M4 obstructions and its supply pins: nets released by the spare stage (``_018943_`` and ``_020859_`` over ``g_bank[13].g_segment2``), and nets of the patch (``_004014_`` over three macros of the south row, and the clock leaf net ``clknet_leaf_26_clk_regs``).
* **Reach of the spare flip-flops.** The access passes moved a blocked spare further east or west each pass, up to 90 sites, and the cluster row started 20 sites west of the centre with the flip-flop twelfth: ``spare_c42_sdfh1`` ended 14 um east of its cluster's centre.

The layout XOR's differences outside its windows lie mostly on the device layers (polygons outside: LISD 465, V0 509, SDT 136, Active 87, LIG 86, M1 86, GCut 42), with few on M2 to V3 (8 or fewer a layer). The spare stage removes every filler cell and fills the die again, which changes the fill of a whole row gap around each spare, beyond the check's 2 um; this cause was read from the stage script and the layers, and has not been confirmed on the layout. The stage now keeps the fillers away from the spares (below); no layout XOR has run since. The corner-spacing markers between held nets were not traced further.

Changes since
-------------

* Commit 61095c5 centres each cluster's row on its centre with the flip-flop in the middle, and tries candidate sites around a blocked spare's first legal place, nearer first, instead of moving it further each pass.
* Commit f69f935:

  * checks each new cell's M2 pin and obstruction shapes against other nets' M2 shapes within the M2 spacing, as a blocked cell (``access_blockers``);
  * takes XOR2xp5 and XNOR2xp5, whose pins are on M1 only, as the spare XOR and XNOR;
  * leaves a cell that reaches into a session's area as obstructions on the layers of its master's pins and obstructions;
  * gives the access passes 32 candidates within 3.8 um.

* Commit ac58b35 puts back every filler cell that no spare overlaps, and fills only the rest of the removed fillers' spans beside the spares. On the development build's placement (one access pass), 89,477 of 90,522 fillers stayed as they were, 2,189 fill cells were placed beside the spares, and ``check_placement`` passed.

The placement part of the stage was tried with each change on the development build, whose release 1.0 base matches the checksums. The script was a copy of ``eco/spares.tcl`` cut before the tie route, run by hand; its databases went to ``make spare-reach``. Pins blocked after the last pass, and the reach:

============================================ ============================ ============================
Placement                                    Still blocked                Spare reach, worst kind
============================================ ============================ ============================
Run 16 (300d296), 6 passes                   8 pins, 3 spares             FAIL: sdfh 25.7 um, 37 over
12 candidates within 3 rows or 12 sites      56 pins, 29 spares           PASS: tiehi 19.4 um
Centred row, 16 candidates (61095c5)         14 pins, 5 spares            PASS: xnor 19.1 um
Also the M2 shape check                      327 pins, 69 spares          not run
Also XOR2xp5 and XNOR2xp5                    252 pins, 37 spares          not run
Also 32 candidates within 3.8 um (committed) 211 pins, 30 spare           PASS: xnor 19.3 um, sdfh
                                             flip-flops, 136 nets         17.1 um
============================================ ============================ ============================

With the M2 shape check, half of the spare flip-flops stay blocked: SDFHx1's M2 shapes span most of its tracks, and the routed design fills M2 around the registers. The route releases the 136 nets that block them, which will raise the count of rerouted nets beyond run 16's 207, and may pass the goal of 240.
The whole stage has not yet run with these changes, so release 1.2 stays open.
