# Forsterite-KVC: KV-cache ring slice

`kv_slice` is one slice of the KV cache on the stream rings of a tensor streaming inference processor.
It holds the key and value windows of up to four attention heads in 128 rows of 1024 bits, spread over sixteen `fakeregfile_128x64` two-port macros.
A 1024-bit stream word enters on the west edge and leaves on the east edge three cycles later. On scheduled cycles the slice takes the word off the stream as an appended row, or replaces it with a row or a transposed key tile read from its memory.
It is one flat block in ASAP7 at 941 ps (1.0625 GHz), with a functional mode and a 100 MHz scan shift mode.

![Routed layout, cells coloured by unit](doc/figures/kv_slice_units.png)

Run 11's routed database after the ECO, drawn by `scripts/unit_map.py`. The standard cells are coloured by unit: decoder purple, entry station blue, banks green, mid station orange, exit station red, clock tree black. The sixteen macros are the grey boxes in four columns of facing pairs, and the keep-out for the chip's monitor is the dashed square at 40% of the length.

## Targets and results

Every figure below comes from run 11, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on the committed state of commit b2516ce. Its sign-off figures are in `runs/signoff.csv`, and its record is in [runs](runs/r11_clean_signoff.rst).

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 941 ps, setup at SS with 5% OCV and 30 ps uncertainty | +6.5 ps (func); +5.46 ns in shift | 11, b2516ce | met |
| Hold at every corner, 8 ps uncertainty | +5.2 ps at FF, +14.1 ps at SS, +9.8 ps at TT, the same in shift | 11, b2516ce | met |
| Stream latency at most 4 cycles | 3 cycles, bench on RTL and on the final netlist | 11, b2516ce | met |
| Read latency at most 7 cycles | 5 cycles, bench on RTL and on the final netlist | 11, b2516ce | met |
| One 1024-bit read and one append each cycle | 1024 and 1024 bits a cycle, sustained | 11, b2516ce | met |
| 3:1 outline, long axis east-west; die at most 25,600 um2 | 277.02 x 92.34 um, 3.000:1, 25,580 um2, fixed at RTL freeze | 11, b2516ce | met |
| Starting utilization 46% | 47.2% at the floorplan; standard cells 7,508 um2 after the ECO | 11, b2516ce | met |
| Keep-out 20 x 20 um at 40%: no cells, no M1 to M5 | no cell and no supply shape; obstructions on M1 to M5; the abstract open there on M1 to M5 | 11, b2516ce | met |
| Pins: stream west and east at one y, control south-west | all pins on their edges, bit-major, same y | 11, b2516ce | met |
| Signal on M1 to M7 only | sign-off routing check passes, top layer M7 | 11, b2516ce | met |
| Static drop 3% a rail at 2.5 mW a macro | 1.79% (12.6 mV), pads on a 40 um grid; an estimate (typical-only macro view) | 11, b2516ce | met |
| SLVT at most 35% of cells | 4.3% of 68,564 cells | 11, b2516ce | met |
| Full scan, eight chains | 3,568 SDFH flip-flops in 8 chains of 446, shifted end to end on the final netlist | 11, b2516ce | met |
| Clock skew, own target 50 ps | 31.9 ps at SS, 36.0 at TT, 39.3 at FF; insertion delay 355, 269, 221 ps | 11, b2516ce | met |
| Clock pin slew 60 ps at TT, port registers within 30 ps | 44.2 ps; port registers within 20.1 ps | 11, b2516ce | met |
| Slew, capacitance and fanout; port buffers | no pin over a limit at any corner; every input buffered | 11, b2516ce | met |
| DRC and LVS | no marker beyond stock classes; LVS matches | 11, b2516ce | met |
| Equivalence, final netlist against synthesis and RTL | equal to both | 11, b2516ce | met |
| Bus plan, frozen with the RTL | worst stage +29.6 ps at SS (read data); stream lanes 45% of their wire on M5 to M7; figures in the bus plan | 11, b2516ce | recorded |
| Size, planned about 48,000 cells (an estimate) | 68,880 standard cells mapped (limit 96,000); 43,628 for the 8-bank build | 11, b2516ce | recorded |
| Power on the workload | 190.9 mW; an estimate (typical-only macro view) | 11, b2516ce | recorded |

## Status

The design is **signed off**: run 11 gives SIGNOFF PASS at `kv_slice`, with 27 checks passed and none open, and every own check passes on its database (scan shift through all eight chains, the floorplan and scan targets, the clock reports, the abstract, bench-8 and the four-state reset check). `signoff/pending` is empty.

Closed: the specification and interface, the RTL at full size with `NUM_BANKS` = 16, the testbench (all nine runs pass, 100% line and branch coverage, mutants 93% and 90% of control), the flow from synthesis through detailed routing and the ECO, which repeats rounds until its extraction shows no miss (three in run 11), setup and hold in both modes at every corner, the clocks, slew and capacitance, DRC and LVS, equivalence with the RTL, the latencies, throughput, outline, keep-out, pins, layers, scan, Vt share and the static drop. The hand-off views (`make views`) are written from run 11's database, one session for each corner and mode; the [integration notes](doc/integration.rst) describe them.

Open: nothing in sign-off. The lock check was not applicable in run 11's clone; run in the project's checkout (`signoff run signoff/kv_slice.toml --only lock`), it passed. The power on the workload (190.9 mW, 132 mW of it in the macros at random stream data) lies above the plan's 80 to 100 mW and has not been analysed further.

## Release 1.0

Release 1.0 is the commit that first carries this section, with the design, views and notes of run 11 (run commit b2516ce). `signoff run signoff/kv_slice.toml --release` on run 11's build gives SIGNOFF PASS: 28 checks passed, the record check among them, and lock, frozen, antenna, rebuilt, levels and faults not applicable. Nothing is open. The hand-off for the chip team is the GDS, the abstract, the timing models of both modes, the netlist, SPEF, the SDC of each mode and the bus plan, described in the [integration notes](doc/integration.rst); every timing figure through a macro, the drop and the power are estimates, since the register file's view is typical only.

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
| `make views` | the hand-off views: abstract LEF, Liberty for each corner in both modes, netlist, SPEF for each corner, SDC for each mode (the GDS comes from `make eco`) |
| `make image` | the layout picture above, from the final database |
| `make signoff` | every stage from a clean checkout to the views, then the whole sign-off run and the own checks on the final database |
| `make check-abstract`, `make model-compare` | the abstract's keep-out and supply pins, and the timing models against the block at each corner |
| `make bench-8`, `make synth-8` | the bench on the 8-bank build, and its synthesis for the mapped cell count |

`build/` holds every generated file and is never committed. Detailed routing needs about 29 GB on 12 threads, and the whole `make signoff` takes about four hours.

## Documents

- [Specification](doc/spec.rst): units, pipeline, data organization, floorplan, clocking, reset, scan, budgets, power and the RTL freeze.
- [Interface](doc/interface.rst): ports, instruction and packet formats, the outcome wherever requests meet, and the power feed that the chip must give.
- [Bus plan](doc/bus_plan.rst): stations, layers and repeaters of the four buses as built, frozen with the RTL.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Verification](doc/verification.rst): bench runs, own checks and the mutants that survive.
- [Integration](doc/integration.rst): outline and abutment, clock, reset, scan, power, keep-out and the views, for the chip team.
- [Runs](runs/runs.rst): every run that decided something, with its figures.
