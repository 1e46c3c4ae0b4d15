Runs 8, 9 and 10: the ECO on run 7's routed database
====================================================

All three start from run 7's routed database (``base`` variant, commit df33b20); nothing before the ECO stage was run again.
Run 8 ran the ECO as one round with its hold margin cut from 15 to 5 ps and its slew margin cut to 5%.
Run 9 ran up to three rounds in one session.
The scripts of runs 8 and 9 were changed after each run and were never committed in those forms; the differences are stated below.
Run 10 is the committed ECO stage: two rounds, each a session of its own.

Run 8: one round, small margins
-------------------------------

Run 7's ECO had put 1,028 hold buffers in to reach a 15 ps margin, and its detailed route of 2,508 nets did not finish.
A count on run 7's routed database, with the flow SDC sourced again on the routed parasitics, showed why::

    hold slow: <0:1 <2:1 <3:1 <4:1 <5:1 <7:2 <10:2 <15:2
    hold fast: <0:32 <2:98 <3:118 <4:133 <5:146 <7:176 <10:373 <15:1217

The fast corner's misses lay within 7 ps, and 1,217 endpoints lay under 15 ps; sign-off had read the worst of them 0.6 ps worse than the session (-7.2 against -6.6 ps).
The same count showed the clock pin over its slew limit at the typical corner: ``mid.window`` was clocked from a leaf buffer 70 um away, the only register over 40 um from its leaf.
The ECO gained a stray step that moves such a register (over 50 um) to the nearest leaf of four register pins or more, ahead of the trim::

    eco clock stray: mid.window$_SDFF_PP0_ moved from clkbuf_leaf_15_clk_regs (69.8 um) to clkbuf_leaf_14_clk_regs (4.2 um)
    eco clock trim: target 381.3 ps, 3 buffers out, 90 in
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    eco after repair, slow: setup 2.4 ps, hold 16.1 ps
    eco after repair, fast: setup 262.8 ps, hold 5.2 ps
    eco: 278 nets to route again

The detailed route of the 278 nets took 37 minutes on 8 threads (peak 28.0 GB) and ended with no violation, without DRT-1231: 1,766, 401, 315, 9, 5, 5 and 0 violations after its passes.
The first two passes take 12 to 13 minutes each whatever the number of changed nets, since the router visits the whole die.

Sign-off on run 8 (``signoff run``, whole, without ``--record``) gave SIGNOFF FAIL with 25 checks passed.
Setup at the slow corner went from -33.0 to +3.7 ps, hold at the slow corner from -3.5 ps to met, the clock pin slew from 62.8 to 43.6 ps at the typical corner, both scan inputs got their buffers, and clock skew at the slow corner fell from 49.6 to 34.3 ps.
Six pending rows failed only because nothing failed under them any more.
Two items were still missed::

    fail hold/func/FF: -0.00574 ns (at least 0), g_bank[15].g_segment2.bank_unit.write_address[5]$_DFF_P_/QN
         to g_bank[11].g_segment2.bank_unit.ram.g_macro[0].macro/waddr_in[5]; 3 of 8496 endpoints miss
    fail slew/func/SS: 28 pins over; worst _114671_/B 0.348 ns (at most 0.32)

Diagnosis.
The pins over the slew limit all lay on nets that the ECO's own repair had made: ``net14750``, driven by the new repeater ``wire14759`` (BUFx6f) into 52 pins, and ``net14753``; neither exists in run 7's database.
The ECO repairs with the extracted wires of the nets it finds, but the nets it makes get estimated wires, and the 5% margin did not cover their routed length: 348 ps against an estimate under 304.
The three hold misses are macro address pins in bank 11, whose clock gate the trim had delayed; their estimate in the session was +5.2 ps and the routed trim buffers' wires took 11 ps from it.
The session's own extraction of the routed result read exactly what the final report read (setup 3.7 ps, hold -5.7 ps), so a second round that extracts and repairs again sees what sign-off sees.

Fix: the ECO works in rounds.
The first round makes the clock edits and repairs slew with the flow's 20% margin and hold to 5 ps; each later round extracts the routed result, sources the SDC again, repairs, and routes what changed.
A trial of the second round on run 8's result (without its route) found 148 slew violations at 20%, put in 137 buffers, and 20 hold buffers, and changed 339 nets.

Run 9: three rounds in one session
----------------------------------

