Run 1: first placement on the designed floorplan
================================================

The first full-size synthesis and placement of ``kv_slice``, with the floorplan, pin and grid scripts and the scan swap and stitch, at 941 ps with the flow's constraints (scan enable left free, 5% derates, 30 ps setup uncertainty, ideal clocks).

Synthesis gave 66,293 cells on 11,370 um2 including the sixteen macros (4,494 um2), 3,568 flip-flops and 80 clock gates.
The 8-bank build was first compared by generic cell counts (about 21,600 against 45,600 for 16 banks), which are not the mapped cells that the planned 48,000 counts.
Mapped by the same synthesis script at RTL freeze (``make synth-8``), the 8-bank build has 43,628 standard cells and the 16-bank build 68,880, each with the sixteen macros, so the 8-bank build is the nearer by ratio (1.10 against 1.44).
``NUM_BANKS`` stays 16 because it is the planned bank count, and the 8-bank build changes the key tile height that the compiler schedules.

Placed timing at the slow corner missed on two endpoints only::

    decoder.decode[37]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  888.21  977.42  -89.21 (VIOLATED)
    decoder.decode[36]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  877.35  898.70  -21.35 (VIOLATED)

Both are read-group bits of the decode register. The path runs from the instruction register through the head length lookup into a chain of half adders, which is the divider that synthesis built for the region modulo ``(o div N) mod (16L / N)``, and then through the group adder.
The modulo takes at most eight region sizes, so the RTL now forms it as a table, and the next group is taken from the table in parallel rather than from the first group plus one.

The run also showed a die of 276.47 x 93.59 um: the flow's aspect ratio applies to the core, and the margin around it leaves the die at 2.95:1. The outline is now computed for a 3:1 die.

================================= ============ ============
Figure                            Run 1        Run 2
================================= ============ ============
Synthesized cells                 66,293       68,701
Placed instances (with taps)      69,844       72,436
Setup WNS, placed (ps)            -89.2        +54.3
Setup TNS, placed (ps)            -110.6       0
Failing setup endpoints           2            0
Utilization, placed               47.2%        47.3%
================================= ============ ============

Run 2 is the same flow on the RTL with the table. The placed hold figures (-10 ps on 15 endpoints) are from ideal clocks before any hold repair and were not acted on.
