# Dedza-SRP

Dedza-SRP is the SRP-PHAT talker localizer of a ceiling conferencing array. Every 16 ms frame
it takes the spectra of eight microphones (bins 4 to 131) from the audio DSP, forms the
phase-transform cross-spectrum of all 28 pairs, scores 512 coarse directions with
correlator lanes that step a 12-bit steering phasor every cycle, refines the four strongest
local maxima with 64 directions each, and reports four talker slots. It is one flat sky130hd
block (top `srp`) with eight SRAM macros, clocked at 75 MHz, with a register port on a
50 MHz clock.

![routed layout](doc/layout.png)

Routed layout of route run 12, the release run of release 1.2 (RTL of commit 407076e, flow of
760c0f4, commit f46f174), drawn from the GDS by `flow/gds_image.py`: met2 red, met3 green,
met4 blue, met5 straps grey. The eight SRAM macros fill the north half, the four pair banks in
a quad with a data channel between its rows, and the three lanes, the delay unit and the
intake lie south of the quad.

## Status

**Release 1.2** is commit f46f174, built and signed off by route run 12 (`runs/route_run12.rst`).
**Both revisions are signed off** under the specification's rule: one `make signoff` of that
commit, from an empty build folder, with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`), gave SIGNOFF PASS for the base revision and for revision B, and
every own check passed on both, the clock check at both corners included. Release 1.2 holds
the function, outline, macros, pins and limits of release 1.1 and draws 92.0 mW on the
workload run in the base revision and 92.1 mW in revision B, against 106.8 and 106.9 mW in
release 1.1 and the budget of 96.0 mW. The saving comes from one RTL change, which holds every
SRAM's unused port-1 clock high (commit 407076e, `runs/power_run1.rst`). It rests on the
SRAMs' typical-only power view (see below).

**Release 1.1** is commit 203dab1, built and signed off by route run 9 (`runs/route_run9.rst`),
and stays buildable from its commit. Release 1.0 (1e515cd, route run 6) missed the clock
skew target and is superseded.

| target | specification | base revision | revision B |
|---|---|---|---|
| core clock at ss_100C_1v60, setup | 13.333 ns, 0.4 ns uncertainty, 5% OCV | WNS +2.019 ns, TNS 0, both modes met at every corner (`slack`) | +2.018 ns, both modes met at every corner |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.069 ns, both modes (`slack`) | +0.070 ns, both modes |
| scan shift | 50 ns, one tester clock on both clock pins | setup +14.373 ns at ss, hold met at every corner | setup +14.374 ns at ss, hold met at every corner |
| register-port clock | 20 ns, asynchronous | met; crossings bounded, each with its listed scheme (`crossings`) | met, the same crossings |
| throughput | at most 1,200,000 cycles a frame | 926,917 cycles (`bench_frame_cycles`) | 926,917 cycles, with the low-cut runs of its bench |
| lockstep | every output, every cycle, sustained workload | passes against the first passing RTL ef742d0 (1,855,123 cycles), run on the release RTL of 407076e | `LOW_CUT` clear: passes against ef742d0 and against the release RTL of 407076e (1,855,123 cycles); `LOW_CUT` set: matches the model's low-cut case |
| die outline | 5,395,000 to 5,480,000 um2, aspect 1.55 to 1.65 | 2942.16 x 1852.32 um, 5,449,822 um2, aspect 1.588 (`goals`) | the same (`frozen`) |
| pins | south edge, frozen order | all on the south edge in order (floorplan check) | unchanged (`frozen`, floorplan check) |
| cells | planned 37,000, ceiling 74,000 | 60,612 synthesized | 60,203 synthesized |
| DRC, LVS, antennas, routing | clean | all clean, 0 router violations, one full route | all clean, 0 router violations |
| slew and capacitance | 0.75 ns | 0 pins over at every corner (`electrical`) | 0 pins over at every corner (`electrical`) |
| static IR drop | 3% per rail, fed at the met5 strap ends | 0.160% (2.88 mV) | 0.160% (2.88 mV) |
| power | at most 96.0 mW on the workload run, SRAMs at 5 mW each | 92.037 mW (`goals`; release 1.1: 106.847 mW), an estimate | 92.080 mW (release 1.1: 106.889 mW), an estimate |
| clock tree (own check) | skew 0.4 ns, gated branches 0.2 ns, SRAM pins 0.4 ns, insertion 4.5 ns | met: ss skew 0.328 ns (ff 0.119 ns); lane 0's branch +0.070 ns, SRAM pins within 0.075 ns, insertion 3.63 ns at most | met: ss skew 0.326 ns (ff 0.119 ns); lane 0's branch +0.068 ns, SRAM pins within 0.075 ns, insertion 3.63 ns at most |
| scan | full scan, 8 chains | 4,573 flops, every chain shifts in the final netlist | 4,575 flops, every chain shifts |
| loop slack | the phasor loop closes, the accumulate path keeps 1.5 ns for the low-cut change | loop +2.693 ns, accumulate +3.823 ns at the worst lane (ss, extracted) | loop +2.693 ns, accumulate +3.474 ns at the worst lane |
| ECO size | at most 300 cells added or moved; clock tree, macros, pins and outline kept | | 100 cells added, none moved, resized or removed; 12 of the new cells sized for their loads; clock tree, pins, order and outline kept (`frozen`); 8 macros unchanged (own check) |
| sign-off in the release run, with the release bars | SIGNOFF PASS in both modes | SIGNOFF PASS: 31 checks pass, `rebuilt` 6 of 6, `record` 17 of 17 | SIGNOFF PASS: 31 checks pass, `frozen` 5 of 5, `rebuilt` 6 of 6, `record` 20 of 20 |

Every figure in the table is from route run 12 (`runs/route_run12.rst`) at commit f46f174: the
sign-off runs, the flow reports and the own checks of both revisions in its `make signoff`.
Route run 11, its pilot, gave the same figures.

What is closed:

* Specification, interface, integration notes and review tables; bit-exact reference model
  with its generated test cases.
* RTL of every unit at full size, `LANES` = 3, frozen, in lockstep with the first passing RTL.
* Testbench of 10 runs on the RTL and the final netlist, coverage 99.3% of lines and 98.9% of
  branches, mutants 29 of 30 caught (`runs/mutants.rst`).
* The flow from synthesis to GDS in the project's own stages, with the clock tree split by
  macro side, one full route, and an electrical repair, driver sizing and clock trim on the
  extracted route that route only the nets they change.
* Routing, antennas, DRC and LVS clean; setup and hold in both modes at every corner; slew and
  capacitance within their limits in both revisions; static IR drop with the feed at the
  strap ends.
* Own checks of both revisions: the four-state reset check on the RTL, and scan shift through
  all eight chains, the floorplan check and the clock check at both corners on the final
  layout.
* Revision B: specification, patches, bench runs, ECO stage with its cells sized for their
  loads, views.
* Release 1.2's power budget: 92.0 mW in the base revision and 92.1 mW in revision B against
  96.0 mW on the workload run (sign-off model, SRAMs at 5 mW each), from one RTL change that
  passed lockstep with ef742d0 in both revisions, with every target of release 1.1 still met
  (`runs/power_run1.rst`, design review, power plan rows PW1 to PW13).

What is open:

* The clock skew target is met with 0.072 ns of margin at ss in the base revision (0.074 ns
  in revision B), and lane 0's gated branch has 0.130 ns left (`runs/clock_map.rst`). A
  change anywhere in the tree or the placement can use that up.
* The builder holds its leaf clusters of 20 registers within 60 um only as targets: no leaf
  holds more than 20 registers, but 192 of 381 spread over more than 60 um (route run 11,
  `runs/clock_map.rst`). The flow does not test the phasor gates' shared net or the SRAM
  clock buffers' nets for a detour round a macro (design review, clock plan rows CT1, CT2 and CT5).
* The SRAM macros have a typical Liberty view only, so every figure through them is an
  estimate. Their power view charges every clock transition whatever the select, so most of
  release 1.2's saving (14.6 mW from the port-1 clocks) is the sign-off model's and may be
  far smaller on silicon (design review, power plan row PW4).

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
| `scripts/` | the own checks: floorplan, clock tree, scan shift, four-state reset, lockstep comparison, lane count; in `scripts/closure/` the slew classification and clock tree map; in `scripts/power/` the power estimate, breakdown and bank activity |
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
| `make check-floorplan` | `scripts/check_floorplan.tcl` | starting utilization as the specification counts it, aspect, macro places, pin side and order, chain balance and ends, port-1 pins of every macro tied high |
| `make lanes`, `make lockstep` | `scripts/lanes_check.sh`, `scripts/lockstep.sh` | the RTL at other lane counts, and cycle-exact agreement with a reference commit |

`make power-estimate DB=...` gives the workload power of a stage database from a simulation
of its own netlist (`scripts/power/estimate.sh`, about 40 minutes), to judge a change before
routing. `scripts/power/breakdown.py` sums a sign-off run's `power/instances.tsv` by unit and
cell class, and `scripts/power/bank_activity.sh` measures on the RTL how often each register
bank loads and each unit waits.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`,
`droute`, `elec` (electrical repair and clock trim on the extracted route), `final`, `extract`,
`gds`, `report`, `views` (GDS, abstract LEF, Liberty at each
corner, netlist, SPEF and SDC in `build/flow/views`), `image`, `layout-image`.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros`.
