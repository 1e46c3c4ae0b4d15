Power
=====

On the bench's workload the slice draws 150.9 mW in run 11, and the sixteen register files take 92.2 mW of it.
The register file has a typical Liberty view only, so every figure that includes the macros is an estimate.

Workload and corner
-------------------

We measured the final database after the ECO of run 11 with its extracted parasitics, at the typical corner (the LVT and SLVT TT libraries and the macro's typical view).
Every pin takes its toggle rate and duty from the gate-level workload run of the sign-off command (``test=workload``, 2,222 cycles at 941 ps, 1,024 read bits and 1,024 append bits a cycle, random stream data).
All 246,464 connected pins are annotated.
The ports are driven and loaded as in the function mode.
The clock is left undefined, so that each gated clock runs at the rate the simulation saw rather than at the full rate.

On this workload the stream data toggles 0.50 times a bit per cycle at the west pins.
The clock gates of the station register groups are open in 98.9% of the cycles, the macros' read gates in 92.1% and their write gates in 97.9%.

By class
--------

Run 11, typical corner, workload activity:

================== ======== =========== ============ =========== =========
Class              Cells    Internal mW Switching mW Leakage mW  Total mW
================== ======== =========== ============ =========== =========
Macros             16       86.91       3.27         2.062       92.24
Clock tree         1,303    5.63        3.58         0.005       9.22
Registers          3,568    7.00        3.26         0.009       10.26
Combinational      64,717   16.60       22.55        0.069       39.23
Total              69,604   116.13      32.66        2.146       150.94
================== ======== =========== ============ =========== =========

The macro rows and the total are estimates.
Each macro draws between 5.66 and 5.85 mW (5.76 mW on average), of which 5.43 mW is the internal power of its two clock pins, 0.20 mW the switching of its pins and 0.13 mW leakage.

The clock tree is every buffer, inverter and clock gate reached from ``clk`` through clock nets:

* 492 tree buffers, 5.50 mW
* 323 clock trim buffers from the ECO, 2.43 mW
* 80 clock gates, 0.58 mW
* 45 delay buffers, 0.43 mW
* 361 dummy loads and 2 wire buffers, 0.28 mW

Of the combinational power, the synthesized logic (56,537 cells) draws 26.86 mW and the 3,216 buffers that timing-driven global placement kept draw 8.97 mW.
The port buffers take 1.53 mW, the other wire and slew buffers 1.38 mW and the 1,209 hold buffers 0.49 mW.

By unit
-------

The registers, clock gates and macros keep their RTL names, so they count with their own unit.
The synthesized logic and the repair buffers lost their names, so each cell counts with the unit whose registers, clock gates or macros its fanout reaches.
Logic that reaches more than one unit is counted as shared, and logic that reaches only output ports is counted as port logic.
By this rule the insert multiplexers of segment 1 count with mid and those of segment 2 with the exit station, while the taps and the address logic count with the banks.

Run 11, typical corner, workload activity:

================== ======== ========= ============ ============= =========== =========
Unit               Cells    Macros mW Registers mW Logic mW      Leakage mW  Total mW
================== ======== ========= ============ ============= =========== =========
Decoder            921                0.25         0.27          0.002       0.52
Entry (E0)         12,473             3.37         8.07          0.019       11.44
Banks, segment 1   10,128   46.28     0.31         5.79          1.040       52.39
Mid                14,200             3.59         6.32          0.017       9.91
Banks, segment 2   10,456   45.95     0.30         6.30          1.039       52.54
Exit station       16,612             2.43         8.60          0.020       11.03
Port logic         2,122                           1.24          0.001       1.24
Shared             1,366                           2.64          0.002       2.64
Clock tree         1,303                           9.22          0.005       9.22
Reset and other    23                 0.01         0.01          0.000       0.01
================== ======== ========= ============ ============= =========== =========

The bank rows and the total are estimates.
Logic is the combinational class, and in the clock tree row the tree's own cells.
The shared logic is mostly placement and wire buffers on nets that fan out from a station or the decoder to more than one unit.

Agreement with sign-off
-----------------------

The sign-off run of run 11 reports 190.9 mW, of which 132.2 mW in the macros.
Our total without the macros' adder is 150.94 mW, and the clock, register and combinational figures equal the sign-off run's to 0.01 mW.
The difference is exactly 40.0 mW, because the sign-off power check adds the power table's 2.5 mW a macro to the power that the macro's Liberty already gives.
With that adder our total is 190.94 mW, the same as sign-off.

The sign-off figure therefore counts each macro at about 8.26 mW, the Liberty's 5.76 mW plus the specification's 2.5 mW.
The sign-off static drop check uses the same per-instance power, so its 1.79% was computed at 132.2 mW of macro power and not at 2.5 mW a macro.
We take 150.9 mW as the slice's power on the workload, which is an estimate, since only the macro view's own figures stand behind it.

Against the plan
----------------

The architecture plan, section Power, puts the slice at 80 to 100 mW, with 2.5 mW in each macro, so 40 mW in the macros and 40 to 60 mW in the cells.
Run 11 measures 150.9 mW, 51 to 71 mW more.

* Macro power per access is where the measurement departs. The macro view charges 1.345 pJ for each edge on each clock pin, so 2.69 pJ for each cycle in which a port is clocked. The workload clocks the read port in 92.1% and the write port in 97.9% of the cycles, which gives 5.43 mW a macro before pin switching and leakage. At this energy, 2.5 mW a macro would mean both ports clocked in about 41% of the cycles. The macros draw 52.2 mW more than planned (estimate), which is the whole of the excess over 100 mW.
* The cells draw 58.7 mW (clock tree 9.2, registers 10.3, combinational 39.2), at the top of the 40 to 60 mW that the plan leaves them.
* The cell count departs further than the cell power. The plan expected 45,000 to 48,000 cells, and run 11 has 69,588, 45% to 55% more. The 3,216 placement buffers (9.0 mW) and the 323 clock trim buffers (2.4 mW) account for a fifth of the cells' power.
* The activity is close to the worst case for the stations. The group clock gates are open in 98.9% of the cycles, so gating saves almost nothing on this workload, and random data toggles each stream bit in half of the cycles.

Static drop at the macros' own power
------------------------------------

The specification sets the static drop limit at 3% of the supply on each rail (21 mV) at 2.5 mW a macro.
We ran the drop estimate on the final database of run 11 with the pads of the sign-off run, the cells' 58.7 mW spread by area, and three settings of the macro power.

Run 11, final database after the ECO:

==================================== ============ ============== ==============
Macro power                          Macros mW    VDD drop       VSS drop
==================================== ============ ============== ==============
2.5 mW each (specification)          40.0         0.67%, 4.7 mV  0.74%, 5.2 mV
Own workload power, 5.66 to 5.85 mW  92.2         1.27%, 8.9 mV  1.26%, 8.8 mV
Own power plus 2.5 mW (as sign-off)  132.2        1.78%, 12.5 mV 1.75%, 12.2 mV
Sign-off check, per-instance power   132.2        1.79%, 12.6 mV 1.79%, 12.5 mV
==================================== ============ ============== ==============

Every row is an estimate for the chip team, since the macro currents come from the typical view only.
The estimate and the sign-off check agree within 0.05 points at the same macro power, so spreading the cells' power by area costs little here.
At the macros' own workload power the drop is 1.27% on VDD and 1.26% on VSS, well inside the 3% limit, and the signed-off 1.79% was taken at 40 mW more macro power than the view gives.
The limit holds with the feed that the interface specification assumes (pad-sized areas on M9 at a pitch of 40 um for each rail).

Making the figures
------------------

Here ``RESULTS`` is the flow's results folder of release 1.0 and ``SIGNOFF`` the folder of the sign-off run of run 11.
The breakdown, with the sign-off run's activity::

    POWER_ODB=$RESULTS/eco/6_final.odb POWER_SPEF=$RESULTS/eco/6_final.spef \
    POWER_ACTIVITY=$SIGNOFF/activity/activity.tcl POWER_MACRO_MW=2.5 POWER_OUT=build/analysis-1.0/power \
      openroad -exit -no_init -no_splash -threads 4 scripts/power_breakdown.tcl

It writes ``power.rpt``, a table of every instance and ``macros.txt`` with each macro's mW.
``POWER_MACRO_MW`` only adds the line with the sign-off adder.
The drop at the macros' own power takes that file::

    DROP_ODB=$RESULTS/eco/6_final.odb DROP_CELL_MW=58.70 DROP_MACRO_POWER=build/analysis-1.0/power/macros.txt \
    DROP_OUT=build/analysis-1.0/drop/own openroad -exit -no_init -no_splash -threads 4 scripts/drop_estimate.tcl

Without ``DROP_MACRO_POWER`` the drop estimate keeps 2.5 mW a macro.
