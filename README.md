# Forsterite-KVC: KV-cache ring slice

`kv_slice` is one slice of the KV cache on the stream rings of a tensor streaming inference processor.
It holds the key and value windows of up to four attention heads in 128 rows of 1024 bits, spread over sixteen `fakeregfile_128x64` two-port macros.
A 1024-bit stream word enters on the west edge and leaves on the east edge three cycles later. On scheduled cycles the slice takes the word off the stream as an appended row, or replaces it with a row or a transposed key tile read from its memory.
It is one flat block in ASAP7 at 941 ps (1.0625 GHz), with a functional mode and a 100 MHz scan shift mode.

![Routed layout](doc/figures/kv_slice_routed.png)

The picture shows run 10's routed database after the ECO on M2 to M7, drawn by `scripts/routed_image.tcl`: the four macro columns of facing pairs, the stream lanes on M6 (light blue) running east-west over the macro rows, the keep-out for the chip's monitor at 40% of the length, and the stations at the west and east edges.

## Targets and results

Run 10 is run 7's routed database (the whole flow at commit df33b20) with the ECO stage of commit a3baf80 in two rounds, judged by the whole sign-off run (`make signoff SIGNOFF_ARGS=--record`), whose figures are in `runs/signoff.csv`. Runs are described in [runs](runs/runs.rst).

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 941 ps, setup at SS with 5% OCV and 30 ps uncertainty | +6.8 ps (func), segment 2 insert select into X; +5.46 ns in shift | 10, a3baf80 | met |
| Hold at every corner, 8 ps uncertainty | +3.1 ps at FF, +14.6 ps at SS, +9.7 ps at TT (func); +5.2, +14.6, +9.7 ps in shift | 10, a3baf80 | met |
| Stream latency at most 4 cycles | 3 cycles, bench on RTL and on the final netlist | 10, a3baf80 | met |
| Read latency at most 7 cycles | 5 cycles, bench on RTL and on the final netlist | 10, a3baf80 | met |
| One 1024-bit read and one append each cycle | 1024 and 1024 bits a cycle, sustained | 10, a3baf80 | met |
| 3:1 outline, long axis east-west | 277.02 x 92.34 um, 3.000:1 | 10, a3baf80 | met |
| Starting utilization 46% | 47.2% at the floorplan; standard cells 7,508 um2 after the ECO | 10, a3baf80 | met |
| Keep-out 20 x 20 um at 40%: no cells, no M1 to M5 | no cell, obstructions on M1 to M5, no supply shape | 10, a3baf80 | met |
| Pins: stream west and east at one y, control south-west | all pins on their edges, bit-major, same y | 10, a3baf80 | met |
| Signal on M1 to M7 only | sign-off routing check passes, top layer M7 | 10, a3baf80 | met |
| Static drop 3% a rail at 2.5 mW a macro | VDD 1.79%, VSS 1.79% (12.6 mV), pads on a 40 um grid; an estimate (typical-only macro view) | 10, a3baf80 | met |
| SLVT at most 35% of cells | 4.3% of 68,561 cells | 10, a3baf80 | met |
| Full scan, eight chains | 3,568 SDFH flip-flops in 8 chains of 446, shifted end to end on the final netlist | 10, a3baf80 | met |
| Clock skew, own target 50 ps | 31.7 ps at SS, 35.7 at TT, 39.1 at FF; insertion delay 355, 269, 221 ps | 10, a3baf80 | met |
| Clock pin slew 60 ps at TT, port registers within 30 ps | 44.2 ps; port registers within 19.8 ps | 10, a3baf80 | met |
| Slew 320 ps and port buffers | 2 pins over at SS (332 and 327 ps), none at TT and FF; every input buffered | 10, a3baf80 | open |
| DRC and LVS | no marker beyond stock classes; LVS matches | 10, a3baf80 | met |
| Equivalence, final netlist against synthesis and RTL | equal to both | 10, a3baf80 | met |
| Size, planned 48,000 cells | 68,880 synthesized (limit 96,000) | 10, a3baf80 | met |
| Power on the workload | 190.9 mW; an estimate (typical-only macro view) | 10, a3baf80 | recorded |

## Status

The design is **not signed off**: the whole sign-off run on run 10 gives SIGNOFF OPEN, with 27 checks passed and one open. The open item is electrical: two pins over the 320 ps slew limit at the slow corner, on nets that the ECO's second round made. It is listed in `signoff/pending` with its figure and cause.

Closed: the specification and interface, the RTL at full size with `NUM_BANKS` = 16, the testbench (all nine runs pass, 100% line and branch coverage, mutants 93% and 90% of control), the flow from synthesis through detailed routing and the ECO, setup and hold in both modes at every corner, the clocks, DRC and LVS, equivalence with the RTL, the latencies, throughput, outline, keep-out, pins, layers, scan, Vt share and the static drop. The own checks pass on run 10's database: scan shift through all eight chains, the floorplan and scan targets, the clock reports, bench-8 and the four-state reset check. The hand-off views (`make views`) are written from run 10's database, one session a corner.

Open: the two slew pins; a whole `make signoff` from a clean checkout, which has run from the ECO stage on only (run 10 on run 7's build); and in the ECO script, the SDC is sourced before the extraction is read, so its port budgets take their reference register from the unextracted tree (sign-off measures them again and passed).

RTL freeze is declared: the RTL is frozen as of run 7 (Specification, RTL freeze), and the bus plan as built is frozen with it. Later RTL changes need a reason from a report, a review or a failing test.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges everything built here), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, tclsh and Python 3.
The ASAP7 kit comes with the flow. Nothing from the kit is copied into the repository.

## Use

The test command is `make ci` (`.ci/run` runs it on a clean checkout).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the early sign-off run and the drop estimate on the placed database, and the own checks with their self-tests |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stage by stage; a stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout to the views, then the whole sign-off run and the own checks on the final database |
| `make bench-8` | the bench on the 8-bank build |

`build/` holds every generated file and is never committed. Detailed routing needs about 27 GB on 8 threads.

## Documents

- [Specification](doc/spec.rst): units, pipeline, data organization, floorplan, clocking, reset, scan, budgets, power and the RTL freeze.
- [Interface](doc/interface.rst): ports, instruction and packet formats, the outcome wherever requests meet, and the power feed that the chip must give.
- [Bus plan](doc/bus_plan.rst): stations, layers and repeaters of the four buses as built, frozen with the RTL.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Verification](doc/verification.rst): bench runs, own checks and the mutants that survive.
- [Runs](runs/runs.rst): every run that decided something, with its figures.
