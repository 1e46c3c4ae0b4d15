Integration of kv_slice
=======================

``kv_slice`` is a hard block of 277.02 x 92.34 um that the chip places 256 times on its stream rings, each slice abutting its neighbours on the west and east edges.
These notes give what the chip team needs to place, connect, time and power it. They describe release 1.2. The figures come from run 13 unless a row says otherwise, and release 1.2's own figures are in its run record (Runs).

Changes from release 1.1
------------------------

Release 1.2 has release 1.1's function. Its layout is release 1.0's routed database with spare cells, and release 1.1's change made again on it with every route confined to the nets that change (Release 1.2). For the chip:

* The abstract is unchanged: ``kv_slice.lef`` equals release 1.0's byte for byte.
* The outline, pins, macros, grid, the placement of every release 1.0 cell and the clock tree are as released. The GDS differs from release 1.0's only at the spare cells, around the patch near the south-west corner, and along the nets that were routed again.
* The spares add about 1,000 cells, 114 um2 and about 1 uW of leakage at TT (Spare cells). Their inputs are tied low and their outputs are open, so they draw leakage alone and carry no timing arc.
* Chain lengths are as in release 1.1: chain 1 has 447 flip-flops and the other seven 446. The spare flip-flops sit on no chain.
* The netlist, the parasitics and the timing models are new, and the chip must take all of them from release 1.2.

Changes from release 1.0
------------------------

Release 1.1 adds one operation and is made as an ECO on release 1.0's routed database (Release 1.1 patch). For the chip:

* Read operation 3 of the instruction word, reserved in release 1.0, now drops the owned slot: it leaves the east pins with ``stream_out_valid`` low and tag 0 (Interface of kv_slice, Operations). Schedules that never issue operation 3 behave as before.
* The abstract is unchanged: ``kv_slice.lef`` equals release 1.0's byte for byte, so the chip's floorplan, pin access and grid connection stand.
* The outline, pins, macros, grid, the placement of every release 1.0 cell and the clock tree are as released. The GDS differs from release 1.0's only around the patch's cells near the south-west corner and along the nets that the ECO routed again.
* Chain 1 is one flip-flop longer (447), since the new register joins it. The other chains keep 446.
* The netlist, the parasitics and the timing models are new, and the chip must take all of them from release 1.1.

Outline and abutment
--------------------

The outline and the pin positions are fixed at RTL freeze, so every copy of the block is the same.

=============== ====================================== =======================
Item            Box (um)                               Note
=============== ====================================== =======================
Die             0, 0 to 277.020, 92.340                342 rows of 0.27 um
Core            1.080, 1.080 to 275.940, 91.260
Keep-out        100.808, 36.170 to 120.808, 56.170     for the chip's monitor
=============== ====================================== =======================

The stream ports fill the west edge (``stream_in_*``) and the east edge (``stream_out_*``) from south to north in the order valid, tag[0] to tag[7], then the data in bit-major order, so that bit ``j`` of every 64-bit lane sits side by side.
Port slot ``s`` (0 for valid, 1 to 8 for the tag, and ``9 + 16 (d mod 64) + (d div 64)`` for data bit ``d``) lies at y = 1.080 + (s + 0.5) x 0.08730 um, moved to the nearest track of its layer: M4 for even slots and M6 for odd slots.
A bit takes exactly the same y and layer on both edges, so a slice's east pins meet its neighbour's west pins when the two abut. The pins are 0.192 um long and as wide as the layer's minimum.

The control, scan and clock ports are on the south edge, on M5. The north edge has no pins.

====================== ================== ==============================
Port                   x of bit 0 (um)    Slots
====================== ================== ==============================
``instr_word[31:0]``   2.080              0 to 31, bit 0 first
``rst_n``              14.368             32
``scan_en``            14.752             33
``scan_in[7:0]``       15.136             34 to 41, bit 0 first
``scan_out[7:0]``      18.208             42 to 49, bit 0 first
``clk``                138.510            the middle of the south edge
====================== ================== ==============================

The south pins stand 0.384 um apart from slot 0 at x = 2.080 um. Each x is moved to the nearest M5 track. The database (``6_final.odb``) and the abstract give the exact shapes.

Clock
-----

