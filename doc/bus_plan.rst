Bus plan
========

Four buses carry the slice's data.
The stream lanes run the length of the die, west to east, through three stations.
The write taps and the read data run north-south between the lanes and the macros' pins, and the address bus runs east-west from the decoder to every bank.
The plan is frozen with the RTL. The figures below are as built in run 11, from the bus report of the final database after the ECO (``reports/asap7/kv_slice/eco/bus_report.rpt``, written by ``make eco``), at the slow corner.

Stations
--------

=============== ============================================= ======================================================== ======
Bus             Starts at                                     Stations                                                 Cycles
=============== ============================================= ======================================================== ======
Stream lanes    west pins                                     E0 (entry, after the rotator), M (mid), X (exit, after   3
                                                              the transposer), then the east pins
Write taps      E0 for segment 1, M for segment 2             none: the 16:1 tap of each group feeds the macro's       1
                                                              data pins, written at the end of the cycle
Read data       each macro's data outputs                     none: the insert multiplexer of the lane takes it, and   1
                                                              the next station registers it
Address bus     decode register                               the copy at M for segment 2                              1
=============== ============================================= ======================================================== ======

Each path has room for one more station within its latency bound. The testbench measured 3 cycles of stream latency against at most 4, and 5 cycles of read latency against at most 7, on the final netlist of run 11 (the sign-off command's gate-level runs, which print ``FIGURE stream_latency_cycles 3`` and ``FIGURE read_latency_cycles 5``), as the stations above give.
The build adds no station. Before the ECO the read data stage missed by 0.3 ps and the worst path ran from a segment 2 lane select through the inserts to X (-33 ps); the ECO's clock trim and repair met both. A station is kept in reserve for segment 2 if a later change costs more.

As built
--------

=============== ====== ======== ======== ========= ============ =====================================================
Bus             Nets   Wire um  M5 to M7 Repeaters Um each      By layer, um
=============== ====== ======== ======== ========= ============ =====================================================
Stream lanes    24,927 296,337  45%      1,285     231          M2 45,817, M3 37,523, M4 79,183, M5 31,037,
                                                                M6 99,100, M7 3,677
Write taps      18,436 111,732  39%      2,776     40           M2 19,506, M3 34,714, M4 13,646, M5 19,429,
                                                                M6 19,169, M7 5,268
Read data       6,169  2,252    2%       82        27           M2 1,137, M3 981, M4 79, M5 6, M6 48
Address bus     626    12,053   59%      256       47           M2 1,096, M3 2,124, M4 1,717, M5 2,681,
                                                                M6 3,421, M7 1,015
=============== ====== ======== ======== ========= ============ =====================================================

Layers are the routed lengths of the bus's nets. A repeater is a buffer or inverter that drives a net of the bus, and the spacing is the bus's wire length over its repeater count.
The insert multiplexers, one a bank in each lane, are the stream lanes' repeaters by design and are not counted.

Stage slack
-----------

=============== ===================== ========== ==========
Bus             Stage                 Slack ps   Before ECO
=============== ===================== ========== ==========
Stream lanes    ports to E0           86.2       88.9
Stream lanes    E0 to M               112.1      146.4
Stream lanes    M to X                93.8       91.9
Stream lanes    X to ports            299.8      320.2
Write taps      stations to wdata     41.6       21.3
Read data       rdata to stations     29.6       -0.3
Address bus     to raddr and waddr    210.6      224.3
=============== ===================== ========== ==========

Slack is at the slow corner with the function mode's constraints and the extracted parasitics of the final database. The last column is run 7's routed database before the ECO.

As built against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

* The plan put the stream lanes on M4 and M6. As built, M4 and M6 carry 60% of their wire and M2 and M3 another 28%, which the plan did not foresee. Where that share lies is given below (Lane wire on M2 and M3 in run 11).
* The write taps and the read data were planned on M5 and M7 with no repeaters. As built, 39% of the taps' wire and 2% of the read data's lie on M5 to M7, and 2,776 buffers and inverters drive tap nets (82 on the read data). Their origin is given below (Origin of the tap repeaters in run 11).
* The address bus was planned at one buffer every 50 to 80 um. It has 256 repeaters at 47 um each, slightly closer than planned.

Origin of the tap repeaters in run 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced the 2,776 buffers and inverters that drive tap nets in run 11 back through the stage databases, from the synthesized netlist to the last ECO round.
Each one counts with the first database of its last unbroken run of stages, since the resizer can reuse the name of a buffer that an earlier step removed.
In the names below, N stands for the serial number.

=================================== ================================ ======= ========= =====
Step                                Names                            Buffers Inverters Total
=================================== ================================ ======= ========= =====
Synthesis                           ``_N_``                          0       1,326     1,326
Timing-driven global placement      ``placeN``                       1,392   0         1,392
Placement repair_design             ``load_slewN`` 2, ``wireN`` 1    3       0         3
Clock tree synthesis and its repair ``clkbuf_leaf_N_clk_regs`` 8,    11      0         11
                                    ``holdN`` 3
Global route repair                 ``holdN`` 10, ``wireN`` 8,       21      0         21
                                    ``load_slewN`` 3
ECO round 1                         ``load_slewN`` 15, ``wireN`` 8   23      0         23
Detailed route, ECO rounds 2 and 3  none                             0       0         0
Total                                                                1,450   1,326     2,776
=================================== ================================ ======= ========= =====

* Nearly half of the count is not repeaters. The 1,326 inverters are the taps' own logic as synthesis mapped it, and every one of them drives tap logic.
* The buffers come almost all from the repair_design that timing-driven global placement runs and keeps (4,079 buffers in 619 nets in its first pass). Of the 1,392 on tap nets, 771 drive a macro's data pin and the rest the taps' logic.
* The later repair steps added only 58, and no ``split``, ``rebuffer`` or ECO clock trim buffer drives a tap net.
* The 8 leaf clock buffers are counted because the bus report's tap nets include the clock nets of the station registers that start the taps. Without them the taps have 2,768 repeaters.

Lane wire on M2 and M3 in run 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We sampled the M2 and M3 wire of the 24,927 stream lane nets every 0.2 um and marked each sample that lies within 2 um of a cell on the same net.
A sample near a station register counts as station, then near lane logic (an insert multiplexer or another gate that drives a lane), then near a repeater, then near other logic on the net (mostly the taps' first gates).
Any other sample runs along the lane.

Run 11, final database after the ECO, um of M2 and M3 wire:

====================== ========= ======= ======= ======== ===== ======
Region (x, um)         Total     Station Lane    Repeater Other Run
                                         logic            logic
====================== ========= ======= ======= ======== ===== ======
West edge, 0 to 23.9   1,427     651     0       158      0     618
Segment 1, to 93.0     18,766    1,406   4,302   1,201    3,181 8,676
Keep-out, to 129.5     15,103    0       11,269  3        32    3,800
M, to 150.0            7,086     1,784   938     674      236   3,453
Segment 2, to 237.8    28,398    65      11,518  1,416    1,979 13,419
Before X, to 252.4     5,710     0       3,454   3        10    2,242
X, to 277.0            6,850     0       2,792   0        1,251 2,807
Total                  83,340    3,908   34,272  3,456    6,690 35,015
====================== ========= ======= ======= ======== ===== ======

The regions follow the floorplan. E0's registers lie between x 15 and 64 um, M's between 130 and 150 um and X's between 252 and 273 um, and the keep-out spans x 101 to 121 um.

* The stations hold only 5% of the M2 and M3 wire, so the registers' pin access is not where it goes.
* 41% lies at the lane logic. Most of it is in the keep-out region, where 75% of the M2 and M3 wire sits within 2 um of lane logic, and over segment 2.
* 42% runs along the lanes away from every cell of its net, mostly over the two segments' macro columns (8,676 and 13,419 um). With a 1 um margin instead of 2 um this share is 56%, so about half of the M2 and M3 wire is lane routing that the plan put on M4 and M6.

Tracks over the macros
----------------------

Over a macro row only M6 carries lanes east-west, since the macros block M1 to M4 and the taps and read data use M5 and M7.
A 33.6 um row has 525 M6 tracks for about 394 lanes.
The supply grid keeps M6 over the macro rows and the keep-out free of straps, and the stacked vias that join the M5 and M7 straps over the macros take one M6 track in 21.
