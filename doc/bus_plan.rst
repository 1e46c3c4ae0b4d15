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

* The plan put the stream lanes on M4 and M6. As built, M4 and M6 carry 60% of their wire and M2 and M3 another 28%, which the plan did not foresee. Where on the die the M2 and M3 share lies was not analysed.
* The write taps and the read data were planned on M5 and M7 with no repeaters. As built, 39% of the taps' wire and 2% of the read data's lie on M5 to M7, and 2,776 buffers and inverters drive tap nets (82 on the read data). Their origin in the repair steps was not analysed.
* The address bus was planned at one buffer every 50 to 80 um. It has 256 repeaters at 47 um each, slightly closer than planned.

Tracks over the macros
----------------------

Over a macro row only M6 carries lanes east-west, since the macros block M1 to M4 and the taps and read data use M5 and M7.
A 33.6 um row has 525 M6 tracks for about 394 lanes.
The supply grid keeps M6 over the macro rows and the keep-out free of straps, and the stacked vias that join the M5 and M7 straps over the macros take one M6 track in 21.
