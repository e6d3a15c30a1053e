# Dedza-SRP

Dedza-SRP is the SRP-PHAT talker localizer of a ceiling conferencing array. Every 16 ms frame
it takes the spectra of eight microphones (bins 4 to 131) from the audio DSP, forms the
phase-transform cross-spectrum of all 28 pairs, scores 512 coarse directions with
correlator lanes that step a 12-bit steering phasor every cycle, refines the four strongest
local maxima with 64 directions each, and reports four talker slots. It is one flat sky130hd
block (top `srp`) with eight SRAM macros, clocked at 75 MHz, with a register port on a
50 MHz clock.

![routed layout](doc/layout.png)

Routed layout of route run 3 (RTL of commit 953b65b, flow of commit 62b6ca7), drawn from the
GDS by `flow/gds_image.py`: met2 red, met3 green, met4 blue, met5 straps grey. The eight SRAM
macros fill the north half, and the three lanes, the delay unit and the intake lie south of
the pair-bank quad.

## Status

The block is routed, streamed to GDS and run through the whole sign-off in both modes, and
is **not signed off**. The RTL is frozen at its content of commit 953b65b (specification,
RTL freeze). The whole sign-off run of route run 3 fails on 501 met3 areas under the
minimum (routing and drc, one cause), 16 antenna nets and one SRAM address pin over the
slew limit, and everything else it judges passes. The own clock check misses its skew
target at the slow corner.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at ss_100C_1v60, setup | 13.333 ns, 0.4 ns uncertainty, 5% OCV | WNS +2.045 ns, TNS 0, both modes met at every corner (`slack`) | route run 3, sign-off run |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.034 ns (`slack`, worst of both modes) | route run 3, sign-off run |
| scan shift | 50 ns, one tester clock on both clock pins | setup and hold met at every corner (flow report: hold +0.271 ns ss, +0.034 ns ff); port skew within 1.5 ns | route run 3, sign-off run |
| register-port clock | 20 ns, asynchronous | met; crossings bounded by 13.333 ns, each with its listed scheme found in the netlist (crossings check) | route run 3, sign-off run |
| throughput | at most 1,200,000 cycles a frame | 926,940 cycles (`bench_frame_cycles`) | sign-off bench, RTL of commit 953b65b |
| starting utilization | 45% | 45.00% (386,746 um2 cells with scan flops, 2,019,951 um2 macros, core 2921.9 x 1830.6 um); 46.59% at the end | floorplan check on route run 2's scan database and route run 3's final one |
| die outline | 45% rule at 1.6:1 | 2942.16 x 1852.32 um, 5,449,823 um2, aspect 1.596 | route run 3 |
| pins | south edge, frozen order | all on the south edge in order (floorplan check) | route run 3 |
| cells | planned 37,000, ceiling 74,000 | 59,726 synthesized at `LANES` = 3 (size check) | route run 3, sign-off run |
| signal layers | met1 to met4 | met1 to met4, no overflow in global route (13.50% of the resource), 0 DRC violations in detailed route | route run 3 |
| DRC and LVS | the kit's decks clean | LVS passes; DRC finds 501 met3 areas under 0.24 um2 (m3.6), nearly all on clock nets, because the last route was extracted before it was saved | route run 3, sign-off run |
| antennas | no violation | 16 nets over the ratio (worst 823.68 against 400) | route run 3, sign-off run |
| slew | 0.75 ns | one SRAM address pin at 0.767 ns | route run 3, sign-off run |
| static IR drop | 3% per rail, SRAM 5 mW each | 0.04% worst on either rail (0.67 mV), with the grid fed over every met5 strap as a top-level grid would feed it | route run 3, sign-off run |
| power | | 109.5 mW on the workload run, SRAMs at 5 mW each | route run 3, sign-off run |
| clock tree | skew 0.4 ns, gated branches 0.2 ns, SRAM pins 0.4 ns, insertion 4.5 ns | fast corner met; slow corner skew 0.493 ns, lane 1's gated branch +0.261 ns, SRAM pins within 0.194 ns, insertion 3.64 ns at most | route run 3, own clock check |
| scan | full scan, 8 chains, 7 balanced within 10% | 4,855 flops; chains 0 to 6 of 682 clk_core flops, chain 7 of 81 clk_reg flops; every chain shifts in the final netlist | route run 3, own scan check |
| loop slack | phasor loop closes, accumulate path keeps 1.5 ns for the low-cut change | loop +3.60 ns, accumulate +3.91 ns at the worst lane (ss, extracted) | route run 3, flow report |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: 25 checks pass; routing and drc (the same 501 met3 areas), antenna (16 nets) and electrical (one slew pin) fail, all listed in `signoff/pending` | route run 3, commit 62b6ca7 |

