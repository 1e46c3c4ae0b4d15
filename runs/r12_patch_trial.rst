Run 12: first patch of release 1.0
==================================

Run 12 is the first complete run of the release 1.1 patch: ``make patch`` in the working build, on release 1.0's final database (run 11's build, whose final DEF and netlist matched the committed SHA-256 sums), then the whole sign-off run of ``signoff/kv_slice_1_1.toml`` on its result.
Its patch script joined every register leaf to the register's own output net. The committed script joins the nearest branch of the leaf's repeater tree instead, so run 12 names no commit. Its figures set the goals on the patch's size.

Patch
-----

``eco/cone_patch.py`` compared the 7,105 register, clock gate, macro and port inputs of release 1.0's synthesized netlist with the new one over 4,096 random vectors::

    cone_patch: 10 registers change, 1 of them new
    changed entry.out_tag[0]$_SDFF_PP0_ D  ... entry.out_tag[7]$_SDFF_PP0_ D
    changed entry.out_valid$_SDFF_PP0_ D
    new decoder.decode[43]$_SDFF_PP0_ D
    cone_patch: 40 cells in the cones

The first comparison flagged 24 registers, 14 of them head registers of head 1. The two registers that synthesis leaves unnamed had been paired by renaming the new netlist's copies to the old names, which overwrote two of its gates that already had those names. With the gates kept apart the count fell to the 10 above, which is what the RTL change gives (the new field and the entry station's outgoing valid and tag).

Round 1 applied the patch and repaired it, in one session::

    patch: clock decoder.decode\[43\]$_SDFF_PP0_ on clknet_leaf_28_clk_regs, the leaf of decoder.decode\[41\]$_SDFF_PP0_
    patch: 10 register inputs moved, 41 cells added, 28 swept
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco patch: 0 start cells resized in place, 0 resizes taken back
    eco round 1 after repair, slow: setup 6.5 ps, hold 14.1 ps
    eco: 113 nets to route again

The detailed route visited the whole die in its first pass (273 violations) and ended with none after seven passes, at 29.1 GB on 12 threads. The stage took 39.5 minutes, and the extraction of round 1 showed no miss in either mode at any corner, so it was the last round.

Sign-off
--------

The whole sign-off run passed 28 checks and failed two: ``frozen``, since the table had no ``except`` list yet, and ``record``, which had no row for ``kv_slice-1.1``::

    fail placement: 28 changes: _126868_ (removed), _126872_ (removed), ... and 23 more
    fail clock_tree: 1 changes: decoder.decode[43]$_SDFF_PP0_ (added)

The 28 removed cells are exactly the swept gates, and the one clock tree change is the new register. Both went into the ``except`` list, and ``--only frozen,goals`` then passed.
The committed patch joins the nearest branch of a leaf's repeater tree, and in run 13 three of those gates (``hold13424``, ``hold13900`` and ``place12703``) drive new gates and stay, so the list now holds the 25 gates that it sweeps.
``equiv`` (against the resynthesized netlist), ``rtl``, ``gatesim`` (with the drop run on the final netlist), ``bench``, ``coverage``, ``mutants``, ``structure``, timing, ``drc`` and ``lvs`` passed.

=============================== ============ ============
Figure                          Run 11       Run 12
=============================== ============ ============
Setup, func, SS                 +6.5 ps      +6.6 ps
Hold, FF                        +5.2 ps      +5.2 ps
Setup, func, TT                 +183.4 ps    +178.0 ps
Cell area                       7,508 um2    7,511 um2
Cells added, removed            --           65, 28
Cells resized, moved            --           0, 0
Nets rerouted                   --           235
Power (sign-off)                190.9 mW     190.95 mW
Static drop                     1.79%        1.79%
=============================== ============ ============

At TT and FF the worst setup path now runs from ``stream_in_tag[7]`` to ``entry.out_tag[5]`` through the new cone, with 178 ps to spare at TT.

Goals
-----

The goals on the frozen figures take run 12's values with a margin of 25% and at least 5: at most 81 cells added, 35 removed, 5 resized and 294 nets rerouted, and none moved.
The first form of the goals allowed no resized cell, 25% of run 12's none. The patch mode allows a start cell to be resized in place, and run 13's second round swapped the Vt of one, so the margin took its floor of 5 before run 13's sign-off run read the goals.
The own checks on its database: scan shift through all eight chains (one of 447, seven of 446), the floorplan check, the clock reports and the abstract check passed, and the abstract equalled release 1.0's byte for byte. The layout XOR was not run on it, since its round wrote no list of rerouted nets.
