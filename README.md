# Dedza-SRP

Dedza-SRP is the SRP-PHAT talker localizer of a ceiling conferencing array. Every 16 ms frame
it takes the spectra of eight microphones (bins 4 to 131) from the audio DSP, forms the
phase-transform cross-spectrum of all 28 pairs, scores 512 coarse directions with
correlator lanes that step a 12-bit steering phasor every cycle, refines the four strongest
local maxima with 64 directions each, and reports four talker slots. It is one flat sky130hd
block (top `srp`) with eight SRAM macros, clocked at 75 MHz, with a register port on a
50 MHz clock.

![routed layout](doc/layout.png)

Routed layout of route run 5, the closing run (RTL of commit e11b8e1, flow of commit
3ca4def), drawn from the GDS by `flow/gds_image.py`: met2 red, met3 green, met4 blue, met5
straps grey. The eight SRAM macros fill the north half, the four pair banks in a quad with a
data channel between its rows, and the three lanes, the delay unit and the intake lie south
of the quad.

## Status

**The block is not signed off, in either revision.** Route run 5 rebuilt both revisions in
one `make signoff` from a fresh clone (`runs/route_run5.rst`). In its sign-off run of the
base revision every check passes except two: `electrical`, with 12 pins over the 0.75 ns
slew limit at the slow corner (worst 0.836 ns), and `rebuilt`, because the committed Liberty
views were those of route run 4 until this run had built new ones; they are committed now
and `rebuilt` passes on them. The own clock check misses its skew target at the slow corner
(0.437 ns against 0.4 ns). Both misses have had three attempts each and stay open in
`signoff/pending`. Revision B (the low-cut ECO, `LOW_CUT` in `CONTROL` bit 2) is built by its
ECO stage from route run 5's final database. Its part of that `make signoff` stopped in the
ECO stage's antenna round (a diode found no site); with the antenna rounds of the
detailed-route stage it was built again in the same clone and gives SIGNOFF OPEN in its
configuration `srp-eco`: 29 checks pass, among them `frozen` (99 cells added, none moved,
resized or removed), equivalence, the RTL check against the patched RTL and `rebuilt`, and
`electrical` is open with 26 slew pins. Fourteen of them are revision B's own: the ECO's
small gates (`eco_request_idle`, `eco_term_cut_gate`, `eco_address_control`) drive long nets
to their first repeaters, up to 1.134 ns. No release has been made.

| target | specification | base revision | revision B |
|---|---|---|---|
| core clock at ss_100C_1v60, setup | 13.333 ns, 0.4 ns uncertainty, 5% OCV | WNS +1.865 ns, TNS 0, both modes met at every corner (`slack`) | +1.858 ns, both modes met at every corner |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.064 ns, both modes (`slack`) | +0.065 ns, both modes |
| scan shift | 50 ns, one tester clock on both clock pins | setup +14.143 ns, hold met at every corner | setup +14.127 ns, hold met at every corner |
| register-port clock | 20 ns, asynchronous | met; crossings bounded, each with its listed scheme | met, the same crossings |
| throughput | at most 1,200,000 cycles a frame | 926,917 cycles (`bench_frame_cycles`) | 926,917 cycles, with the low-cut runs of its bench |
| lockstep | every output, every cycle, sustained workload | passes against the first passing RTL ef742d0 (1,855,123 cycles) | `LOW_CUT` clear: passes against ef742d0 and against the frozen RTL (1,855,123 cycles) |
| die outline | 5,395,000 to 5,480,000 um2, aspect 1.55 to 1.65 | 2942.16 x 1852.32 um, 5,449,822 um2, aspect 1.588 (`goals`) | the same (`frozen`) |
| pins | south edge, frozen order | all on the south edge in order (floorplan check) | unchanged (`frozen`, floorplan check) |
| cells | planned 37,000, ceiling 74,000 | 60,612 synthesized, 66,581 placed | 60,203 synthesized, 66,711 placed |
| DRC, LVS, antennas, routing | clean | all clean, 0 router violations | all clean, 0 router violations |
| slew | 0.75 ns | 12 pins over at ss, worst 0.836 ns (195 in route run 4) | 26 pins over at ss, worst 1.134 ns: the base's 12 and 14 on the ECO's own nets |
| static IR drop | 3% per rail, fed at the met5 strap ends | 0.198% (3.56 mV) | 0.198% (3.56 mV) |
| power | | 106.8 mW on the workload run, SRAMs at 5 mW each (estimate) | 106.9 mW (estimate) |
| clock tree | skew 0.4 ns, gated branches 0.2 ns, SRAM pins 0.4 ns, insertion 4.5 ns | ss skew 0.437 ns (ff 0.159 ns), lane 0's branch +0.161 ns, insertion 3.71 ns at most | ss skew 0.443 ns (ff 0.161 ns), lane 0's branch +0.159 ns, insertion 3.72 ns at most |
| scan | full scan, 8 chains | 4,573 flops, every chain shifts in the final netlist | 4,575 flops, every chain shifts |
| loop slack | the phasor loop closes, the accumulate path keeps 1.5 ns for the low-cut change | loop +2.423 ns, accumulate +3.547 ns at the worst lane (ss, extracted) | loop +2.423 ns, accumulate +3.230 ns at the worst lane |
| ECO size | at most 300 cells added or moved; clock tree, macros, pins and outline kept | | 99 cells added, none moved, resized or removed; clock tree, pins, order and outline kept (`frozen`); 8 macros unchanged (own check) |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: 28 checks pass, `electrical` and `rebuilt` failed | SIGNOFF OPEN: 29 checks pass, `electrical` open |
| release | `signoff run --release` | SIGNOFF FAIL: 30 checks pass, `rebuilt` among them; `electrical` fails as an open item | SIGNOFF FAIL: 30 checks pass, `frozen` and `rebuilt` among them; `electrical` fails as an open item |