Run 9 ran the rounds in one OpenROAD session, extracting with OpenRCX between them and calling ``detailed_route`` once a round::

    eco round 1 after repair, slow: setup 2.9 ps, hold 16.2 ps
    eco round 1 after repair, fast: setup 262.8 ps, hold 5.2 ps
    eco: 564 nets to route again                      (7,153 violations after the first pass, 0 after the eleventh)
    eco round 2 before, slow: setup -123.9 ps, hold 14.3 ps
    eco round 2 before, fast: setup 262.9 ps, hold -6.0 ps
    [INFO RSZ-0034] Found 57 slew violations.
    eco round 2 after repair, slow: setup 6.4 ps, hold 14.3 ps
    eco: 125 nets to route again                      (2,000 violations after the first pass, 0 after the seventh)
    eco round 3 before, slow: setup 6.4 ps, hold 14.4 ps
    eco round 3 before, fast: setup 262.9 ps, hold 5.1 ps
    [INFO RSZ-0034] Found 22 slew violations.
    eco round 3: nothing to repair

The final report agreed (setup 6.4 ps at the slow corner, hold 5.1 ps at the fast one), and so did sign-off: ``make signoff SIGNOFF_ARGS="--record --out build/signoff-r9"`` found no miss in slack (both modes, every corner), clocks or port buffers; it failed their pending rows only because nothing failed under them.
It failed slew, routing, DRC and LVS, and ``make signoff`` failed the floorplan check::

    fail slew/func/SS: 38 pins over; worst _119644_/B 0.7043 ns (at most 0.32), _115236_/B 0.4583 ns (at most 0.32)
    fail rules/Min_Area/M2: 20151 in .../routing/violations.txt: _000000_ at 15.237 1.395 um, ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 14387 of 'enclosure of V1 by M2 on one side : 5nm' at (215.22, 41.46) in kv_slice, ...
    fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 146.496 38.457 um, ...
    FAIL  chain 2 from scan_in[2] to scan_out[2], 112 flip-flops

with corner spacing markers on M2 to M7 in the routing check and M2.S.6 (396), M3.S.6 (2,259), V1.S.3 (22) and M4.S.2 (4) in DRC beside them.
The scan shift simulation on the same netlist passed all eight chains (520 bits), as did bench-8, the four-state reset check and the clock reports.

Diagnosis.
The routing and DRC markers cover the whole die, not only the nets that the ECO changed: the in-session extraction between the rounds (``extract_parasitics``) dropped the router's patch wires from every net, as sign-off's note says, and the database was written after it.
Run 8, which extracted nothing in its session, was clean in routing, DRC and LVS.
The floorplan check's chain trace stopped at an HB delay cell that hold repair had put on a scan hop; it followed only BUF cells, and now follows both.
The slew misses lie on five nets that the ECO had made, ``net14841`` the worst: a BUFx3 (``wire14850``) drives 66 um to six pins, and its extracted net holds 56 fF and 9 kohm, several times the wire that the placement estimate gives (80 ps of slew).
With the extraction read alone, the repair had no estimate for the nets it made (EST-0027, "Using wire load models") and sized them as if they had no wire; in later rounds it found the routed misses but judged the nets by its estimate and left them.

Fixes.
The ECO stage now runs two rounds, each a session of its own with one detailed route and no extraction: round 1 in the variant ``eco1`` from the base database, round 2 in the variant ``eco`` from round 1's final database and the extraction that the final report makes after writing it.
After ``repair_design``, the loads still over the slew limit in the extracted view get a buffer placed among them.
A route that stops now fails the stage instead of starting again in the same session, and antennas are reported, not repaired.
The ECO script's header gives the second detailed route in one session as the reason for one round a session; the routing check's note points to the in-session extraction instead, and the comment is to be corrected with the next change to the script.

Reading the extraction over placement estimates, so that new nets would get estimated wires, was tried and dropped: it stopped round 1 with EST-0104 (inconsistent parasitics state) after the clock stray edit, and a trial of round 2 on run 9's database stopped the same way in ``repair_design`` once ``global_route -start_incremental`` had run.
A trial of round 2 on run 9's database with the extraction alone (no route) found six nets and left no pin over the limit in the session's view, with slack unchanged::

    [INFO RSZ-0034] Found 22 slew violations.
    eco slew: net14841, 5 loads by a buffer at (66.8, 25.0)
    eco slew: net14777, 22 loads by a buffer at (104.2, 68.2)
    eco round 2 after repair, slow: setup 6.4 ps, hold 14.4 ps
    eco round 2 after repair, fast: setup 238.8 ps, hold 5.1 ps
    probe: 16 changed nets

