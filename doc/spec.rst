Specification of the KV-cache ring slice
========================================

The slice holds the key and value windows of up to four attention heads and sits on one of the chip's two stream rings.
A 1024-bit stream word with a valid bit and an 8-bit tag enters on the west edge and leaves on the east edge three cycles later.
On cycles that the compiler schedules, the slice takes the passing word off the stream as an appended row, or replaces it with data read from its memory.
The chip places 256 slices, so the slice has no stalls and no handshakes, and every latency below is fixed.

The block is ``kv_slice``, one flat level in ASAP7, on one clock ``clk`` at 941 ps (1.0625 GHz).
It holds 128 rows of 1024 bits in sixteen ``fakeregfile_128x64`` two-port macros.
What is seen at the ports, cycle by cycle, is given in the interface specification (Interface of kv_slice). This document gives the structure behind it.

Targets
-------

=============================== =====================================================================
Item                            Target
=============================== =====================================================================
Clock                           ``clk``, 941 ps, setup uncertainty 30 ps, hold 8 ps
Corners                         setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV
Modes                           ``func``; ``shift`` at 100 MHz with ``scan_en`` high
Stream ports                    376 ps input and output delay, from the mean clock arrival
Instruction port                518 ps input delay
Other ports                     40% of the mode's period
Stream latency                  at most 4 cycles, west pins to east pins
Read latency                    at most 7 cycles, instruction to read data at the east pins
Throughput                      one 1024-bit read and one 1024-bit append each cycle
Outline                         3:1 rectangle, long axis east-west, 46% starting utilization
Keep-out                        20 x 20 um, centred north-south, centre at 40% of the length from the west edge
Layers                          signal on M1 to M7, M8 and M9 for the chip's power
Static drop                     3% of the supply on each rail, at 2.5 mW per macro
Threshold voltage mix           SLVT at most 35% of cells
=============================== =====================================================================

Units
-----

================= ======= ===================================================================================
Unit              Count   Function
================= ======= ===================================================================================
Reset pipeline    1       two registers on ``rst_n``, giving the internal reset
Decoder           1       instruction register, decode register, four head registers and write pointers
Entry station     1       entry rotator, E0 register, configuration packet detection and hop count
Bank              16      macro wrapper, address unit, lane selects, tap multiplexers, insert multiplexers
Mid station       1       M register and the copy of the read broadcast for segment 2
Exit station      1       window transposer, X register, east port valid and tag
================= ======= ===================================================================================

Banks 0 to 7 form segment 1, between E0 and M. Banks 8 to 15 form segment 2, between M and X.
The sizing parameter ``NUM_BANKS`` (16 or 8) is set in the package. With 8 banks, each bank pairs two macros side by side and its lanes are 128 bits wide.

The plan estimated about 48,000 cells. Mapped by the flow's own synthesis at RTL freeze (``make synth-8`` for the 8-bank build), the sizes are:

=============== ================ ========================= ==================
Build           Standard cells   Area with macros (um2)    Macros
=============== ================ ========================= ==================
16 banks        68,880           11,356                    16
8 banks         43,628           8,934                     16
=============== ================ ========================= ==================

``NUM_BANKS`` stays 16, the planned bank count. The 8-bank build is nearer the estimate, but it changes the key tile height that the compiler schedules, so a change after RTL freeze would be a change of architecture.

Data organization
-----------------

Storage
~~~~~~~

Let ``N`` be ``NUM_BANKS``. A row is cut into ``N`` chunks of ``1024 / N`` bits.
Row ``r`` of the memory is stored rotated by ``r mod N``: chunk ``k`` of row ``r`` lives in bank ``(k + r) mod N`` at address ``r``.
Regions are whole blocks of 16 rows, so the rotation of a row equals its in-region row number modulo ``N``.
The write port can then take a whole row every cycle while the read port reads one chunk from each of ``N`` consecutive tokens.

Read addresses
~~~~~~~~~~~~~~

A window read of chunk ``c`` for the ``N`` tokens that start at in-region row ``o`` reads every bank at once.
With ``m = (b - c) mod N``, bank ``b`` holds the token at in-region row

.. math::

   x_b = N \left( \left( \lfloor o / N \rfloor + \mathrm{carry}_b \right) \bmod \frac{16 L}{N} \right) + m,
   \qquad \mathrm{carry}_b = [\, m < o \bmod N \,]