Every figure in the table is from route run 5 (`runs/route_run5.rst`): the base revision's
sign-off run, flow report and own checks in the `make signoff` at commit 3ca4def, and
revision B's from its part run again in the same clone at commit a9e8743, on the same base
database.

What is closed:

* Specification, interface, integration notes and review tables; bit-exact reference model
  with its generated test cases.
* RTL of every unit at full size, `LANES` = 3, frozen, in lockstep with the first passing RTL.
* Testbench of 10 runs on the RTL and the final netlist, coverage 99.3% of lines and 98.9% of
  branches, mutants 29 of 30 caught (`runs/mutants.rst`).
* The flow from synthesis to GDS in the project's own stages, now with an electrical repair
  and clock trim on the extracted route after detailed routing.
* Routing, antennas, DRC and LVS clean; setup and hold in both modes at every corner; static
  IR drop with the feed at the strap ends.
* Own checks on the final layout: four-state reset, scan shift through all eight chains,
  floorplan, and the clock check at the fast corner.
* Revision B: specification, patches, bench runs, ECO stage, views.

What is open (also in `signoff/pending`):

* Slew: 12 pins over 0.75 ns at the slow corner, on four repeater hops routed round the pair
  banks. Route run 4 had 195 on 31 nets in four classes (`runs/slew_classes.rst`). Three
  attempts: the repair at half the limits at global route, which crashed because it chained
  buffers without end at a capacitance margin that no cell meets; the electrical repair on
  the extracted route with incremental rerouting, whose route the router could not clear
  (`runs/closure_run1.rst`); and the same repair with full routes, which took the misses from
  195 to 5 in one round and back to 12 in the next, since every full route moves the detoured
  hops again (`runs/route_run5.rst`).
* Clock tree at the slow corner: clk_core skew 0.437 ns against 0.4 ns (`runs/clock_map.rst`).
  Three attempts: the detailed-route stage's trim (0.477 ns), the electrical repair's first
  trim with four-times clock gates, a split branch and the leaves that drive a further buffer
  (0.422 ns), and its second trim after a full route (0.437 ns). The gated branches now pass.
* Revision B's own slew misses: 14 pins on the nets of three ECO gates of the smallest size,
  which drive long nets to their first repeaters (worst `eco_write_decode/B`, 1.134 ns). The
  ECO stage places its gates in fill runs near the registers they serve and sizes none of
  them; sizing those drivers up is the fix, and it has not been made. Its clock skew at the
  slow corner is 0.443 ns, 0.006 ns above the base's, from the two new flops on an
  existing leaf and the rerouted nets.
* The single `make signoff` did not build revision B: its ECO stage stopped on a diode
  placement, and revision B was built and signed off again after the fix.
* Release 1.0 has not been made. The `--release` runs of both revisions fail only on
  `electrical` as an open item (30 checks pass in each, `rebuilt` among them).
* The SRAM macros have a typical Liberty view only, so every figure through them is an
  estimate.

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
| `scripts/` | the own checks: floorplan, clock tree, scan shift, four-state reset, lockstep comparison, lane count; in `scripts/closure/` the slew classification and clock tree map |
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

`make signoff` rebuilds every stage from the checkout to GDS and writes the hand-off views.
It then runs `signoff run signoff/srp.toml` and the own checks on the base revision, and
beside them builds revision B from the base revision's final database (`eco-layout`,
`eco-views`). When both are done it signs revision B off in the patched copy (`signoff run
signoff/srp.toml -D variant=eco`, configuration `srp-eco` with its `[frozen]` table) and runs
the own checks and the macro comparison on it. The wall time of each part goes to
`build/signoff_time.txt`. Stages run again only when the content of their inputs changes
(the thread count is one of those inputs). Runs repeat exactly only at one thread count, so
`NUM_CORES` is pinned to 8; the closing run gave the sign-off command 7 cores
(`SIGNOFF_CORES=7`), so that the two parts filled the machine's 15.

The own checks, each seen failing once on a wrong input (`runs/own_checks.rst`):

| target | script | what it checks |
|---|---|---|
| `make xcheck` | `scripts/reset_xcheck.sh` | no control output is unknown after reset, in Icarus with four-state values |
| `make scan-shift` | `scripts/scan_shift.sh` | every chain of the final netlist shifts three patterns from `scan_in` to `scan_out` |
| `make check-clocks` | `scripts/check_clocks.tcl` | skew and insertion delay of both clocks, gated branches and SRAM clock pins, at both corners with the extracted parasitics |
| `make check-floorplan` | `scripts/check_floorplan.tcl` | starting utilization as the specification counts it, aspect, macro places, pin side and order, chain balance and ends |
| `make lanes`, `make lockstep` | `scripts/lanes_check.sh`, `scripts/lockstep.sh` | the RTL at other lane counts, and cycle-exact agreement with a reference commit |

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`,
`droute`, `elec` (electrical repair and clock trim on the extracted route), `final`, `extract`,
`gds`, `report`, `views` (GDS, abstract LEF, Liberty at each
corner, netlist, SPEF and SDC in `build/flow/views`), `image`, `layout-image`.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros`.
