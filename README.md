# Forsterite-KVC: KV-cache ring slice

`kv_slice` is one slice of the KV cache on the stream rings of a tensor streaming inference processor.
It holds the key and value windows of up to four attention heads in 128 rows of 1024 bits, spread over sixteen `fakeregfile_128x64` two-port macros.
A 1024-bit stream word enters on the west edge and leaves on the east edge three cycles later. On scheduled cycles the slice takes the word off the stream as an appended row, or replaces it with a row or a transposed key tile read from its memory.
It is one flat block in ASAP7 at 941 ps (1.0625 GHz), with a functional mode and a 100 MHz scan shift mode.

Release 1.1 adds one operation to release 1.0: read operation 3 drops the owned slot, so that a word leaves the ring at its last reader. It is made as an ECO on release 1.0's routed database, which keeps release 1.0's outline, pins, placement, clock tree and abstract.
Release 1.2 has release 1.1's function. Its layout is release 1.0's routed database with 62 clusters of spare cells, and release 1.1's change made again on it, with every detailed route confined to the nets that change, so that a later change can be made in metal alone as far as the spares reach.

![Routed layout, cells coloured by unit](doc/figures/kv_slice_units.png)

Run 13's routed database of release 1.1, drawn by `scripts/unit_map.py`. The standard cells are coloured by unit: decoder purple, entry station blue, banks green, mid station orange, exit station red, clock tree black. The sixteen macros are the grey boxes in four columns of facing pairs, and the keep-out for the chip's monitor is the dashed square at 40% of the length.

## Targets and results

