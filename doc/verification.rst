Verification
============

The testbench is written from the interface specification, and a reference model in SystemVerilog predicts the east port in every cycle.
It checks valid, tag and data wherever the specification defines them, including data that must hold on idle slots.
The model also checks that no write pointer leaves its region, and a second copy of the model stands for the next slice on the ring and checks that no word leaving this slice is taken for a configuration packet.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - ``+test=workload``
     - one append and one read in every cycle, sustained; throughput and both latencies
   * - ``+test=random +seed=1`` to ``3``
     - mixed appends, row and window reads, drops (about one read field in ten), pass-through words, packets for this slice and others
   * - ``+test=boundary +seed=1``
     - region lengths 1 and 8, regions past block 7, pointer wrap, out-of-range offsets and pointers, disabled heads, overlapping regions
   * - ``+test=hazard +seed=1``
     - reads 0, 1 and 2 cycles after an append of that row, append and read in one slot, packets in owned slots, the slots after a packet, appends with valid low
   * - ``+test=tags +seed=1``
     - every read tag, packets with many hop counts, east valid and tag after each take-off
   * - ``+test=reset +seed=1`` and ``2``
     - one-cycle and longer resets, alone, in mid-traffic and in each cycle of an instruction's flight, with a word and an instruction in the first accepted cycle, and packets for this slice in the slots that meet the internal reset
   * - ``+test=drop +seed=1``
     - drops of valid and empty slots with every read field set and of disabled heads, drops between reads (east data that holds), drops with appends and reads of those rows, forwarded packets and packets with hop count 0 in dropped slots, drops in the three slots after a packet that updates their head, a one-cycle reset in each cycle of a drop's flight, and 600 cycles of random traffic with a drop in about a third of them

Every run asserts the stream latency of 3 cycles and the read latency of 5 cycles.
The workload run prints the figures that the specification's goals bound. It issues no drop, since a drop takes the read field and the throughput goal counts a read in every cycle of the measured window.
The drop run also fails unless some valid word was dropped and the next slice took exactly the packets that left with hop count 0.
No run reads a row one cycle after a load dropped an append of a valid slot to it.
The model leaves ``stream_out_data`` unjudged from cycle ``a + 1`` while ``rst_n`` is low from cycle ``a``, so the data passed or read in cycles ``a + 1`` and ``a + 2``, which the interface specification (Reset) defines, is not checked.
The sign-off command runs all ten on the RTL, with coverage and mutants, and on the synthesized and final netlists.

Own checks
----------