``clk`` enters on the south edge and drives one tree of BUFx12f buffers to every register and macro. It runs at 941 ps in the functional mode and 10 ns in scan shift.

======== ====================== ============ ======================
Corner   Insertion delay (ps)   Skew (ps)    Clock pin slew (ps)
======== ====================== ============ ======================
SS       354.9                  31.6
TT       269.2                  35.3         44.2
FF       221.5                  39.0
======== ====================== ============ ======================

Skew is among the register clock pins, from the project's clock report. The clock pin slew is judged by sign-off at TT only.
Insertion delay is the mean arrival at the register clock pins, from the port. The port budgets of the interface specification (376 ps at the stream ports, 518 ps at the instruction port, 40% of the period elsewhere) count from that mean arrival. Stream words pass from slice to slice, so the chip must deliver ``clk`` to neighbouring slices with matched latency, and balance its own registers that meet a slice's ports to the slice's insertion delay at each corner.
The timing models carry the insertion delay in their arcs.

Reset
-----

``rst_n`` is synchronous and active low. It passes through two registers, so a low level in cycle ``a`` asserts the internal reset in cycle ``a + 2``.
The minimum length is one cycle. With ``rst_n`` low in cycles ``a`` to ``b``, the first instruction that is carried out and the first stream word that is passed are those of cycle ``b + 3``.
The interface specification (Reset) gives the effect at each port.

Scan
----

================ ================ ================= ====================
Chain            Input            Output            Length
================ ================ ================= ====================
0, 2 to 7        ``scan_in[i]``   ``scan_out[i]``   446 flip-flops each
1                ``scan_in[1]``   ``scan_out[1]``   447 flip-flops
================ ================ ================= ====================

The chains are shifted on the rising edge of ``clk`` while ``scan_en`` is high, at up to 100 MHz. Each stage inverts, so a bit leaves a chain of 446 stages uninverted 446 cycles after it enters, and chain 1 inverted after 447 cycles.
The tester must hold ``scan_en`` stable for at least 6 clock cycles before any edge that uses its new value, since paths from ``scan_en`` are timed with a 6-cycle multicycle (Interface of kv_slice, Scan).
The shift-mode timing models (``kv_slice_shift_*.lib``) carry the arcs from ``scan_in`` and to ``scan_out`` at the 10 ns shift clock, so the chip can time its chains through the slice.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no other domain.
Its grid ends in straps on M8 and M9, 1.6 um wide and 5.4 um apart for each net, which are the supply pins in the abstract. The chip's M9 grid must connect to them over pad-sized areas.
The static drop limit of 3% of the supply for each rail holds only with each rail fed over pad-sized areas on M9 at a pitch of 40 um or less.
Sign-off assumes 16 um pads on a 40 um grid for each rail, the two rails alternating, each pad joined to every M9 strap of its rail that it crosses.

==================================== ============================ ==========================
Figure                               Sign-off (macro view + 2.5)  Macro view alone
==================================== ============================ ==========================
Power on the workload                190.9 mW                     150.9 mW
Static drop, VDD                     1.79%, 12.6 mV               1.27%, 8.9 mV
Static drop, VSS                     1.79%, 12.5 mV               1.26%, 8.8 mV
==================================== ============================ ==========================

Every figure here rests on the register file's typical-only view and is an estimate.
The sign-off run adds the specification's 2.5 mW a macro to the power that the macro's view gives on the workload (5.76 mW on average), so its drop covers the specification's case with margin. The second column takes the macros at their view's own power, from release 1.0's database (Power, Static drop at the macros' own power). The patch changes the power by under 0.01 mW.

Keep-out
--------

The keep-out holds no cell and no shape on M1 to M5, and the abstract leaves it open on those layers, so that the chip can place its monitor there.
Above M5 the block's own wires cross it: signal wires and the M7 straps on M6 and M7, and the M8 and M9 straps. In run 11's GDS the keep-out holds no shape on M1 to M5, and run 13's floorplan check finds no cell or supply shape there.

Views
-----

``make views`` writes every view from the final database into ``build/kv_slice/results/asap7/kv_slice/v12patch/views``, one OpenROAD session for each corner and mode.

