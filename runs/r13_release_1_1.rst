Run 13: release 1.1 from a clean checkout
=========================================

Run 13 is release 1.1 built whole from a fresh clone with an empty build folder: release 1.0 rebuilt from its own commit and compared with the delivered checksums, the patch and its repair rounds, the views, then the sign-off run of ``signoff/kv_slice_1_1.toml`` with ``--record`` and the own checks.

How it ran
----------

We started the clone at commit 0015eb8 with ``make base-1.0``, and took later commits three times:

* ``make base-1.0`` exported commit 28bff7b into ``build/release-1.0`` and ran its flow through the ECO stage on its own settings. It took 3 hours 50 minutes. Its ECO rounds printed the same lines as run 11's, and the final DEF and netlist matched the committed sums::

      6_final.def: OK
      6_final.v: OK

* The clone then took commit 20abf52 and ran ``make signoff SIGNOFF_ARGS="--record --out build/signoff-r13"``. Synthesis of the new RTL and the patch stage ran at that commit, and the base stage was not run again, since its hash was unchanged.
* While the patch's first detailed route ran, the clone took commit 6220344, which only corrects the ``except`` list of the frozen table to the 25 gates that this patch swept (run 12's script had swept 28), and later commit 2c334ff (below). Neither changed a stage's hash, and the sign-off run read both.

Patch
-----

The comparison found the same 10 registers as in run 12, with 40 cells in their cones. Round 1 applied the patch and repaired it::

    patch: clock decoder.decode\[43\]$_SDFF_PP0_ on clknet_leaf_26_clk_regs, the leaf of decoder.decode\[42\]$_SDFF_PP0_
    patch: scan decoder.decode\[43\]$_SDFF_PP0_ in chain 1 ahead of decoder.decode\[42\]$_SDFF_PP0_
    patch: region 2.052 1.350 79.218 7.119 um
    patch: 10 register inputs moved, 41 cells added, 25 swept
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco patch: 0 start cells resized in place, 0 resizes taken back
    eco round 1 after repair, slow: setup 6.5 ps, hold 14.1 ps
    eco: 86 nets to route again

Joined to the nearest branch of each leaf's repeater tree, the cones needed 7 hold buffers where run 12's needed 24, and 86 nets were routed again where run 12 routed 113.
The extraction of round 1 showed one setup miss at SS in the function mode, on the new cone from the west tag pins. Its repair had sized the new cells without their wires (the round's view has no parasitics for the nets that it makes), and the routed wires added the rest::

    eco check func slow: setup slack -11.5 ps
    entry.out_tag[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1220.68 1231.03  -10.35 (VIOLATED)

Round 2 swapped the Vt of one start cell on that path, in place, and buffered one slow net. Its extraction showed no miss in either mode at any corner::

    eco round 2 after repair, slow: setup 1.6 ps, hold 14.5 ps
    eco patch: 1 start cells resized in place, 0 resizes taken back
    eco: 5 nets to route again
    eco check func slow: setup slack 3.5 ps
    eco check func fast: hold slack 5.2 ps

The goal on resized cells was then 0, 25% of run 12's none, although the patch mode allows a resize in place. Commit 2c334ff gave the goals' margin a floor of 5 cells, and the clone took it before its sign-off run started. No stage's hash changed.
Each round's detailed route still visited the whole die in its first pass, so round 2 took 24 minutes for five nets.

Sign-off
--------

The sign-off run of ``signoff/kv_slice_1_1.toml`` gave SIGNOFF PASS at ``kv_slice-1.1``: 28 checks passed, and lock (no lock beside the clone), antenna, rebuilt, levels, faults and record (written with ``--record``) were not applicable::

    PASS  frozen       7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 209 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS kv_slice-1.1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen table found no change but those that it lists, and no listed name that matched no change. Sign-off counts the Vt swap of round 2 as no resize.

==================================== ============== ==============
Figure                               Run 11 (1.0)   Run 13 (1.1)
==================================== ============== ==============
Setup, func, SS                      +6.5 ps        +3.5 ps
Setup, shift, SS                     +5.46 ns       +5.43 ns
Hold, FF / SS / TT                   +5.2 / 14.1 /  +5.2 / 14.6 /
                                     9.8 ps         9.8 ps
Setup, func, TT                      +183.4 ps      +155.0 ps
Cell area                            7,508 um2      7,510 um2
Placed cells                         69,588         69,612
Cells added, removed                 --             49, 25
Cells resized, moved                 --             0, 0
Nets rerouted                        --             178
Clock skew SS / TT / FF (own)        31.9 / 36.0 /  31.6 / 35.3 /
                                     39.3 ps        39.0 ps
Port registers from the mean         20.1 ps        19.6 ps
Power (sign-off)                     190.94 mW      190.95 mW
Static drop                          1.79%          1.79%
Bus, worst stage (read data)         +29.6 ps       +28.6 ps
==================================== ============== ==============

The worst setup path at SS is now the new cone from ``stream_in_tag`` to ``entry.out_tag``, 3.5 ps inside the period.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off run. All passed but the layout XOR:

* bench-8: all ten runs, the drop run included.
* Four-state reset on the RTL and the resynthesized netlist.
* Scan shift: ``SCAN PASS 527 bits through 8 chains`` on the final netlist, with chain 1 of 447.
* Floorplan and scan targets on the final database, SLVT 4.3% of 68,588 cells.
* Clock reports: skew 31.6, 35.3 and 39.0 ps, insertion delay 354.9, 269.2 and 221.5 ps.
* Abstract check, and ``kv_slice.lef: OK`` against release 1.0's SHA-256.
* Model comparison: setup and hold of the models equal the block's, clock to output within 6.6 ps.

The layout XOR failed::

    layout_xor: window -17.948 -18.650 99.218 27.119 um and 91 rerouted nets: FAIL, 13 layers differ outside the windows

========== ============ ============= ========= ==============================
Layer      XOR polygons XOR area um2  Outside   Box of the differences (um)
========== ============ ============= ========= ==============================
Active     535          5.359         0         1.2 1.1 79.2 15.9
V0         1,807        0.563         0         1.2 1.1 79.2 15.9
M1         1,743        3.141         7         1.2 1.1 265.2 63.7
M2         3,219        6.647         123       0.6 0.2 268.5 88.1
M3         2,415        6.213         146       0.6 0.2 268.5 87.8
M4         1,006        10.254        74        0.2 0.2 269.7 87.9
M5         800          5.046         42        0.2 0.2 269.8 87.9
M6         463          28.601        19        3.4 0.4 269.8 87.8
M7         57           5.147         4         43.0 1.8 267.8 87.9
SLVT       53           5.322         0         14.1 1.1 76.3 15.9
========== ============ ============= ========= ==============================

Every cell layer (gate, active, local interconnect, V0, the Vt implants) differs only in the patch's corner of the die, where the new cells and the repair buffers went and the swept gates left. The routing layers differ out to the far corner: the rounds changed 91 nets, and sign-off counts 178 rerouted, because each detailed route visits the whole die in its first pass and rips up nets where it finds a marker. The XOR check stays open in ``signoff/pending``. Routing only the changed nets, with every other net held as special wires, is the fix that we have not made.

Timing
------

From the clean clone's first command to the end of ``make signoff``: 3 hours 50 minutes for release 1.0's rebuild, then 1 hour 17 minutes for synthesis, the patch's two rounds (62 minutes), the views, the picture, the sign-off run and the own checks. Each detailed route ran on 12 threads at up to 29.4 GB.