and its address is ``(16 base + x_b) mod 128``.
The decoder computes the two candidate group addresses

* ``A0 = (16 base + N ((o div N) mod (16L / N))) mod 128``
* ``A1 = (16 base + N ((o div N + 1) mod (16L / N))) mod 128``

so each bank's address unit only forms ``m``, compares it with ``o mod N``, and places ``m`` in the low bits of ``A0`` or ``A1``.
A row read gives every bank the address ``A0 + (o mod N)``.

For ``N = 16`` the group address is the block: ``m`` fills the low four bits and ``(base + ((o div 16 + carry) mod L)) mod 8`` the high three.
For ``N = 8`` a block holds two rows of each bank, so the unit adds groups of 8 rows, never whole blocks.
Worked case for 8 banks: base 0, length 1, ``o = 8``, ``c = 0``. Bank 0 has ``m = 0``, no carry, ``(1 mod 2) = 1`` and reads row 8, the first token of the window.

Lanes
~~~~~

Inside the slice the stream is ``N`` lanes, lane ``k`` holding chunk ``k`` of the word.
The lanes are laid out bit-major: bit ``j`` of all lanes lie side by side in one group, and the groups are stacked from south to north.
Every lane operation below stays inside one group, except the exit transposer.

* Entry rotator. For a slot that is both appended and read, each group rotates its lanes so that lane ``j`` receives input lane ``(j + s - r) mod N``, where ``r`` is the append rotation (write pointer modulo ``N``) and ``s`` the read rotation (``(c + o) mod N`` for a window read, ``o mod N`` for a row read). Otherwise the rotation is zero. Lane ``(b - s) mod N`` then holds the chunk that bank ``b`` must store.
* Bank tap and insert. Bank ``b`` takes its write data from lane ``(b - s) mod N`` of its segment's station register (``(b - r) mod N`` for an append alone), and in the same cycle a 2:1 multiplexer replaces that lane with the bank's read data. Each lane is tapped and replaced by exactly one bank, so the appended row leaves the lanes as the read data enters them.
* Exit transposer. After the last bank, lane ``k`` holds token ``k`` of a window read or chunk ``k`` of a row read. Window reads leave transposed, element ``e`` of token ``k`` in byte ``N e + k``.

Configuration fields are taken from the unrotated word at the west pins, so the rotator never touches them.

Pipeline
--------

The instruction presented in cycle ``t`` owns the slot that is at the west pins in cycle ``t + 2``.

====== ========================================= ================================== ========================================== ==========================================
Cycle  Decoder                                   Slot                               Segment 1 banks                            Segment 2 banks
====== ========================================= ================================== ========================================== ==========================================
t      ``instr_word`` into the instruction reg.
t+1    head lookup, pointer update, decode reg.
t+2    decode register broadcast                 at the west pins, rotated into E0  read address and lane selects registered
t+3                                              segment 1, into M                  read data inserted, write data tapped      read address and lane selects registered
                                                                                    and written at the end of the cycle        from the copy at M
t+4                                              segment 2, transposed into X                                                  read data inserted, write data tapped
                                                                                                                               and written at the end of the cycle
t+5                                              at the east pins
====== ========================================= ================================== ========================================== ==========================================

The stream latency is 3 cycles against a bound of 4, and the read latency 5 cycles against a bound of 7.
Each path has room for one more station. The first candidate is a station between the last bank and the transposer, if segment 2 does not close.

A read sees an append whose instruction is at least two cycles older.
A read in the same instruction as an append sees the old row, because segment 1 reads at the end of ``t + 2`` and writes at the end of ``t + 3``.
A read one cycle after an append that writes the same row meets the write on one clock edge in one macro, and its data from that row is undefined.
The macro model returns unknown bits there, and the compiler's schedule must avoid the case.

Configuration
-------------

A configuration packet at the west pins in slot ``S`` loads the head registers at the end of that cycle.
The instruction owning slot ``S + 1`` is decoded in the same cycle, with the old registers. Its read uses them, and its append to an updated head is dropped, so the loaded pointer is never overwritten by an increment on the same edge.
Instructions owning slot ``S + 2`` and later use the new registers.
The write pointer wraps with a greater-or-equal compare, and a loaded pointer outside its region loads 0, so no pointer can leave its region.

