# Dedza-SRP

Dedza-SRP is the SRP-PHAT talker localizer of a ceiling conferencing array. Every 16 ms frame
it takes the spectra of eight microphones (bins 4 to 131) from the audio DSP, forms the
phase-transform cross-spectrum of all 28 pairs, scores 512 coarse directions with
correlator lanes that step a 12-bit steering phasor every cycle, refines the four strongest
local maxima with 64 directions each, and reports four talker slots. It is one flat sky130hd
block (top `srp`) with eight SRAM macros, clocked at 75 MHz, with a register port on a
50 MHz clock.

![routed layout](doc/layout.png)

Routed layout of route run 4 (RTL of commit e11b8e1, flow of commit 46a8f8a), drawn from the
GDS by `flow/gds_image.py`: met2 red, met3 green, met4 blue, met5 straps grey. The eight SRAM
macros fill the north half, the four pair banks in a quad with a data channel between its
rows, and the three lanes, the delay unit and the intake lie south of the quad.

## Status

The base revision is routed, streamed to GDS and run through the whole sign-off in both
modes, and is **not signed off**. The RTL was frozen again at the content of commit e11b8e1
after the lockstep comparison with the first passing RTL (ef742d0) was restored
(specification, RTL freeze). In the sign-off run of route run 4 every check passes except
`electrical`: 195 pins break the 0.75 ns slew limit at the slow corner, because the second
electrical repair crashed OpenROAD on this floorplan and was taken out. The own clock check
misses its skew targets at the slow corner. A new stage after detailed routing repairs slew
on extracted wires and trims the clock tree (`runs/closure_run1.rst`); its rows were taken
out of `signoff/pending` for the closing run (route run 5), whose figures are not in yet. Revision B
(the low-cut ECO, `LOW_CUT` in `CONTROL` bit 2) is built by its own scripts from route run
4's final database and gives SIGNOFF OPEN in its configuration `srp-eco`: 28 checks pass,
among them `frozen` (99 cells added, none moved), equivalence and the RTL check against the
patched RTL, and the bench with its low-cut runs; `electrical` is open on the same slew
misses (205 pins). No release has been made, since neither revision is signed off.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at ss_100C_1v60, setup | 13.333 ns, 0.4 ns uncertainty, 5% OCV | WNS +1.856 ns, TNS 0, both modes met at every corner (`slack`) | route run 4, sign-off run |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.049 ns, both modes (`slack`) | route run 4, sign-off run |
| scan shift | 50 ns, one tester clock on both clock pins | setup and hold met at every corner | route run 4, sign-off run |
| register-port clock | 20 ns, asynchronous | met; crossings bounded, each with its listed scheme (crossings check) | route run 4, sign-off run |
| throughput | at most 1,200,000 cycles a frame | 926,917 cycles (`bench_frame_cycles`) | route run 4, sign-off bench |
| lockstep with the first passing RTL | every output, every cycle, sustained workload | passes against ef742d0 (1,855,123 cycles) | loop record, RTL of e11b8e1 |
| die outline | fixed at the first freeze: 5,395,000 to 5,480,000 um2, aspect 1.55 to 1.65 | 2942.16 x 1852.32 um, 5,449,822 um2, aspect 1.588 (`goals`) | route run 4, sign-off run |
| starting utilization | 45% at the first freeze | 44.92% for the RTL of e11b8e1 in the fixed outline; 45.85% at the end | floorplan stage and check, route run 4 |
| pins | south edge, frozen order | all on the south edge in order (floorplan check) | route run 4 |
| cells | planned 37,000, ceiling 74,000 | 60,612 synthesized at `LANES` = 3 (size check) | route run 4, sign-off run |
| signal layers | met1 to met4 | no overflow in global route (12.89% of the resource), 0 router violations | route run 4 |
| DRC and LVS | the kit's decks clean | both clean | route run 4, sign-off run |
| antennas | no violation | none | route run 4, sign-off run |
| slew | 0.75 ns | 195 pins over at ss_100C_1v60, worst 1.239 ns; 2 at tt_025C_1v80 (0.767 ns) | route run 4, sign-off run |
| static IR drop | 3% per rail, SRAMs 5 mW each, fed at the met5 strap ends | 0.197% (3.55 mV) worst rail, 134 feed points a net | route run 4, sign-off run |
| power | | 106.7 mW on the workload run, SRAMs at 5 mW each (estimate) | route run 4, sign-off run |
| clock tree | skew 0.4 ns, gated branches 0.2 ns, SRAM pins 0.4 ns, insertion 4.5 ns | fast corner met; slow corner skew 0.477 ns, lane 0's gated branch +0.202 ns | route run 4, own clock check |
| scan | full scan, 8 chains, 7 balanced within 10% | 4,573 flops; chains of 642, 641 and 81; every chain shifts in the final netlist | route run 4, own scan check |
| loop slack | phasor loop closes, accumulate path keeps 1.5 ns for the low-cut change | loop +1.856 ns, accumulate +3.538 ns at the worst lane (ss, extracted) | route run 4, flow report |
| revision B | at most 300 cells added or moved; clock tree, macros, pins and outline kept | 99 cells added, 0 moved, resized or removed; `frozen` passes; 8 macros unchanged (own check); setup +1.856 ns, hold +0.052 ns | revision B run 1, ECO stage of e54f819 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL in the run itself: 25 checks pass, `electrical` open; `antenna`, `routing` and `drc` failed only on pending rows with nothing left under them, since removed | route run 4, commit 46a8f8a |