Run 10: two rounds, a session each
----------------------------------

Run 10 is the committed ECO stage at commit a3baf80 on run 7's routed database.
Round 1 (variant ``eco1``) made the same edits as run 9's first round and routed 564 nets in 46 minutes on 8 threads (peak 28.1 GB; 7,088 violations after the first pass, 0 after the seventh)::

    eco round 1 before, slow: setup -33.0 ps, hold -1.9 ps
    eco round 1 before, fast: setup 268.4 ps, hold -5.2 ps
    eco clock stray: mid.window$_SDFF_PP0_ moved from clkbuf_leaf_15_clk_regs (69.8 um) to clkbuf_leaf_14_clk_regs (4.2 um)
    eco clock trim: target 381.3 ps, 3 buffers out, 90 in
    eco: scan_in[4] buffered
    eco: scan_in[5] buffered
    [INFO RSZ-0038] Inserted 140 buffers in 145 nets.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    eco round 1 after repair, slow: setup 2.9 ps, hold 16.2 ps
    eco round 1 after repair, fast: setup 261.0 ps, hold 5.2 ps
    eco: 564 nets to route again

Its final report read nearly what run 9's second round had read before its repair (-127.4 against -123.9 ps of setup at the slow corner): the nets that round 1 had made, once routed, broke slack and slew.
Round 2 (variant ``eco``) repaired them from the extraction of round 1's final database::

    eco round 2 before, slow: setup -127.4 ps, hold 14.3 ps
    eco round 2 before, fast: setup 238.8 ps, hold -6.0 ps
    [INFO RSZ-0034] Found 56 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 50 nets.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    eco slew: net14841, 5 loads by a buffer at (66.8, 25.0)
    eco slew: net14777, 22 loads by a buffer at (104.2, 68.2)
    (and five more nets of one or two loads)
    eco round 2 after repair, slow: setup 6.9 ps, hold 14.3 ps
    eco round 2 after repair, fast: setup 238.8 ps, hold 5.0 ps
    eco: 134 nets to route again

The hold figures before each round differ from run 9's (-5.2 against -6.6 ps at the fast corner before round 1) because this script sources the SDC before it reads the extraction, so the port budgets take their reference register from the unextracted tree; run 9 read the extraction first.
This is to be put back in the next change to the script.

Round 2 routed its 134 nets with no violation left, and the final report read setup 6.8 ps at the slow corner and hold 5.2 ps at the fast one.

Sign-off, ``signoff run signoff/kv_slice.toml --record --out build/signoff-r10``, gave SIGNOFF OPEN with 27 checks passed and written to ``runs/signoff.csv``:

============= ======= ======================================================================================
Check         Result  Figure
============= ======= ======================================================================================
slack         pass    setup +6.8 ps (func, SS), +5.46 ns (shift); hold +3.1 ps (func, FF), +14.6 (SS), +9.7 (TT)
clocks        pass    clock pin slew 44.2 ps at TT against 60; port registers within 19.8 ps of the mean
electrical    open    2 pins over 320 ps at SS (332 ps at _082138_/B, 327 ps at wire14941/Y), none at TT and FF
routing       pass    no violation, no open, no short
drc, lvs      pass    no marker beyond the stock classes; layout matches the netlist
ir            pass    1.79% on VDD and VSS (12.6 mV)
power         pass    190.9 mW on the workload (an estimate: typical-only macro view)
gatesim/equiv pass    all nine runs on both netlists; final netlist equal to synthesis and RTL
============= ======= ======================================================================================

``make views`` wrote the views from this database, one session a corner (``views slow: setup 12.7 ps, hold 0.8 ps`` with the function mode's SDC without its driving cell), and ``make scan-shift-final check-floorplan-final clock-check`` passed: 520 bits through the eight chains, SLVT 4.3% of 68,561 cells, clock skew 31.7, 35.7 and 39.1 ps at the slow, typical and fast corners.

The two slew pins lie on nets that round 2 made and sized with no wires in its view; a third round would buffer them.
Not done: ``make signoff`` from a clean checkout; it ran in run 9 on this build from the ECO on, and its stages before the ECO were built in run 7.
