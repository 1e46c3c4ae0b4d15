Release 1.2: spare cells and confined routes
============================================

Release 1.2 has release 1.1's function and RTL. Its layout is release 1.0's routed database with spare cells added, and release 1.1's drop change made again on that database.
It fixes two things that kept the next change expensive. Release 1.0 had no spare cells, so any change needed new cells and every mask. And the repair rounds of release 1.1 rerouted nets far from the patch, so its GDS differed from release 1.0's on M1 to M7 across the die.
In release 1.2 every detailed route after release 1.0 routes only the nets that change, so that a later change can be made in metal alone, as far as the spares reach.

Base
----

Release 1.2 starts, as release 1.1 did, from release 1.0's final database, rebuilt by ``make base-1.0`` from commit 28bff7b and checked against ``eco/release-1.0.sha256``.
Building on release 1.1's database instead would put release 1.1's patch into every clean build and every later change.
Release 1.2 builds in variants of its own (``spares`` and ``v12patch``), so release 1.1's database and configuration stay as they were.

Spare cells
-----------

``make spares`` (``eco/spares.tcl``) adds clusters of 16 cells to release 1.0's database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (LVT)
     - Count
   * - inv, buf
     - INVx2, BUFx2
     - 2 each
   * - nand, nor
     - NAND2x1, NOR2x1
     - 2 each
   * - aoi, oai, ao
     - AOI22x1, OAI22x1, AO22x1 (a 2:1 select)
     - 1 each
   * - xor, xnor
     - XOR2xp5, XNOR2xp5 (pins on M1 only)
     - 1 each
   * - sdfh
     - SDFHx1, the design's register
     - 1
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each

Clusters are placed first on a grid of 15 um tiles over the registers of the decoder, the entry station and the exit station, where control changes land, one cluster on each tile that holds some of their registers.
Further clusters are then added greedily until every register and clock gate lies within 13 um of a cluster's centre, which leaves room for the cluster's spread inside the reach of 20 um.
A cluster starts stacked at its centre, and the legalizer spreads it into the nearest free sites outside the keep-out and the macros, with every start cell locked.

Spare sites are chosen by pin access. Signal routing starts at M2, so an input pin is reached by a V1 on one of the M2 tracks over it. A track is taken when another net's M2 wire, or a V1 or V2 with its M2 landing, lies on it within 54 nm of the pin.
XOR2x1, XNOR2x1 and SDFHx1 also have pin or obstruction shapes on M2, which another net's M2 wire over them shorts whatever track is free (run 16); a cell is blocked when another net's M2 shape lies within the M2 spacing (18 nm) of one. The spare XOR and XNOR are therefore XOR2xp5 and XNOR2xp5, with pins on M1 only.
Each cluster starts as a row centred on its centre, with the flip-flop in the middle. A blocked spare tries one candidate site a pass around its first legal place, nearer first: up to four rows up or down, and 30 or 60 sites east or west, never beyond 3.8 um. Passes that moved a spare further each time left a spare flip-flop 14 um from its cluster's centre in run 16.
A spare still blocked after 32 passes stays, and the route releases the nets that block it.
The filler cells are taken out for the spares' legalization and put back where no spare overlaps them; the rest of a removed filler's span, beside the spares, is filled again. Refilling every gap changed the fill of whole row gaps in run 16, beyond the layout XOR's 2 um around a spare. Taking such spares out instead left 50 registers up to 29 um from a spare flip-flop in a trial of the stage.

Every input is tied low to the cluster's TIELO, the flip-flop's D, SI, SE and CLK too, so the clock tree gets no sink and the spare flip-flops sit on no chain. Outputs are open. Spares and tie nets are named ``spare_c<cluster>_<kind><n>`` and ``spare_c<cluster>_tielo``, and are dont_touch, so that no repair removes them.

Confined routes
---------------