Every figure below comes from run 13, one `make signoff SIGNOFF_ARGS="--record --out build/signoff-r13"` from a clean checkout with an empty build folder, on the committed state of commit 2c334ff. It rebuilt release 1.0 from its own commit, compared it with the delivered checksums, patched it and repaired it. Its sign-off figures are in `runs/signoff.csv` under `kv_slice-1.1`, and its record is in [runs](runs/r13_release_1_1.rst).

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 941 ps, setup at SS with 5% OCV and 30 ps uncertainty | +3.5 ps (func); +5.43 ns in shift | 13, 2c334ff | met |
| Hold at every corner, 8 ps uncertainty | +5.2 ps at FF, +14.6 ps at SS, +9.8 ps at TT, the same in shift | 13, 2c334ff | met |
| Stream latency at most 4 cycles | 3 cycles, bench on RTL and on the final netlist | 13, 2c334ff | met |
| Read latency at most 7 cycles | 5 cycles, bench on RTL and on the final netlist | 13, 2c334ff | met |
| One 1024-bit read and one append each cycle | 1024 and 1024 bits a cycle, sustained | 13, 2c334ff | met |
| 3:1 outline, long axis east-west; die at most 25,600 um2 | 277.02 x 92.34 um, 3.000:1, 25,580 um2, release 1.0's | 13, 2c334ff | met |
| Starting utilization 46% | 47.2% at release 1.0's floorplan; standard cells 7,510 um2 after the patch | 13, 2c334ff | met |
| Keep-out 20 x 20 um at 40%: no cells, no M1 to M5 | no cell and no supply shape; obstructions on M1 to M5; the abstract open there on M1 to M5 | 13, 2c334ff | met |
| Pins: stream west and east at one y, control south-west | release 1.0's pins, unchanged (frozen check) | 13, 2c334ff | met |
| Signal on M1 to M7 only | sign-off routing check passes, top layer M7 | 13, 2c334ff | met |
| Static drop 3% a rail at 2.5 mW a macro | 1.79% (12.6 mV) with 2.5 mW added to each macro view's own power; 1.27% at the view's power alone (run 11's database); pads on a 40 um grid; estimates (typical-only macro view) | 13, 2c334ff | met |
| SLVT at most 35% of cells | 4.3% of 68,588 cells | 13, 2c334ff | met |
| Full scan, eight chains | 3,569 SDFH flip-flops, chain 1 of 447 and seven of 446, shifted end to end on the final netlist | 13, 2c334ff | met |
| Clock skew, own target 50 ps | 31.6 ps at SS, 35.3 at TT, 39.0 at FF; insertion delay 355, 269, 222 ps | 13, 2c334ff | met |
| Clock pin slew 60 ps at TT, port registers within 30 ps | 44.2 ps; port registers within 19.6 ps | 13, 2c334ff | met |
| Slew, capacitance and fanout; port buffers | no pin over a limit at any corner; every input buffered | 13, 2c334ff | met |
| DRC and LVS | no marker beyond stock classes; LVS matches | 13, 2c334ff | met |
| Equivalence, final netlist against the resynthesized RTL and the RTL | equal to both | 13, 2c334ff | met |
| Frozen against release 1.0: ports, pins, pin order, outline, placement, clock tree | unchanged but for the new register's clock sink and the 25 swept gates; 49 cells added, 25 removed, none moved, 178 nets rerouted (goals 81, 35, 0 and 294) | 13, 2c334ff | met |
| Abstract as release 1.0's | `kv_slice.lef` equal to release 1.0's by SHA-256 | 13, 2c334ff | met |
| Release 1.0 rebuilt from its own commit | final DEF and netlist equal to the delivered SHA-256 sums | 13, 2c334ff | met |
| Layout differs from release 1.0 only around the patch (XOR by layer) | cell layers only within x 1.2 to 79.2 um, y 1.1 to 15.9 um; M1 to M7 and their vias also differ away from the patch, out to x 269 um | 13, 2c334ff | open |
| Bus plan, frozen with the RTL | worst stage +28.6 ps at SS (read data); figures of release 1.0 in the bus plan | 13, 2c334ff | recorded |
| Size, planned about 48,000 cells (an estimate) | 69,224 standard cells mapped for the release 1.1 RTL, 60,677 without buffers and ties (sign-off bound 144,000); 43,628 for the 8-bank build of release 1.0 | 13, 2c334ff | recorded |
| Power on the workload | 190.95 mW as sign-off counts it (each macro at its view's power plus 2.5 mW); 150.9 mW with the view's own power (run 11); estimates | 13, 2c334ff | recorded |

## Status

Release 1.1 is **signed off** by the sign-off command: run 13 gives SIGNOFF PASS at `kv_slice-1.1`, with 28 checks passed (`frozen`, `equiv`, `rtl` and `goals` among them) and lock, antenna, rebuilt, levels, faults and record not applicable. Its own checks passed on the final database but one: the layout XOR against release 1.0 (`make layout-xor-1.1`), whose routing layers differ away from the patch because the patch's detailed routes visited the whole die (178 nets rerouted, 91 changed). It stands in `signoff/pending` under `layout-xor-1.1`. The lock check is not applicable in a clone; run in the project's checkout (`signoff run signoff/kv_slice_1_1.toml --only lock`), it passes.

Release 1.2 is **not signed off** at this commit. Run 16 ran its stages to the end from run 15's clean clone at commit 300d296 ([run 16](runs/r16_release_1_2_signoff.rst)): the spare stage routed every tie net, the patch was clean in one round (+6.2 ps setup at SS, +5.2 ps hold at FF), the held nets of both stages equalled release 1.0's by name (71,230 after the patch), and the metal-only trial met timing (+3.3 ps setup, +5.2 ps hold). Its sign-off run gives `SIGNOFF FAIL kv_slice-1.2`: 25 checks passed (`frozen`, `equiv`, `rtl`, `slack`, `clocks`, `goals` among them) and routing, DRC and LVS failed. The causes:

* Spare pins on M2 (XOR2x1, XNOR2x1, SDFHx1) over held M2 wires, which the access check did not look for.
* Macros dropped from a confined session's area, so that nets were routed through them.
* Spare flip-flops moved too far by the access passes: `make spare-reach` failed, with 37 registers beyond 20 um of a spare flip-flop.

* Corner-spacing markers between routed and held nets, which the scratch sessions' router does not check against special wiring.

`make layout-xor` also failed outside its windows: in the fill, which the spare stage and the patch refilled whole, and in released nets' old wiring beyond their pin boxes. The changes since:

* Commits 61095c5, f69f935 and ac58b35 check M2 pin shapes, take XOR2xp5 and XNOR2xp5, keep a dropped cell's layers obstructed, search spare sites within 3.8 um, and put release 1.0's fill cells back away from the spares.
* Commit c925f8e checks the spliced wiring after each confined attempt with every net a regular net, as sign-off does, and routes the nets it names again (on run 16's database it found 565 markers).
* Commit c0d2c0f keeps the fill in the patch rounds.
* Commit 9a37577 gives the XOR a window around each routed net's wiring in release 1.0 and 1.2. With it, run 16's GDS differs outside the windows only on the device layers and M1, and the only cells of run 16's DEF that differ from release 1.0's outside the windows are fill cells.

[Run 17](runs/r17_release_1_2_spares.rst) ran the spare stage with all of these from the same clean clone. It was stopped in its second routing attempt, 5 h 16 min into the stage, so none of these changes has been judged by a sign-off run. The item stands in `signoff/pending` under `release-1.2`.

Release 1.2's targets in run 16 (commit 300d296, `--record --out build/signoff-r16`; figures in `runs/signoff.csv` under `kv_slice-1.2`):

| Target (specification, or the change plan of release 1.2) | Measured | Run, commit | State |
|---|---|---|---|
| 941 ps, setup at SS | +6.2 ps (func) | 16, 300d296 | met |
| Hold at every corner | +5.2 ps at FF, +14.7 ps at SS | 16, 300d296 | met |
| Frozen against release 1.0 but the spares, the new sink and the swept gates | passed; 978 cells added, 25 removed, none resized or moved, 207 nets rerouted (goals 1,052, 25, 10, 0, 240) | 16, 300d296 | met |
| Every held net's wiring as release 1.0's | 71,230 held nets equal | 16, 300d296 | met |
| Routing, DRC and LVS | 400 routing markers, 31 DRC markers, 70 LVS shorts, at spare pins on M2 and through dropped macros | 16, 300d296 | open |
| Each spare kind within 20 um of every register and clock gate | spare flip-flop 25.7 um, 37 registers beyond | 16, 300d296 | open |
| GDS differs from release 1.0 only at the spares, the patch and the rerouted nets | 16 layers differ outside the windows | 16, 300d296 | open |
| Metal-only trial: release 1.1's change from spares alone meets timing | +3.3 ps setup at SS, +5.2 ps hold at FF; frozen passed; routing not judged | 16, 300d296 | timing met, routing open |

## Releases

Releases are named by commit, since the repository carries no tags.

### Release 1.2 (in progress)

Release 1.2 carries release 1.1's function and RTL unchanged; RTL freeze is untouched. What changes from release 1.1 ([Release 1.2](doc/release_1_2.rst)):

* 62 clusters of 16 spare cells (INV, BUF, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, XNOR2, the design's scan flip-flop, and tie cells), placed in free sites by pin access on release 1.0's routed database, tied low and dont_touch.
* Every detailed route after release 1.0 routes only the nets that change, in scratch sessions where every other net is held as special wires, and each stage compares every held net's wiring with release 1.0's DEF by name.
* Release 1.1's drop patch is made again on the database with spares, in its own variant (`v12patch`), so `signoff/kv_slice_1_1.toml` still reads release 1.1's database (`patch`).
* The sign-off configuration is `signoff/kv_slice_1_2.toml` (`kv_slice-1.2`), with the spares, the patch's clock sink and its swept gates excepted from the frozen table, and a goal on added cells of the spare count plus the patch script's bound.

A metal-only change on release 1.2 can rewire logic that maps onto the spare kinds within 20 um of the registers it touches: a gated next state, a new register with a small cone, an inversion or a 2:1 select. It cannot add a clock gate, a macro port, a pin or a buffer tree, resize a cell, or repair a path whose slack the extra spare wire uses up (release 1.2's worst setup slack at SS is +6.2 ps in run 16); those need new cells and every mask.

### Release 1.1

Release 1.1 is commit 0805fea, with the design, views and notes of run 13 (run commit 2c334ff). `make patch` builds its database from release 1.0's (variant `patch`), and `signoff/kv_slice_1_1.toml` reads it; its record in `runs/signoff.csv` (`kv_slice-1.1`) stands as it was. To rebuild it exactly as released, check out 2c334ff and run `make signoff`.
What changed from release 1.0:

* Read operation 3, reserved in release 1.0, drops the owned slot (Interface of kv_slice, Operations). The RTL change adds one decode bit (`decode[43]`) and one term in the entry station's pass condition (Specification, RTL freeze).
* The layout is release 1.0's routed database with the patch ([Release 1.1 patch](doc/release_1_1.rst)): 49 cells added (the new register, 40 gates of the copied cones and 8 repair buffers), 25 swept, none moved or resized, and 178 nets rerouted, as sign-off counts them. The abstract equals release 1.0's. The GDS differs from release 1.0's in the cell layers only around the patch, and in the routing layers also away from it (Status).
* Chain 1 has 447 flip-flops; the other seven keep 446.
* The power and drop figures now state what the sign-off run counts: the macro view's own power plus the specification's 2.5 mW a macro ([Power](doc/power.rst)).

`signoff run signoff/kv_slice_1_1.toml --release` on run 13's build, with the committed pending list, gives SIGNOFF PASS: 29 checks passed, the record check among them, and lock, antenna, rebuilt, levels and faults not applicable. One own check is open: the layout XOR (Status). The hand-off for the chip team is the GDS, the abstract (unchanged), the timing models of both modes, the netlist, SPEF, the SDC of each mode and the bus plan, described in the [integration notes](doc/integration.rst); every timing figure through a macro, the drop and the power are estimates, since the register file's view is typical only.

### Release 1.0

Release 1.0 is commit 28bff7b, with the design, views and notes of run 11 (run commit b2516ce). Its record in `runs/signoff.csv` (`kv_slice`) and [run 11](runs/r11_clean_signoff.rst) stands as it was.
`make base-1.0` rebuilds it: when `build/release-1.0` holds no final database, it exports commit 28bff7b there with `git archive` and runs that commit's own flow through its ECO stage (3 hours 50 minutes in run 13), then checks the final DEF and netlist against `eco/release-1.0.sha256`. `make patch` and `make signoff` do this first, and stop if the base differs.

RTL freeze stands: the changes after it are listed with their reasons in the specification (Specification, RTL freeze).

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges everything built here), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, tclsh and Python 3.
The ASAP7 kit comes with the flow. Nothing from the kit is copied into the repository.

## Use

The test command is `make ci` (`.ci/run` runs it on a clean checkout).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the early sign-off run and the drop estimate on the placed database, and the own checks with their self-tests |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow of the current RTL stage by stage, from scratch; a stage is redone only when the content of its inputs changes |
| `make base-1.0` | release 1.0's final database, rebuilt from commit 28bff7b when absent and compared with the delivered SHA-256 sums |
| `make patch` | release 1.1: the patch on release 1.0's database and the repair rounds, to the GDS and the clock and bus reports |
| `make spares` | release 1.2's spare clusters on release 1.0's database, tied and routed with every other net held |
| `make v12patch` | release 1.2: release 1.1's patch on the database with spares, every round routed confined, with the held-net comparison |
| `make trial` | the metal-only trial: release 1.1's change from spares alone on the database with spares, timed in both modes at the slow and fast corners |
| `make views` | the hand-off views from release 1.2's database: abstract LEF, Liberty for each corner in both modes, netlist, SPEF for each corner, SDC for each mode (the GDS comes from `make v12patch`) |
| `make image` | the layout picture above, from the final database |
| `make signoff` | every stage of release 1.2 from a clean checkout, then the whole sign-off run of `signoff/kv_slice_1_2.toml` and the own checks on the final database |
| `make check-abstract`, `make check-abstract-1.0`, `make model-compare` | the abstract's keep-out and supply pins, the abstract against release 1.0's, and the timing models against the block at each corner |
| `make spare-reach`, `make held-nets`, `make layout-xor`, `make layout-xor-1.1` | each spare kind's distance from every register and clock gate, the held nets' wiring against release 1.0's DEF, and the GDS of release 1.2 or 1.1 against release 1.0's by layer |
| `make spare-leakage`, `make spare-inventory` | the spares' leakage at TT, and the inventory table of the integration notes |
| `make bench-8`, `make synth-8` | the bench on the 8-bank build, and its synthesis for the mapped cell count |

`build/` holds every generated file and is never committed. Detailed routing needs about 29 GB on 12 threads. From a clean checkout `make signoff` takes about five hours, nearly four of them in rebuilding release 1.0.

## Documents

- [Specification](doc/spec.rst): units, pipeline, data organization, floorplan, clocking, reset, scan, budgets, power and the RTL freeze.
- [Interface](doc/interface.rst): ports, instruction and packet formats, the outcome wherever requests meet, and the power feed that the chip must give.
- [Bus plan](doc/bus_plan.rst): stations, layers and repeaters of the four buses as built, frozen with the RTL.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Verification](doc/verification.rst): bench runs, own checks and the mutants that survive.
- [Integration](doc/integration.rst): outline and abutment, clock, reset, scan, power, keep-out and the views, for the chip team.
- [Release 1.1 patch](doc/release_1_1.rst): how release 1.1 is made from release 1.0's routed database.
- [Release 1.2](doc/release_1_2.rst): the spare cells and the routes confined to the nets that change.
- [Power](doc/power.rst): release 1.0's power by class and unit, and the drop at the macros' own power.
- [Runs](runs/runs.rst): every run that decided something, with its figures.
