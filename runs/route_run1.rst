Route run 1: first routed layout and first whole sign-off run
==============================================================

Commit 175af22, RTL of commit 953b65b (``LANES`` = 3), built by ``make signoff
NUM_CORES=8 SIGNOFF_CORES=8`` in a fresh clone with an empty build folder: every stage
from synthesis to GDS, the hand-off views, ``signoff run signoff/srp.toml`` (both modes,
every corner) and the own checks. A run of commit 08df127 before it was stopped in
detailed routing and is not recorded further; its placement and tree were the same
except for the skew trim.

Wall time (``build/signoff_time.txt``)::

    flow 2222 s
    signoff 1377 s
    own checks 38 s
    total 3637 s

Stage times: synthesis 52 s, floorplan 3 s, grid 9 s, scan 3 s, global placement 634 s,
detailed placement 60 s, clock tree 61 s, global route 300 s, detailed route 929 s,
final 14 s, GDS 9 s, extraction 14 s a corner.

Clock tree
----------

The trim of early leaves (placement parasitics) delayed 72 leaves in its first round and
51 in its second. With placement parasitics the clk_core registers' arrivals at the slow
corner spread 0.257 ns, and 0.131 ns at the fast corner (0.419 ns and about 0.29 ns before
the trim). After repair: setup +1.931 ns, hold +0.075 ns.

Global and detailed route
-------------------------

Global route had no overflow on any layer (13.50% of the resource; met1 20.73%). Antenna
repair at global route left 4 nets after 1,610 diodes. Detailed routing took 15 minutes::

    iteration   0      1      2      3     4    5   ...
    violations  30135  16886  15681  2657  205  22  ... 1, 0

The first three iterations stay near 16,000 met1 shorts spread over the logic south of the
pair banks, where the cells of the three lanes are densest (up to 51% in 200 um squares);
iteration 3 clears them. ``check_antennas`` on the routed wires found 38 nets over the
ratio.

Final timing of the flow's own report (OpenSTA, one corner a session, extracted)::

    func   ss_100C_1v60  setup +1.968 ns  TNS 0
    func   ff_n40C_1v95  hold  +0.018 ns
    shift  ss_100C_1v60  hold  -1.850 ns
    shift  ff_n40C_1v95  hold  -0.793 ns

Sign-off
--------

The verdict of ``signoff run signoff/srp.toml`` on this layout::

    PASS  design size structure equiv crossings bench parasitics corners grid coverage
          constrained sdc exceptions placement lvs routing gatesim macros power ir rtl
          mutants drc goals
    FAIL  antenna      38 nets break an antenna rule (worst ratio 1031.67, at most 400)
    FAIL  electrical   15 pins over the 0.75 ns slew limit (worst an SRAM data input,
                       1.097 ns, behind eleven diodes); one SRAM output at 41.4 fF (27.56)
    FAIL  slack        shift mode hold: 299 to 313 of 10,004 endpoints at each corner,
                       worst -1.852 ns (ss), -1.126 ns (tt), -0.795 ns (ff); output hold
                       on 34 of 75 outputs, worst -1.340 ns
    FAIL  clocks       shift mode port skew 2.605 ns (at most 1.5), 75 of 181 port registers
    ERROR record       runs/signoff.csv has no row for srp-base
    N/A   lock (no locked copy in the clone), frozen, rebuilt, levels, faults
    figures: bench_frame_cycles=9.2694e+05 synth_cells=59726 die_area_um2=5.4498e+06
    core_area_um2=5.3487e+06 cell_area_um2=4.4035e+05 wire_length_um=2.0502e+06
    power_mw=108.36 period_ns=13.333 setup_slack_ns=1.9672 hold_slack_ns=-1.8522
    SIGNOFF FAIL srp-base (not signed off): 24 passed; failed: antenna, slack, clocks,
    electrical, record

Every shift-mode failure has one cause: in shift mode one tester clock drives both clock
ports, and the clk_reg tree (81 registers, 0.71 ns of insertion) clocked its registers
about 2.6 ns before the clk_core tree, so the register port's crossings into the core and
its outputs missed hold. The functional mode passed setup and hold at every corner. The
mutants check passed with five survivors, listed in the README.

Own checks
----------

- Four-state reset check: pass (2002 checks, 0 unknown).
- Scan shift: the target handed the synthesized netlist to the script through a make
  variable that clashed with the synthesis target's, and the trace failed on its
  attributes. Run by hand on ``6_final.v``: 4855 of 4855 flops on 8 chains, ``SCAN SHIFT
  PASS``.
- Clock check, slow corner with the max SPEF (the fast corner did not run, since the
  target stops at the first failure)::

      clk_core   4774 registers  min 3.051  mean 3.347  max 3.622  skew 0.570   FAIL
        ungated  4702            min 3.051  mean 3.345  max 3.514  skew 0.463
        lane 1 gated branch mean +0.270 ns from the ungated registers       FAIL
      clk_reg      81 registers  min 0.701  mean 0.712  max 0.720  skew 0.020
      u_intake/u_phase_bank1/u_sram/clk0  -0.417 ns from its registers      FAIL

  Placement parasitics had given 0.257 ns for the same tree. Leaf by leaf, the estimated
  arrivals at placement and at global route were 0.076 and 0.088 ns rms away from the
  extracted ones (0.22 ns at most), so the trim, judged on estimates, did not hold once
  routed.
- Floorplan check at the final stage: stopped in a wire-layer loop that duplicated
  sign-off's routing check. With that loop removed: pass, 45.92% (logic 436,320 um2).

What changed after this run
---------------------------

- A chain of clock buffers ahead of the clk_reg tree brings its mean arrival to the
  clk_core registers' (shift hold and port skew).
- Global-route repair keeps half of the slew and capacitance limits as margin (electrical).
- Antenna repair on the routed wires in the detailed-route stage (antenna).
- A clock-skew repair on the routed wires with their extracted parasitics.
- The scan-shift target reads the final netlist; the floorplan check leaves wire layers to
  sign-off.