The router rips up and reroutes neighbouring nets whatever their wire type, so the nets that must not change are held in another way.
Every route after release 1.0 (the spares' tie nets, and each round of the patch) runs in scratch sessions:

* The patched database is written as DEF. A session reads it, cuts the die down to an area that holds its nets' pins with a margin of 5 um, drops the cells that do not lie wholly inside, and clips the held wires to the area. A ring of 1 um along the area's edge is obstructed on M1 to M7. A dropped cell that reaches into the area stays as obstructions over its part inside, on each layer of its master's pins and obstructions, so that no route crosses a macro (run 16 routed nets through macros that a session had dropped).
* The released DEF has no keep-out obstruction, so the session makes the M1 to M5 obstruction again from the floorplan's box.
* Every held net is made special, with its shapes turned into special wires, and only the listed nets are routed, by global and detailed routing.
* The wiring of the routed nets is copied into the patched database, opcode for opcode.

Each net's window is the box of its pins grown by 5 um. Windows that overlap go to different waves, which run one after another, each from a DEF that holds the earlier waves' wires. Within a wave, windows are packed west to east into areas of up to 2,500 um2 that overlap no other window of the wave, one session each, six side by side on two threads each.
A net is listed when a patch or repair creates or reconnects it, when it belongs to a start cell whose master changed (unless only the Vt changed and the pin shapes are the same), or when it is a spare's tie net.
A held net is released, routed again and listed with its reason, when its M2 wires or V1 and V2 landings leave a new cell's pin no free track or reach a new cell's M2 shapes, when its M1 wiring crosses a new cell, or when a session's new wires short to it.
A session that is not clean is routed again in the next attempt, up to four, with the nets that its markers name. The first attempt stops the router after four iterations; later attempts give it up to twelve, since a marker against a supply net (such as a tie net's wire beside a VIA23 to VIA45 stack) names no net to release and is cleared only by rerouting the session's own nets (run 15's failing session was clean at the fifth iteration). A session of a later attempt that still leaves markers and names no held signal net stops the stage, since the same input routes the same way again.
After each attempt the stage checks the spliced wiring again with ``drt::check_drc``, in its own session, where every net is a regular net as in sign-off's routing check: the router in a scratch session checks no corner spacing between its wires and the held nets' special wiring, and no short between a held net and an unconnected pin of a new cell, so run 16's sessions ended clean while sign-off found corner spacing markers between routed and held nets and shorts at spare pins.
The check runs in strips 93 um wide over a coarse GCell grid (13.1 um / 7, as in sign-off's tiles), which is put back afterwards; on run 16's patched database it found 565 markers in 104 s at 10 GB, 154 nets to route again.
Each routed net that a marker names is routed again in the next attempt with the held nets of its markers, and a held net in a marker with a new cell is routed itself, since the router sees the cell's pins once the net is a regular one.
Each stage then compares every held net's wiring with release 1.0's DEF by name (``eco/held_nets.py``), and stops on any difference.

Checks
------

The sign-off configuration ``signoff/kv_slice_1_2.toml`` (name ``kv_slice-1.2``) includes the locked limits unchanged. Its ``[frozen]`` table starts from release 1.0's final database and keeps ports, pins, pin order, outline, placement and the clock tree; the spares, the patch's new clock sink and its swept gates are excepted.
The project's own checks add:

* ``make spare-reach``: the distance from every register and clock gate to the nearest spare of each kind, bounded at 20 um.
* ``make held-nets``: every held net's wiring against release 1.0's DEF.
* ``make layout-xor``: the GDS against release 1.0's, layer by layer, outside the patch's region, the spare cells, and the pin boxes and wiring boxes (in release 1.0 and in release 1.2, ``eco/wire_boxes.py``) of every routed net. A released net's old wiring can lie beyond its pin box: on run 16's GDS the differences on M2 to M6 outside the windows all lay within these wiring boxes.
* The floorplan check counts signal wires and vias on M1 to M5 inside the keep-out, and its scan items leave out the spares by name.

Metal-only trial
----------------

``make trial`` (``eco/trial.tcl``) makes release 1.1's change from spares alone on the database with spares, with no new cell, no resize and no refill, and routes only the nets whose pins change. It is a record, not a release.
The drop changes two things, and both map onto the spare kinds:

* ``decode[43]`` takes a spare flip-flop on the ungated leaf of ``decode[42]``, ahead of it in chain 1. Its next state is ``read_op == 3`` outside reset: a NOR2 of the two ``read_op`` registers' QN outputs, and an AO22 with the reset register's QN, its other pair left tied low.
* A drop clears the owned slot, so each of ``entry.out_valid`` and ``entry.out_tag[7:0]`` takes its old next state AND NOT drop. The spare flip-flop's QN is NOT drop, so each register gets an AO22 with one pair tied low, or a NAND2 and an INV where those lie nearer.

The trial is timed at the slow and fast corners in both modes by the ECO stage's checks, and ``make trial-signoff`` runs the frozen and timing checks of ``signoff/kv_slice_trial.toml``, whose ``[frozen]`` table keeps ``base_layers``.
