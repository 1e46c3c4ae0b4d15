Release 1.1 patch
=================

Release 1.1 adds one operation to release 1.0: read operation 3 drops the owned slot (Interface of kv_slice, Instruction word).
It is made the way a change after tape-out is made. The RTL changes, and release 1.0's routed database is patched rather than laid out again, so the outline, pins, macros, grid, the placement of every existing cell and the clock tree stay as released, and the chip's abstract does not change.

Base
----

The patch starts from release 1.0's final database (release commit 28bff7b, run 11).
The build folder does not persist, so ``make base-1.0`` exports the release commit's own tree into ``build/release-1.0`` and runs its flow through the ECO stage when no final database is there.
Before the patch starts, the final DEF and netlist must match the SHA-256 sums in ``eco/release-1.0.sha256``, which are those of run 11. A base that differs stops the build.

Patch
-----

No tool computes the patch. ``make patch`` runs these steps:

* The new RTL is synthesized by the flow's own script (``make synth``).
* ``eco/cone_patch.py`` reads release 1.0's synthesized netlist and the new one, with the functions of the kit's cells, and compares the next state of every register, clock gate enable, macro input and output port over 4,096 random vectors of register and port values. Registers are matched by name. The two registers that synthesis leaves unnamed are paired in order of their numbers, and each pair must agree.
* For each register whose next state changed, and for each new register, it lists the fan-in cone of the new netlist back to registers and ports.
* ``eco/patch.tcl``, in round 1 of the ECO stage's patch mode, copies the cones into the database. A register leaf joins the branch of its repeater tree that reaches nearest the cones, and a port leaf the net behind the port's input buffer. New cells start at the mean of the cells that they connect to.
* The D pins of the changed registers move to the new cones, and the gates of the old cones that then drive nothing are swept.
* The new register is a scan flip-flop (SDFHx1). It is clocked from the leaf of the nearest decode register, once that leaf is traced to ``clk`` through buffers alone, and joins the chain ahead of the nearest chain register.

The patch script bounds its own edits: at most 16 registers whose next state changes, 60 cells added and 60 swept (flow/backend.mk, PATCH).

Repair
------

The rounds after the patch run in the ECO stage's patch mode.
Every start cell is locked, and a start cell that the repair resizes keeps the new size only where it fits in place.
There is no clock trim, no stray move, no port buffer, no buffer removal, no gate cloning and no pin swap.
Rounds repeat until the extraction shows no setup, hold, slew, capacitance or fanout miss in either mode at any corner, as in release 1.0.

Checks
------

The sign-off configuration ``signoff/kv_slice_1_1.toml`` (name ``kv_slice-1.1``) includes the locked limits unchanged. Its ``[frozen]`` table starts from release 1.0's final database and keeps ports, pins, pin order, outline, placement and the clock tree.
``make check-abstract-1.0`` compares the new abstract with release 1.0's by SHA-256, and ``make layout-xor`` compares the GDS with release 1.0's layer by layer and fails on a difference more than 20 um from the patch's cells.

In run 13 every check of the sign-off configuration passed, and so did every own check but the XOR.
The cell layers differ from release 1.0's only in the patch's corner of the die, but the routing layers differ across it: each detailed route of the rounds visits the whole die in its first pass and reroutes nets that the patch did not change (178 rerouted, 91 changed). The XOR stays open until the rounds route only the changed nets, with every other net held as special wires.