================================================ ================================================================
File                                             Content
================================================ ================================================================
``6_final.gds`` (in ``v12patch``)                layout, written by ``make v12patch``
``kv_slice.lef``                                 abstract, keep-out open on M1 to M5, supply pins on M8 and M9
``kv_slice_{slow,typical,fast}.lib``             timing model of the functional mode (``scan_en`` at 0)
``kv_slice_shift_{slow,typical,fast}.lib``       timing model of scan shift (10 ns clock)
``kv_slice.v``                                   netlist without physical-only cells
``kv_slice_{slow,typical,fast}.spef``            parasitics for each corner
``kv_slice_func.sdc``, ``kv_slice_shift.sdc``    constraints of each mode
================================================ ================================================================

The timing models are written from constraints without ``set_driving_cell``, so that no arc counts the clock port's driver, and they carry no derate or clock uncertainty, which the chip applies. The shift models leave ``scan_en`` free rather than held at 1, because OpenSTA disables the clock arc of an ICG whose test enable is held at 1 and would leave every gated register untimed.
``make check-abstract`` reads the written abstract and fails if an obstruction on M1 to M5 enters the keep-out or a supply pin lacks its M8 and M9 shapes.

Models against the block
------------------------

``make model-compare`` compares each model with the block's own timing at its corner.
The figures rest on the register file's typical-only view and are estimates.

The block is timed here as the model was written: the function mode's constraints without ``set_driving_cell``, and without the derates and clock uncertainty, which ``write_timing_model`` sets aside, so the chip applies its own. Each row gives the worst port of its group in ps. The seven reserved bits ``instr_word[6:0]`` are unread and have no arc.

========= ===================== ============ ============ ============ ============ ============ ============
Corner    Ports                 Setup, model Setup, block Hold, model  Hold, block  Out, model   Out, block
========= ===================== ============ ============ ============ ============ ============ ============
SS        ``stream_in_data[0]`` -26.7        -26.7        235.4        235.4
SS        ``stream_in_*``       119.7        119.7        256.6        256.6
SS        ``instr_word*``       -171.9       -171.9       252.6        252.6
SS        ``stream_out_*``                                                          575.2        569.3
TT        ``stream_in_data[0]`` -39.8        -39.8        189.4        189.4
TT        ``stream_in_*``       67.6         67.6         202.1        202.1
TT        ``instr_word*``       -145.8       -145.8       197.5        197.5
TT        ``stream_out_*``                                                          421.0        427.6
FF        ``stream_in_data[0]`` -45.2        -45.2        164.4        164.4
FF        ``stream_in_*``       40.5         40.5         171.1        171.1
FF        ``instr_word*``       -128.5       -128.5       171.5        171.5
FF        ``stream_out_*``                                                          345.2        350.9
========= ===================== ============ ============ ============ ============ ============ ============

Setup and hold agree exactly, because the model's input constraints are single values. Clock-to-output differs by up to 7 ps at the worst port: the model takes the output driver's table at a lumped load, while the block uses the routed parasitics of the port net.
The hold figures are large because the clock reaches the registers through the insertion delay, so the chip must hold the stream and instruction inputs for that long after its clock edge at the slice's pin.

Estimates
---------

The register file has a typical view only, which the constraints derate by 10% each way at SS and FF. Every timing figure through a macro, the timing models, the static drop and the power on the workload are therefore estimates.

Spare cells
-----------

Release 1.2 carries 62 clusters of 16 spare cells for changes made in metal alone: two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AOI22x1, OAI22x1, AO22x1, XOR2xp5, XNOR2xp5 and SDFHx1, and a TIELOx1 and a TIEHIx1, all LVT.
Each kind lies within 20 um (Manhattan) of every register and clock gate (``make spare-reach``), and clusters lie on a 15 um grid over the registers of the decoder, the entry station and the exit station.
Spares are named ``spare_c<cluster>_<kind><n>`` and are dont_touch. Every input is tied to the cluster's TIELO (net ``spare_c<cluster>_tielo``), the flip-flop's clock too, and every output is open.
Release 1.2 is not yet signed off. The inventory below is run 16's (commit 300d296), whose spares had XOR2x1 and XNOR2x1 and whose spare flip-flops missed the 20 um reach; ``make spare-inventory`` writes it again from the next spare stage.

.. include:: spare_inventory.rst