Clocking
--------

There is one clock tree, from the ``clk`` pin on the south edge.
The macros' ``rclk`` and ``wclk`` come from ``clk`` through clock gates enabled by each port's enable, and hang on the register tree, so that macro clock pins and flip-flops share one mean arrival.
The E0 and X registers are port registers and must lie within the port skew limit of the mean arrival (30 ps on ASAP7).
The 1024-bit station registers are gated in groups of 64 by slot activity. Control registers (valid bits, tags, lane selects, head registers) are never behind an activity-only gate.
Every clock gate is an ``ICGx1`` behind a wrapper, with its test enable on ``scan_en``.

Reset
-----

The reset is synchronous and active low. ``rst_n`` is registered at the pin and again once more, and the second register is the internal reset.
Every clock gate in front of registers has the internal reset in its enable, because a synchronous clear needs a clock edge.
The gates of the macro ports are the exception: they stay closed while the internal reset is asserted, so that no macro is read or written then.
The internal reset clears every valid bit, lane select, macro enable and head register, and blocks every macro write.
The latency at each port and the minimum length of one cycle are given in the interface specification (Reset).

Scan
----

Full scan uses SDFH flip-flops, which have only QN, so each chain inverts at every stage.
The flip-flops are swapped after the floorplan and stitched by location into eight chains after global placement.
The flow's own constraints leave ``scan_en`` free, so that shift paths get hold repair, and only the sign-off mode files hold it by case analysis.
Paths from ``scan_en`` carry a multicycle of 6 cycles for setup and 5 for hold. It rests on the tester keeping ``scan_en`` stable for 6 cycles before an edge that uses it (Interface of kv_slice, Scan), which the scan shift testbench asserts on its own stimulus. The enable tree is therefore timed only by the flow's repair, with that multicycle, and by neither sign-off mode.

Floorplan
---------

The outline and the pin positions are a contract with the chip, which abuts 256 slices, so both are fixed at RTL freeze.
The synthesized netlist at freeze has 11,355.6 um\ :sup:`2` of cells and macros (sixteen macros of 8.36 x 33.6 um, 4,494 um\ :sup:`2`), so 46% starting utilization needs a core of 24,686 um\ :sup:`2`.
A die of 3H by H whose core lies 1.08 um inside every edge gives (3H - 2.16)(H - 2.16) = 24,686, H = 92.15 um, rounded up to 342 rows of 0.27 um.

=============== ====================================== =================
Item            Box (um)                               Area (um\ :sup:`2`)
=============== ====================================== =================
Die             0, 0 to 277.020, 92.340                25,580
Core            1.080, 1.080 to 275.940, 91.260        24,787
=============== ====================================== =================

The flow takes both as constants (``DIE_AREA`` and ``CORE_AREA``), and the floorplan check fails on any other die or core. The die is within the 25,600 um\ :sup:`2` limit of the sign-off goals.
The keep-out's centre lies at 40% of the length, 110.8 um from the west edge, so it spans x 100.8 to 120.8 um and y 36.17 to 56.17 um.

The macros stand in four columns. Each column holds a facing pair on the north edge above a facing pair on the south edge, and each pair shares a pin channel of about 10 um.
Two columns lie in segment 1, west of the keep-out, and two in segment 2, east of it. The read data pins are at the macro's lower end, so the north row is placed R0 or MY and the south row MX or R180, which brings them toward the middle band.
The middle band between the rows is about 20 um tall and in line with the keep-out.
The decoder sits in the south-west corner by the instruction pins.

=============================================== ==============
Item                                            x extent (um)
=============================================== ==============
Entry station (1,033 registers, rotator)        15
Four macro columns, 2 x 8.36 + 10 each          4 x 27
Keep-out channel                                20
Mid station                                     6
Exit station with the transposer                19
Bank logic, select buffers and the decoder      about 96
=============================================== ==============

The stream pins run over the full height of the west and east edges in the lanes' bit-major order, on M4 and M6, with each bit at the same y on both edges.
Instruction, reset and scan pins are on the south edge within its west third, and ``clk`` is on the south edge in the middle.

Bus plan
--------