These cover what the sign-off command does not measure. Each is run by ``make`` and has a self-test that feeds it a bad input and expects it to fail.
``make ci`` runs the placed-database versions with their self-tests, and ``make signoff`` runs them on the final database of the release 1.1 patch.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it does
     - Bad input in the self-test
   * - ``make bench-8``
     - the same bench on the 8-bank build (``KV_NUM_BANKS=8``)
     - none; the bench's own checks apply
   * - ``make reset-x``
     - Icarus, four-state: after a one-cycle reset no control output is unknown, and a word and a row read in the first accepted cycle come out known, on the RTL and on the synthesized netlist with the kit's cell models
     - the exit tag register without its reset
   * - ``make scan-shift``, ``make scan-shift-final``
     - Icarus, zero delay: a random pattern shifted through all eight chains of the placed or the final netlist, each bit checked at the far end with the inversion of every SDFH stage, with ``scan_en`` raised 6 cycles ahead of the first shift as the interface requires, and a failure if the bench's own stimulus breaks that rule
     - a chain list one flip-flop short, and ``scan_en`` raised 2 cycles ahead
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - die and core equal to the outline fixed at RTL freeze, 3:1 aspect, starting utilization, keep-out (no cell, no supply shape on M1 to M5), macro rows and orientations, pin channels, pin sides and order, scan chains (traced through buffers and delay cells) and enables, SLVT share, routing layers
     - the placed database with one macro moved into the keep-out, and with the die one row taller
   * - ``make check-abstract``
     - reads the abstract LEF of the views: no obstruction on M1 to M5 in the keep-out, obstructions over the rest of the block on every occupied layer, and ``VDD`` and ``VSS`` pins with shapes on M8 and M9
     - an M3 obstruction across the keep-out, a file cut short, and a missing file
   * - ``make clock-check``
     - the clock reports of the ECO stage at the slow, typical and fast corners: insertion delay, the macros' clock arrival against the registers', and skew among the register clock pins at most 50 ps
     - the slow corner's report with a skew limit of 1 ps
   * - ``make check-abstract-1.0``
     - the abstract of release 1.1 equals release 1.0's, by the SHA-256 sum of run 11's
     - the abstract with its height grown by one row
   * - ``make layout-xor``, ``make layout-xor-1.1``
     - KLayout XOR of the GDS of release 1.2 or 1.1 against release 1.0's, layer by layer: no difference outside 20 um of the patch's cells, 2 um of a spare cell, or 5 um of the pins of a net that a stage routed again; for release 1.2 also 5 um of that net's wiring in release 1.0 and in release 1.2
     - a window of 1 um at the die's corner and no rerouted nets
   * - ``eco/wire_boxes.py`` (the XOR's wiring boxes)
     - the box of each routed net's points and patches in the DEFs; a listed net found in no DEF, or a statement it cannot read, stops it
     - a small DEF whose boxes are known, one listed net that it lacks, and one point with a coordinate cut (``make wire-boxes-selftest``)
   * - ``make held-nets``
     - every net of release 1.0's DEF that no stage listed as routed or removed has the same wiring, word for word, in the final DEF; an added or removed net must be listed
     - two small DEFs with one held wire moved, and a DEF cut short inside a net
   * - ``make spare-reach``
     - the Manhattan distance from every register and clock gate to the nearest spare of each of the twelve kinds, at most 20 um; a kind with no spare fails
     - the database with the cluster removed whose loss leaves a register farthest, and a database without spares
   * - ``make check-floorplan`` (keep-out wires)
     - no signal wire, via or patch on M1 to M5 inside the keep-out; the scan items leave out the spare flip-flops by name and say how many
     - the database with one M2 segment across the keep-out (``make check-floorplan-keepout-selftest``)
   * - ``make patch-selftest``
     - the patch's bound on registers whose next state changes (16), applied to release 1.0's and the new synthesized netlists
     - a bound of 5

In run 7 the ECO did not finish routing, so the scan shift, the floorplan check and the clock reports ran on the routed database before the ECO (run 7a), and passed. The clock check's self-test failed on that database's slow corner with a 1 ps limit, as it must.
On run 9's ECO database, ``make signoff`` ran all of them: bench-8, the four-state reset check, the scan shift (520 bits through eight chains) and the clock reports passed, and the floorplan check failed chain 2 after 112 flip-flops, because its trace followed only BUF cells and hold repair had put an HB delay cell on a scan hop. The trace now follows both, and the check passed on that database; its self-test still fails.
On run 10's ECO database the scan shift, the floorplan check and the clock reports passed (skew 31.7, 35.7 and 39.1 ps).
On run 11, the whole ``make signoff`` from a clean checkout, every own check passed: bench-8, the four-state reset check, the scan shift (520 bits through eight chains), the floorplan check, the clock reports (skew 31.9, 36.0 and 39.3 ps) and the abstract check.
On the release 1.1 RTL, ``make bench-8`` passed all ten runs, the drop run included.
On run 13, release 1.1 from a clean checkout, bench-8, the four-state reset check, the scan shift (527 bits through eight chains, chain 1 of 447), the floorplan check, the clock reports (skew 31.6, 35.3 and 39.0 ps), the abstract check, the abstract's equality with release 1.0's and the model comparison passed. The layout XOR failed on 13 routing and via layers away from the patch (Run 13), and stands in the pending list. The self-tests of the abstract comparison and of the patch's bound were run on run 12's build, and that of the XOR (``make layout-xor-selftest``) on run 13's, and each failed as it must.

The self-tests of the keep-out wire count, the spare reach (on test clusters added to the placed database) and the held-net comparison run in CI, and each failed as it must on a clean checkout of this release's code. On run 14's development build the spare reach failed on its database (50 registers up to 29.2 um from a spare flip-flop, after three were taken out), the held-net comparison passed on the spare and patch stages, the clock reports passed once they left out the spare flip-flops, and the scan shift (527 bits through eight chains) and the floorplan check passed. Run 15 did not reach the own checks, since its spare stage failed. Run 16 (commit 300d296) ran them all on release 1.2's database: the held-net comparison passed on the spare stage (71,293 nets), the patch (71,230) and the trial (71,368), and the 8-bank bench, reset, scan shift, floorplan, clock, abstract and model checks passed. The spare reach failed (37 registers beyond 20 um of a spare flip-flop, up to 25.7 um), and so did the layout XOR (16 layers differ outside its windows, not yet traced). The sign-off run's routing, DRC and LVS checks found spare pins on M2 over held M2 wires, which the spare stage's access check did not look for, and routes through macros that a confined session had dropped; neither own check had looked for these. The access check now takes a new cell's M2 pin and obstruction shapes; the changed stage has been tried on its placement only, which the record of run 16 lists. The routing check's corner-spacing markers between routed and held nets were missed by the confined sessions' router, which checks no corner spacing against the held nets' special wiring; the spare and patch stages now check the spliced wiring after each attempt with every net a regular net (on run 16's patched database: 565 markers, 154 nets named; in run 17's first attempt: 229 markers, 39 nets named). The layout XOR's windows now take each routed net's wiring boxes; on run 16's GDS the differences outside them shrank from 16 layers to the device layers and M1 of the refilled fill. Run 17 was stopped in the spare stage's second attempt.

Clock pin slew and the port registers' offsets from the mean arrival are judged by the sign-off command's clocks check, and the SDC sets no slew limit on clock paths, so the clock reports leave them out.
``make drop-estimate`` gives the static drop of the placed database before routing, with 2.5 mW in each macro and the cells' power of the last sign-off run spread by area. It is an estimate and judges nothing.

Icarus 13 returns true from ``$isunknown`` on known values in some expressions, so the four-state check uses the reduction-XOR test instead.

Mutants
-------

The sign-off mutant check passes on the release 1.1 RTL (``signoff run signoff/kv_slice.toml --only mutants``): 28 of 30 mutants over all modules and 18 of 20 in control logic are caught.
Line and branch coverage are 100%, 117 of 117 lines and 48 of 48 branches (``signoff run signoff/kv_slice.toml --only design,bench,coverage``, which also passed all ten bench runs).
The draw is the one that release 1.0 had, and the same four mutants survive. No test at the ports can catch them, because none of them changes anything that the specification defines:

* The read-port enable of a bank stuck at 1 on the macro's ``ren_in`` pin. The macro's read clock is gated by the same enable, so the pin is sampled only when it is already high.
* The reset of a bank's tap lane register lost. That register is loaded in every cycle, and the write enable that uses it is cleared by the same reset.
* The reset of the mid station's read flag lost. Its only effect is on the exit register's data while ``stream_out_valid`` is low after a reset, which the specification leaves undefined.
* The read term of the entry register's clock-gate enable stuck at 0. A read replaces every lane of the slot, so the entry register's content is never seen for a slot that is read and not valid.

The second and fourth point at logic that could be removed. They are kept, since the RTL is not changed to remove a mutant.

Drop logic
----------

The sign-off draw has no mutant in the drop logic, so we covered it in two other ways.

* Six other draws (``--seed 1`` to ``6``) hold seven mutants in it: the decode register's ``drop`` bit stuck at 0 once and at 1 three times, and the drop term of the entry station's pass condition stuck at 1 once and inverted twice. All seven are caught.
* Seven mutants made by hand, each built and run through all ten bench runs: the entry station's drop input stuck at 0 and at 1, its pass term inverted, the decoder's compare inverted or set to operation 1 or 2, and the reset of the ``drop`` bit lost. All are caught. The lost reset is caught only by ``test=drop``, where a drop presented in the cycle before the internal reset would otherwise clear the valid word that the first accepted cycle carries.

The six other draws leave 15 survivors, none of them in the drop logic:

* Clock-gate enables and test pins of the macros' read and write gates stuck or inverted, and a bank's read enable stuck at 1 or left on during reset. Either the macro's own enable pin still decides the access, or the extra read is never used, so only power changes.
* The reset of a bank's tap lane register lost or given another value, as in the sign-off draw.
* The reset values of the entry station's read and window flags set to 1. They act only on slots that the reset drops, whose east data the specification leaves undefined.
* The enables of the entry and mid word registers stuck at 1. The next station's enable still holds the east data on slots that are neither valid nor read.
* A bank's write enable kept on during reset. Only the row of an append that is between the two segments can be written, and the specification leaves that row unknown.
* Two terms of the decoder's group table, for region sizes 9 and 15. Only a disabled head has such a size, and its read does nothing.

Three more survived these draws on the first try: a packet for this slice at the west pins while the internal reset is asserted could load a head's length or pointer, since no reset run put a packet in such a slot.
The reset runs now carry packets for this slice in every slot that meets the internal reset, and the three mutants are caught in the same draws.

A bad design was also checked by hand: with the drop term removed from the entry station's pass condition, the RTL fails ``test=drop`` with 358 mismatches at the east port (the first at cycle 151, valid 1 where 0 was expected), and the next slice takes six packets where four were expected. The same RTL also fails the random, boundary, hazard and reset runs, and passes the workload and tag runs, which issue no drop.
