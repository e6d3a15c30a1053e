# Dedza-SRP

Dedza-SRP is the SRP-PHAT talker localizer of a ceiling conferencing array. Every 16 ms frame
it takes the spectra of eight microphones (bins 4 to 131) from the audio DSP, forms the
phase-transform cross-spectrum of all 28 pairs, scores 512 coarse directions with
correlator lanes that step a 12-bit steering phasor every cycle, refines the four strongest
local maxima with 64 directions each, and reports four talker slots. It is one flat sky130hd
block (top `srp`) with eight SRAM macros, clocked at 75 MHz, with a register port on a
50 MHz clock.

![placed layout](doc/placed.png)

Placed layout of placement run 3 (RTL of commit 953b65b, `LANES` = 3, drawn by `flow/image.py`): SRAM macros in grey, the
three lanes in red, orange and olive, the delay unit in green, the intake in blue, the pair
builder in cyan, the peak search in light green, the register file in light blue.

## Status

The block is placed, not routed, and **not signed off**. The RTL, the reference model and
the testbench are complete at full size, and the flow runs from synthesis through detailed
placement with timing met at the slow corner. The clock tree, routing, extraction, GDS and
the whole sign-off run are the next work.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at ss_100C_1v60, setup | 13.333 ns, 0.4 ns uncertainty, 5% OCV | WNS +2.270 ns, TNS 0 after detailed placement (placement parasitics, ideal clock) | placement run 3, RTL of commit 2efba50 with `LANES` = 3 |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.145 ns after placement (ideal clock) | placement run 3 |
| register-port clock | 20 ns, asynchronous | met, crossings bounded by 13.333 ns | placement run 3 |
| throughput | at most 1,200,000 cycles a frame | 926,940 cycles (`bench_frame_cycles`) | sign-off bench, commit 953b65b |
| starting utilization | 45% | 45.0% (386,746 um2 cells with scan flops, 2,019,951 um2 macros, core 2921.9 x 1830.6 um) | placement run 3 |
| aspect | near 1.6:1 | 1.596:1 (die 2942.2 x 1852.3 um) | placement run 3 |
| pins | south edge, frozen order | all on the south edge in order (floorplan check) | placement run 3 |
| cells | planned 37,000, ceiling 74,000 | 59,734 synthesized at `LANES` = 3 | synthesis of placement run 3 |
| signal layers | met1 to met4 | global route on met1 to met4, no overflow, 13.07% of the resource (DR2) | global route of placement run 3 |
| static IR drop | 3% per rail, SRAM 5 mW each | not measured | open |
| scan | full scan, 8 chains, 7 balanced within 10% | 4,855 flops; chains 0 to 6 of 682 clk_core flops, chain 7 of 81 clk_reg flops (stitched, not yet simulated) | placement run 3 |
| sign-off | SIGNOFF PASS in both modes | lock, design, bench, coverage, mutants pass; early run passes on the placed database | commit 953b65b onwards |

What is closed:

* Specification, interface and review table; bit-exact reference model with its generated
  test cases.
* RTL of every unit at full size; `LANES` set to 3 from the first synthesis count.
* Testbench of 10 runs, passing on the RTL, with coverage and mutant checks passing.
* DR8: the RTL built at `LANES` 3, 5 and 6 passes the test-grid cases (`make lanes`).
* Constraints for both modes, the flow through detailed placement, the floorplan and scan
  check, and the early sign-off run on the placed database.
* Phasor loop round 1 (select-free), matched in lockstep with the reference RTL.

What is open (also in `signoff/pending`):

* Clock tree, routing, extraction, GDS, the hand-off views and the whole sign-off run.
* The bench's 10 runs take about 45 s of RTL simulation, over the 40 s that the sign-off
  command asks for.
* The placer puts the lanes south of the quad rather than in the canyon. A fence of the whole
  correlator failed (placement run 4); a fence for each lane is the next step.
* The SRAM macros have a typical Liberty view only, so every figure through them is an
  estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, the lockstep and lane-count harnesses, a clock-gate model for own simulations |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | floorplan check, lockstep comparison, lane-count check |
| `signoff/` | sign-off configuration, the locked limits, the open items |
| `runs/` | run table and records |

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: the model's self-test and a check that the
committed cases are regenerated unchanged, `signoff run signoff/srp.toml --only
lock,design,bench,coverage,mutants`, the lane-count check, the flow through global placement
with its constraint, macro, supply and floorplan checks, and `signoff run --early` on the
placed database. A run in a fresh clone with an empty HOME (commit ee5cdbe) passed in
27 minutes, most of it global placement and the mutants.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `image`,
`lockstep REF=COMMIT`, `lanes`.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Python 3 with NumPy, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`.