This is the plan as first drawn. The bus plan as built, with its stations, layers and repeaters, is frozen with the RTL in its own document (Bus plan).

============== ================ ========== ================================================== ====================================================
Bus            Wires            Stations   Layers                                             Repeaters
============== ================ ========== ================================================== ====================================================
Stream lanes   1,033 east-west  E0, M, X   M4 and M6, M6 alone over macros and the keep-out   the insert multiplexers, one each bank (13 to 25 um)
Write taps     64 a bank        none       M5 and M7                                          none expected
Read data      64 a bank        none       M5 and M7                                          none expected
Address bus    about 40         decode, M  M4 in the middle band, M6 over the keep-out        one buffer every 50 to 80 um
============== ================ ========== ================================================== ====================================================

Over a macro row only M6 carries lanes east-west. A 33.6 um row has 525 M6 tracks and, with the lanes spread evenly over 88 um, 394 lanes to carry (75%).
This holds only with no M6 power strap over a macro row or the keep-out, and with the global router's M6 adjustment set low there.

Timing budget
-------------

Estimates at the slow corner, each including 30 ps of setup uncertainty, against 941 ps less 5% derate.
Register clock-to-output is the SDFHx1 figure (67 to 84 ps), and an insert is an AO22 with its share of wire (39 ps).

=============================================== =========================================
Path                                            Estimate (ps)
=============================================== =========================================
West pins to E0 through the rotator             376 + 180 + 30 = 586
Segment 1 read, macro to M through 8 inserts    240 + 60 + 8 x 39 + 60 + 45 = 717
Segment 2 read, through inserts and transposer  240 + 60 + 8 x 39 + 100 + 45 = 757
Write tap, station to macro data pin            84 + 7 x 39 + 100 + 60 + 55 + 30 = 602
Decode register to segment 1 read address       84 + 80 + 150 + 55 + 30 = 399
X to east pins                                  84 + 25 + 10 + 376 + 30 = 525
=============================================== =========================================

The macro has only a typical Liberty view, so it is timed with a 10% derate, and every figure that rests on it is an estimate.

Power
-----

The grid has M1 and M2 rails, M5 straps that also reach the macros' M4 supply pins, M6 straps outside the macro rows and the keep-out, and M7 straps joined to M5 over the macros by stacked vias every 21 M6 tracks.
M8 and M9 stand for the chip's grid. They carry no signals, so their straps are as wide and as close as the deck allows: 1.6 um every 5.4 um for each net, 59% of each layer.
The macros alone draw 1.7 W/mm\ :sup:`2` at 2.5 mW each. The plan expected 3.4 to 4.3 W/mm\ :sup:`2` for the whole slice; on the bench's workload, with random stream data, run 4 drew 189 mW, or 7.3 W/mm\ :sup:`2` (an estimate, since the macro's view is typical only).
Static drop scales with current, so the 3% limit holds only with the chip feeding each rail over pad-sized areas on M9 at a pitch of 40 um or less. The interface specification states this as an assumption for the chip team.
The sign-off run feeds each rail from 16 um pads on a 40 um grid, the two rails alternating, each pad on every M9 strap of its rail that it crosses.
A first estimate is made on the placed database (``make drop-estimate``); the sign-off run judges the routed one.

RTL freeze
----------

The RTL is frozen as of run 7. Every file under ``rtl/`` is as it was first committed at full size, and the sign-off run of run 7's routed database found its final netlist equal to it.
The bus plan as built (Bus plan) is frozen with it.
A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in runs/ with that reason.

Changes after freeze:

=========== ================================================================ ==================================================
Release     Change                                                           Reason
=========== ================================================================ ==================================================
1.1         Read operation 3 becomes drop. The decoder registers             The compiler retires a word at its last reader, so
            ``op == 3`` in a new field ``drop`` at the top of the decode      that the stations of the slices downstream stop
            register (``decode[43]``), and the entry station clears the       loading it. Existing schedules never issue
            outgoing valid and tag of a slot that it owns, as it does for an  operation 3.
            append.
=========== ================================================================ ==================================================

The new field sits at the most significant end so that the decode register's existing flip-flops keep their names (``decode[42:0]``).
Release 1.1 is made as an ECO on release 1.0's routed database (Release 1.1 patch), so the outline, pins, macros, grid, placement and clock tree of release 1.0 stand.
