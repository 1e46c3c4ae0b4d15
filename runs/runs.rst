Runs
====

One row for each run that decided something. Slack is in ps at the slow corner, hold at the fast corner, with the flow's constraints, except for the sign-off figures of runs 4, 7a, 8 to 13 and 16.
Placed figures use placement parasitics and ideal clocks. A run's commit is the first one that holds all of its files.

==== ========= ========== ======== ======= ======== ======== ======== ====== ======== ====== ==============================================
Run  Commit    Stage      Cells    WNS     TNS      Hold     Overflow DRC    Area um2 Util.  Note
==== ========= ========== ======== ======= ======== ======== ======== ====== ======== ====== ==============================================
1    595e385   placed     66,293   -89.2   -110.6   -8.8     --       --     7,258    47.2%  RTL before the modulo table; die 2.95:1
2    595e385   placed     68,701   +54.3   0        -10.4    --       --     7,353    47.3%  modulo as a table
3    cd80a7d*  global     68,701   +33.4   0        --       0        --     7,353    47.0%  placement density 0.60 kept against 0.45
4    8ab772c   routed     66,277   +57.3   0        -13.1    0        0      7,427    47.6%  run 3 routed; sign-off figures; die 2.95:1
5    8ab772c   global     68,701   -27.8   -891.2   +9.8     0        --     7,302    47.3%  3:1 die; placed WNS shown, +0.6 after the tree
6    3c62c86   ir only    --       --      --       --       --       --     --       --     run 4 routed, dense M8 and M9: drop 2.67% VDD
7a   df33b20   routed     68,880   -33.0   -211.8   -7.2     0        0      7,466    48.9%  no adder map, dense grid; whole sign-off run
7    df33b20   ECO        68,880   +2.9    0        +15.0    --       --     --       --     ECO repaired, its detailed route unfinished
8    --        ECO        68,880   +3.7    0        -5.7     --       0      --       --     one round, margins 5; sign-off figures; 28 slew pins
9    --        ECO        68,880   +6.4    0        +5.1     --       14,387 7,507    --     three rounds in one session; sign-off figures
10   a3baf80   ECO        68,880   +6.8    0        +3.1     --       0      7,508    --     two rounds, a session each; SIGNOFF OPEN, 2 slew pins
11   b2516ce   ECO        68,880   +6.5    0        +5.2     --       0      7,508    49.1%  clean checkout, rounds until clean (3); SIGNOFF PASS
12   --        patch      69,224   +6.6    0        +5.2     --       0      7,511    49.1%  release 1.1 patch of run 11, one round; frozen unlisted
13   2c334ff   patch      69,224   +3.5    0        +5.2     --       0      7,510    49.1%  clean checkout, 1.0 rebuilt, two rounds; SIGNOFF PASS
14   --        spares     69,224   +7.9    0        +5.2     --       --     --       --     release 1.2 on the development build; SIGNOFF FAIL, wire copy
15   92a608e   spares     69,224   --      --       --       --       --     --       --     clean checkout, 1.0 rebuilt; spare stage failed, one marker
16   300d296   spares     69,224   +6.2    0        +5.2     --       400    7,624    --     run 15's clone; SIGNOFF FAIL: spare M2 pins, dropped macros
17   c925f8e   spares     69,224   --      --       --       --       --     --       --     spare stage with the spliced check; stopped in attempt 2
==== ========= ========== ======== ======= ======== ======== ======== ====== ======== ====== ==============================================

Cells are the synthesized count. Run 3 (*) was synthesized while the decoder was being changed, so its netlist does not hold the decoder of any commit; run 4 routes it. Area is standard-cell area without fill and taps; utilization counts cells, taps and macros over the core.

Records: `Run 1 and 2 <r01_first_placement.rst>`_, `Run 4 <r04_first_route_signoff.rst>`_, `Run 6 <r06_grid_trial.rst>`_, `Run 7 <r07_full_run.rst>`_, `Runs 8 to 10 <r08_eco_rounds.rst>`_, `Run 11 <r11_clean_signoff.rst>`_, `Run 12 <r12_patch_trial.rst>`_, `Run 13 <r13_release_1_1.rst>`_, `Run 14 <r14_release_1_2_trial.rst>`_, `Run 15 <r15_release_1_2_clean.rst>`_, `Run 16 <r16_release_1_2_signoff.rst>`_, `Run 17 <r17_release_1_2_spares.rst>`_.
Runs 8 and 9 ran ECO scripts that were changed after them and never committed in those forms, so they name no commit; their record states the differences. Their figures are sign-off's, and run 9's DRC column counts the V1 enclosure markers that the in-session extraction caused.
Run 7a is run 7's routed database before the ECO, judged by the whole sign-off run; its figures are sign-off's. Run 7's row gives the ECO session's figures after repair, before its detailed route, which did not finish.
Run 3's density comparison, after three global-route rounds: 141 overflows at 0.60 against 498 at 0.45, and placed slack +54.3 against +3.3 ps, so 0.60 stays.
Run 5's placed setup miss is the hop-count decrement at the west pins, which synthesis maps to a ripple of half adders shared with the packet's zero test; repair after the tree met it.
Run 14 ran release 1.2's stages on the development build as they were fixed, with finished stages carried over by hand, so it names no commit; its sign-off figures are from a run without ``--record``.
Run 12 patched run 11's database with a script that was changed before it was committed, so it names no commit; its record states the difference. Its cell count is the resynthesized netlist's, and its goals bound the patch of later runs.
Run 16's DRC column counts the routing check's markers; its area is sign-off's cell area.