What is closed:

* Specification, interface, integration notes and review tables, including the readings of
  the redrawn floorplan and of the revision B plan; bit-exact reference model with its
  generated test cases.
* RTL of every unit at full size, `LANES` = 3, frozen, in lockstep with the first passing RTL.
* Testbench of 10 runs on the RTL and the final netlist, with the wide-array case, random
  write data on reads, the core-reset sweep over every cycle of a request and the full power
  maps; coverage 99.3% of lines and 98.9% of branches, mutants 29 of 30 caught
  (`runs/mutants.rst`).
* The flow from synthesis to GDS in the project's own stages, with antenna rounds on the
  last route that reroute only the changed nets, and the route saved before extraction.
* Routing, antennas, DRC and LVS clean; setup and hold in both modes at every corner; static
  IR drop with the feed at the strap ends (route run 4).
* Own checks on the final layout: four-state reset, scan shift through all eight chains,
  floorplan (stand-off now held at 40 um), and the clock check at the fast corner.

What is open (also in `signoff/pending`):

* Slew: 195 pins over 0.75 ns at the slow corner in route run 4, on 31 nets in four classes,
  most of them repeater hops routed round an SRAM (`runs/slew_classes.rst`). The repair at
  half the limits crashed because it chained buffers without end at a capacitance margin that
  no cell meets. The electrical repair stage on the extracted route took the misses from 195
  to 41 and 18 in two rounds on route run 4's database (`runs/closure_run1.rst`).
* Clock tree at the slow corner: clk_core skew 0.477 ns (target 0.4 ns) and lane 0's gated
  branch +0.202 ns (target 0.2 ns), mapped in `runs/clock_map.rst`. The first trim on the
  extracted route fixed the gated branches (+0.147 ns) but left the skew at 0.467 ns.
* Revision B: its sign-off run is open on the slew misses (205 pins), and its clock check
  misses at the slow corner as the base does. Its routed loop slack was not reported.
  The committed views of both revisions equal the built ones (`signoff run --only rebuilt`,
  6 of 6 items each, commit 1d01d86); the whole runs above predate those entries
  (`runs/eco_run1.rst`).
* Release 1.0 has not been made: `signoff run --release` was not run, since both revisions
  have open items.
* The SRAM macros have a typical Liberty view only, so every figure through them is an
  estimate.
* `make signoff` ran whole from a clean clone for the base revision (route run 4, 104
  minutes); its revision B part stopped at once in that checkout, and revision B was then
  built and signed off with the same targets in that clone (`runs/route_run4.rst`,
  `runs/eco_run1.rst`). No single clean run of both revisions has been made.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, and the benches of the reset and scan checks |
| `tests/` | generated cases, the lockstep and lane-count harnesses, a clock-gate model for own simulations |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the OpenROAD stages from floorplan to extraction, GDS streaming, the hand-off views and the layout pictures |
| `scripts/` | the own checks: floorplan, clock tree, scan shift, four-state reset, lockstep comparison, lane count |
| `signoff/` | sign-off configuration, the locked limits, the variant files of both revisions, the open items |
| `eco/` | revision B: RTL and bench patches, applied by make to a copy, and its make targets |
| `views/` | committed LEF, Liberty and SDC of the hand-off views |
| `runs/` | run table and records |

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: the model's self-test and a check that the
committed cases are regenerated unchanged, the four-state reset check, `signoff run
signoff/srp.toml --only lock,design,bench,coverage,mutants`, the lane-count check, the
revision B case and patches, and, side by side with these, the flow through global placement
with its constraint, macro, supply and floorplan checks and `signoff run --early` on the
placed database. A run in a fresh clone with an empty HOME passed in 18 minutes at commit
e61b137 (29 minutes at aa4e51f, before the two halves ran side by side).

`make signoff` rebuilds every stage from the checkout to GDS, writes the hand-off views,
runs `signoff run signoff/srp.toml` and then the own checks, then builds revision B from the
base revision's final database (`eco-layout`, `eco-views`), signs it off in the patched copy
(`signoff run signoff/srp.toml -D variant=eco`, configuration `srp-eco` with its `[frozen]`
table) and runs the own checks and the macro comparison on it, and records the wall time of
each part in `build/signoff_time.txt`. Stages run again only when the content of their
inputs changes. Runs repeat exactly only at one thread count, so `NUM_CORES` is pinned to 8.

The own checks, each seen failing once on a wrong input (`runs/own_checks.rst`):

| target | script | what it checks |
|---|---|---|
| `make xcheck` | `scripts/reset_xcheck.sh` | no control output is unknown after reset, in Icarus with four-state values |
| `make scan-shift` | `scripts/scan_shift.sh` | every chain of the final netlist shifts three patterns from `scan_in` to `scan_out` |
| `make check-clocks` | `scripts/check_clocks.tcl` | skew and insertion delay of both clocks, gated branches and SRAM clock pins, at both corners with the extracted parasitics |
| `make check-floorplan` | `scripts/check_floorplan.tcl` | starting utilization as the specification counts it, aspect, macro places, pin side and order, chain balance and ends |
| `make lanes`, `make lockstep` | `scripts/lanes_check.sh`, `scripts/lockstep.sh` | the RTL at other lane counts, and cycle-exact agreement with a reference commit |

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`,
`droute`, `final`, `extract`, `gds`, `report`, `views` (GDS, abstract LEF, Liberty at each
corner, netlist, SPEF and SDC in `build/flow/views`), `image`, `layout-image`.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros`.