What is closed:

* Specification, interface and review table; bit-exact reference model with its generated
  test cases.
* RTL of every unit at full size, `LANES` = 3, frozen.
* Testbench of 10 runs, passing on the RTL and on the final netlist (gate-level runs of the
  sign-off command), with coverage of 99.3% of lines and 98.9% of branches and the mutant
  check passing; two of the five surviving mutants of route run 1 now fail the bench and
  the other three are equivalent or unobservable (`runs/mutants.rst`).
* The flow from synthesis to GDS as the project's own stages: scan stitching by placement,
  a clock tree with its SRAM clock pins on the register tree and the clk_reg tree delayed
  to the clk_core tree, global and detailed routing with skew and antenna repair on the
  extracted first route, extraction at three corners, GDS and the hand-off views.
* Setup and hold in both modes at every corner, port budgets and skew at the port
  registers, crossings, equivalence of the final netlist with the synthesized one and with
  the RTL, gate-level bench runs, placement and the power grid (sign-off run of route run 3).
* Own checks on the final layout: four-state reset, scan shift through all eight chains,
  floorplan and pins, and the clock check at the fast corner.
* Routed loop slack: the phasor loop keeps 3.6 ns and the accumulate path 3.9 ns at the
  slow corner (`runs/route_run3.rst`).

What is open (also in `signoff/pending`):

* Met3 minimum area: 501 shapes, nearly all on clock nets. The detailed-route stage
  extracted its last route before saving it, and extraction drops the router's patches.
  The stage now saves first; that change has not been run yet.
* Antennas: 16 nets over the ratio. Each full reroute clears the nets that got diodes and
  pushes others over, so a repair that reroutes only the changed nets is needed; the first
  try at that stopped on pins without access points (`runs/route_run2.rst`).
* Slew: one SRAM address pin at 0.767 ns against 0.75 ns.
* Clock tree at the slow corner: lane 1's gated branch is 0.261 ns late (target 0.2 ns), and
  the clk_core skew is 0.493 ns (target 0.4 ns). Moving lane 1's clock gate up one level
  needs a hold repair after it.
* The placer puts the lanes south of the quad rather than in the canyon. A fence of the whole
  correlator failed (placement run 4); a fence for each lane is the next step.
* The SRAM macros have a typical Liberty view only, so every figure through them is an
  estimate.
* The bench's 10 runs took 44 s of RTL simulation in route run 3's sign-off run, with the
  own checks running beside it (26.8 s on a quieter machine); the command asks for 40 s.
  With the checks added since (`runs/mutants.rst`) they take 29.3 s of CPU, each run
  measured alone, against 27.1 s before on the same machine.
* `make signoff` was run whole from a clean checkout at commit 175af22 (route run 1:
  61 minutes on 8 threads, 37 of them for the flow). The later runs reused earlier stages of
  their build folders, and route run 3's detailed routing, now three routes, took 67 minutes.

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
| `signoff/` | sign-off configuration, the locked limits, the open items |
| `runs/` | run table and records |

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: the model's self-test and a check that the
committed cases are regenerated unchanged, the four-state reset check, `signoff run
signoff/srp.toml --only lock,design,bench,coverage,mutants`, the lane-count check, the flow
through global placement with its constraint, macro, supply and floorplan checks, and
`signoff run --early` on the placed database. A run in a fresh clone with an empty HOME
(commit aa4e51f) passed in 29 minutes, most of it global placement and the mutants.

`make signoff` rebuilds every stage from the checkout to GDS, writes the hand-off views,
runs `signoff run signoff/srp.toml` and then the own checks, and records the wall time of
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
