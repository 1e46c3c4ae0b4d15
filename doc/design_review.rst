Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across ports and corners, the clock and power plans, and the design's own hazards.
Each finding below was fixed in the plan, and each names the test or run that covers it.
A second set of cases, found later by reading the plan, follows the first, and a third covers release 1.1, in which read operation 3 becomes a drop.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - A window read with tag 0x83 leaves one slice valid, and the slices after it take it for a configuration packet, until one with hop count 0 loads its heads from key data.
     - serious
     - The read tag is 7 bits. Tag bit 7 is reserved for configuration and always leaves clear on read data, and detection requires valid.
     - bench run ``test=tags``: every read tag, followed through a second slice model
   * - 2
     - A packet resets a head while the append owning the next slot was decoded with the old registers. Its pointer increment lands on the load's edge, so the pointer can leave its region and appends walk through other heads.
     - serious
     - A packet in slot S governs slots S+2 on. The append of S+1 to an updated head is dropped, the load wins, and the pointer wraps with a greater-or-equal compare.
     - bench run ``test=hazard``: appends and reads to the updated head in S+1, S+2 and S+3, and a model check that no pointer leaves its region
   * - 3
     - A lane select behind an activity-only clock gate is never cleared by the synchronous reset, so the first pass-through word after reset loses a lane to read data.
     - serious
     - Every clock-gate enable includes the internal reset, and control registers are never behind an activity-only gate.
     - bench run ``test=reset`` from a random start and in mid-traffic; gate-level runs; the four-state reset simulation
   * - 4
     - Over a macro row M6 alone must carry 394 lanes, against 315 tracks after the stock adjustment and strap density, and the first plan added the address bus there.
     - serious
     - No M6 power strap over a macro row or the keep-out, the address bus on M4 in the middle band, and a low M6 adjustment for straight wires.
     - global route at placement: overflow on M6 over the macro rows and in the keep-out's shadow
   * - 5
     - Four staggered macro pairs west of the keep-out leave pin channels of about 3.4 um for about 190 escaping nets each.
     - serious
     - Four columns, each a north pair above a south pair, with 10 um channels.
     - floorplan check script (channel widths, macro places); global route at the channel mouths
   * - 6
     - At 3.4 to 4.3 W/mm2, a 50 um bump pitch gives 3.2 to 4.0% static drop with pad-sized feeds and 6 to 8% with point feeds.
     - serious
     - The interface specification states pad-sized feeds at 40 um or less for each rail as an assumption for the chip team, with wide M8 and M9 straps.
     - drop estimate on the placed database (``make drop-estimate``; PDNSim cannot solve the floorplan's database, whose cells are not placed), the grid trial of run 6 on run 4's routed database, then the sign-off drop check (run 7)
   * - 7
     - With 8 banks, base 0, length 1, offset 8 and chunk 0, the first address formula reads row 0 where bank 0 must read row 8.
     - serious
     - The address unit adds groups of N rows modulo 16L/N, never whole blocks.
     - the bench on the 8-bank build (``make bench-8``)
   * - 8
     - A packet taken off the stream still shows tag 0x80 and its payload at the east port, so a slice that does not qualify by valid loads it too.
     - minor
     - Detection requires valid, the tag is cleared on take-off, and valid and tag are never behind an activity-only gate.
     - bench run ``test=tags``: east tag and valid after every take-off
   * - 9
     - An append alone left the row valid on the stream.
     - minor
     - An appended slot that is not read leaves with valid low.
     - bench runs ``test=hazard`` and ``test=random``
   * - 10
     - The reset latency at the ports was not stated, so an access in the first cycle after reset could vanish.
     - minor
     - The interface specification gives each port's latency and a minimum length of one cycle.
     - bench run ``test=reset``: minimum length, alone, in mid-traffic, from a random start, with an access in the first accepted cycle
   * - 11
     - With ``scan_en`` held in the flow's constraints, no stage repairs hold on chain hops.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off mode files hold it.
     - sign-off hold in ``shift`` at the fast corner; the scan shift simulation through every chain
   * - 12
     - Register clock-to-output was budgeted at 45 ps, against 67 to 84 ps for SDFHx1 at the slow corner.
     - minor
     - The budget uses the Liberty figure, and every path still closes.
     - placed timing at the slow corner
   * - 13
     - The 8-bank cell estimate of 27,000 was low: every lane still passes one insert multiplexer per bank, and the macro hold repair stays.
     - minor
     - The estimate is about 32,000 cells.
     - cell count at first synthesis, which sets ``NUM_BANKS``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 14
     - A packet with hop count 5 and a row read own the same slot. The configuration rule forwards it as 0x84 and the pipeline rule sends read data, and either outcome breaks a slice downstream. With an append alone the packet is lost.
     - serious
     - The instruction wins. A read replaces the packet and leaves with the read tag, an append stores the packet and removes it, and a packet with hop count 0 still loads the heads. Schedules keep forwarded packets out of owned slots.
     - bench run ``test=hazard``: packet slots that are read (hop count 5), appended (hop count 3) and both (hop count 0)
   * - 15
     - Three appends to one head whose middle slot has valid low. The pointer advances in the decoder before valid is seen, so the units and the model disagree on the middle row and on where the next token goes.
     - serious
     - A scheduled append always advances the pointer, and valid low blocks the write in all banks, leaving the row as it was. Valid travels with the slot to both segments.
     - bench run ``test=hazard``: appends with valid low, then reads of those rows and of the rows after them

Release 1.1 change
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 16
     - Read operation 3 is reserved and acts as none, so a word past its last reader travels on valid. Every station downstream loads it, and its slot is never free for another word.
     - serious
     - Operation 3 becomes a drop. The owned slot leaves with valid low and tag 0 whatever it held, and the read fields are ignored. An append in the same instruction still takes place, a forwarded packet in the slot is removed, and a packet with hop count 0 still loads the heads. A drop in the slot after a load is unaffected, since it uses no head, and a drop that meets the internal reset does nothing beyond the reset. Existing schedules never issue operation 3, so they still hold.
     - bench run ``test=drop``: valid and empty slots with every read field set, drops between reads for the east data that holds, drops with appends and reads of those rows, forwarded packets and packets with hop count 0 in dropped slots, drops in the three slots after a packet that updates their head, with and without an append to it, and a one-cycle reset in each cycle of a drop's flight. Bench runs ``test=random`` issue drops among their reads.
   * - 17
     - A drop takes the instruction's read field. A drop inside the workload's measured window leaves a cycle without a read, and the measured read throughput falls below the locked goal of 1024 bits a cycle.
     - serious
     - The workload keeps one read in every cycle of its window. Drops go outside it, into their own run and into the random runs.
     - bench runs ``test=workload`` and ``test=drop``
   * - 18
     - The ECO stage as released for 1.0 opens with a round that moves stray clock sinks, trims clock buffers, buffers ports, and resizes and legalises cells. Run on the 1.0 database, it would break the frozen placement and clock tree.
     - serious
     - A patch mode of the ECO stage locks every cell that it starts with, resized ones too, and makes no clock trim, stray-sink move, port buffering or buffer removal. The except list of the frozen table holds only what the patch changes.
     - the frozen check of the release 1.1 sign-off configuration
   * - 19
     - Goals on the patch's size that are set before routing cannot be met, because the router moves neighbouring wires and the repair adds buffers.
     - serious
     - The patch script bounds its own edits. The goals on the frozen figures are taken from the first complete patched run, with a stated margin.
     - the goals check of the release 1.1 configuration
   * - 20
     - The new flip-flop can land on a gated clock leaf. The leaves near the decoder and the entry station sit behind the clock gates of the entry word register, whose enable is valid, read or reset. A drop decoded while such a gate is closed is missed, and the stale 1 that the register keeps drops a later slot.
     - serious
     - The new register is clocked from an ungated leaf, as the decode register is.
     - sign-off equivalence with the resynthesized RTL (``equiv``), and the drop run on the final netlist (``gatesim``)
   * - 21
     - A base rebuilt for the patch need not be the delivered release 1.0. Another tool state or thread count gives another base, and the frozen check still passes against it.
     - serious
     - The SHA-256 sums of release 1.0's final DEF and netlist are committed, and the patch stops when the rebuilt base differs from them. An XOR by layer shows that 1.1 differs from 1.0 only around the patch.
     - the base comparison (``make base-1.0``) and the XOR in the release 1.1 run record
   * - 22
     - A new field in the packed decode register renumbers its flip-flops, which are named by bit (``decode[37]``). A cone copied by register name would then spread over the whole register.
     - minor
     - The new field ``drop`` is the most significant bit (``decode[43]``), so every other bit keeps its name.
     - the patch's own count of changed registers

Release 1.2 change
------------------

Release 1.2 adds spare cells to release 1.0's routed database and makes release 1.1's change again on it, with every detailed route confined to the nets that change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 23
     - Holding the untouched nets by wire type does not hold them. A detailed route of an ECO round rips up and reroutes neighbouring nets, as in release 1.1 (178 nets rerouted where the rounds changed 91), so the layout XOR fails far from the patch. Putting the released wires back afterwards overlaps the new ones.
     - serious
     - Each route runs in scratch sessions read from the DEF, with every held net made special and its shapes turned into special wires. The listed nets are routed there and their wiring is copied into the patched database. Every held net's wiring is then compared by name with release 1.0's DEF, and the stage stops on any difference. The router in a scratch session checks no corner spacing against special wiring (run 16's sign-off run found such markers between routed and held nets), so after each attempt the spliced wiring is checked again with every net a regular net, and the nets that its markers name are routed again.
     - the held-net comparison in the spare and patch stages (``make held-nets``), and the layout XOR against release 1.0 (``make layout-xor``)
   * - 24
     - Spare sites screened on M1 and V1 screen out nothing, since signal routing starts at M2. Where the held M2 wires leave an input pin no free track, the route stops with DRT-1231 or leaves an open.
     - serious
     - Spare sites are chosen by pin access: every input and tie pin needs an M2 track over it that no other net's M2 wire or V1 and V2 landing takes within a via's reach. A spare without one moves, pass by pass, and if it still has none the route releases the nets that block it. A held net that blocks a new cell's pin in a patch round, or crosses a new cell, is released and routed again, and listed with that pin. Run 16's sign-off run found that a pin shape on M2 (XOR2x1, XNOR2x1, SDFHx1) shorts a held M2 wire over it whatever track is free; another net's M2 shape within the M2 spacing of a new cell's M2 shapes now blocks the cell too.
     - the spare stage's access passes (``7_spares.rpt``), the released nets in the routed lists, and the routing, DRC and LVS checks of the release 1.2 configuration (run 16 failed them; run 17, the changed stage, was stopped in its route's second attempt)
   * - 25
     - The nets of a start cell resized in place are held. An upsize moves the cell's pin shapes while its nets keep wires that end on the old pins, so the routing check finds opens or shorts and LVS fails.
     - serious
     - Every net of a start cell whose master changed is routed again, unless only the Vt changed and every pin shape is the same.
     - LVS and the routing check of the release 1.2 configuration, and the sign-off count of rerouted nets against the stage's list
   * - 26
     - A scratch session read from the released DEF sees an open keep-out, since the DEF is written after the routing obstructions are deleted. Once every other net is held, the keep-out is the only free M2 to M5 space in the middle band. The floorplan check counts only supply shapes there.
     - serious
     - The scratch session makes the M1 to M5 obstruction again from the floorplan's box. The floorplan check counts signal wires and vias on M1 to M5 inside the keep-out, and fails on one wire put there.
     - the floorplan check on the release 1.0, 1.1 and 1.2 databases, and its self-test (``make check-floorplan-keepout-selftest``)
   * - 27
     - A count of spare kinds does not show that a change can be made in metal alone. Release 1.1's change needed 40 gates, a register, repair buffers and a Vt swap to close at SS, and a spare gate 20 um from its register adds wire to such a path.
     - serious
     - A metal-only trial makes release 1.1's change from spares alone on release 1.0 with its spares, with no new cell, resize or refill, and times it at the slow and fast corners in both modes. The README says what a metal-only change can and cannot fix.
     - the trial's record (``make trial``, ``signoff/kv_slice_trial.toml``)
   * - 28
     - A goal on the added cells taken from the first run no longer bounds the patch once about 1,000 spares are in it. The scan check's rule that every scan enable is on ``scan_en`` fails on the tied spare flip-flops. Release 1.2's patch stage would overwrite the database that release 1.1's configuration reads.
     - minor
     - The added-cell goal is the spare count plus the patch script's own bound. The scan checks exclude the spares by name and say how many. Release 1.2 builds in its own variants (``spares``, ``v12patch``), and the layout XOR row of release 1.1 is named for it.
     - the goals check of the release 1.2 configuration, and the floorplan check's scan items
