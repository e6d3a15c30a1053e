Route run 3: the signed-off layout candidate
============================================

RTL of commit 953b65b, flow of commit 62b6ca7, 8 threads. Synthesis to global route are
those of route run 2 (the scripts of those stages did not change in between, and the
database came from that run's build folder). The detailed-route stage and every later one
ran from the committed scripts in a clean clone, stage by stage as the Makefile runs them,
and the sign-off command and the own checks ran from the project's root on that build.

Detailed routing took 4,033 s for three routes::

    first route     29598 16012 14883 2232 227 17 12 12 0
    second route    29371 16377 14833 1839 157 48  8  8 2 2 2 0
    third route     29815 16280 15324 1850 165  6  0

.. list-table::
   :header-rows: 1

   * - after
     - antenna nets
     - clk_reg chain
     - ungated clk_core leaf means, slow corner (derated)
   * - first route
     - 35
     - 20 stages, clk_reg registers 0.946 ns late
     - 2.977 to 3.763 ns
   * - second route (59 clock buffers, 5 chain stages out, diodes)
     - 15
     - 15 stages, 0.005 ns late
     - 3.308 to 3.762 ns
   * - third route (21 clock buffers, diodes)
     - 16
     - 15 stages, 0.001 ns early
     - 3.378 to 3.762 ns

The flow's final report (one corner a session, extracted)::

    func   ss_100C_1v60  setup +2.045 ns    func   ff_n40C_1v95  hold +0.034 ns
    shift  ss_100C_1v60  hold  +0.271 ns    shift  ff_n40C_1v95  hold +0.034 ns

    lane 0 loop slack 4.005 ns    lane 0 accumulate slack 4.823 ns
    lane 1 loop slack 3.764 ns    lane 1 accumulate slack 5.240 ns
    lane 2 loop slack 3.598 ns    lane 2 accumulate slack 3.914 ns

Sign-off
--------

``signoff run signoff/srp.toml -j 8 --record`` from the project's root, both modes and
every corner, 2,167 s with the own checks running beside it::

    PASS  lock design size structure equiv crossings bench placement parasitics slack
          corners coverage clocks constrained exceptions sdc grid macros lvs gatesim
          power ir mutants rtl goals
    FAIL  electrical  slew/func/ss_100C_1v60: 1 pins over; worst
                      u_peak/u_coarse_power/u_sram/addr0[8] 0.7668 ns (at most 0.75)
    FAIL  antenna     16 nets break an antenna rule: cfg_mic_x[93] on met3 at
                      u_regs/cfg_mic_x[99]$_DFFE_PN0P_/SCD (ratio 434.79, at most 400.00),
                      ... net10548 on met3 (ratio 823.68) and 13 more
    FAIL  routing     rules/Min_Area/met3: 501, clk_core at 1487.283 683.740 um, ...
    FAIL  drc         rule/m3.6: 501 of 'm3.6 : min. m3 area : 0.240um2'
    N/A   frozen, rebuilt, levels, faults, record (14 figures written to runs/signoff.csv)
    figures: bench_frame_cycles=9.2694e+05 synth_cells=59726 die_area_um2=5.4498e+06
    core_area_um2=5.3487e+06 cell_area_um2=4.7614e+05 wire_length_um=2.0619e+06
    power_mw=109.5 period_ns=13.333 setup_slack_ns=2.0454 hold_slack_ns=0.033771
    SIGNOFF FAIL srp-base (not signed off): 25 passed; failed: routing, antenna, drc,
    electrical

The shift-mode hold and port-skew failures of route run 1 are gone, and so is route run
2's hold miss the other way: the clk_reg chain, sized on the extracted first route, left
the two clocks' register means 0.001 ns apart. The slew failures fell from 15 pins to one.

The 501 met3 areas are one fault of the flow, not of the routing. The detailed-route stage
extracted its last route for the report of the leaves before it saved the database, and
extraction drops the router's patches (the final stage's script notes the same). Route
run 1, which saved before any extraction, passed routing and DRC. The stage now saves first;
it has not been run since.

The mutation check left three survivors, the three that ``runs/mutants.rst`` argues are
equivalent or unobservable; the two that the bench now checks were caught. The bench's runs
took 44 s of RTL simulation in all with the own checks on the same machine, and the command
notes that over 40 s it slows gatesim and mutants. Static drop is 0.04% (0.67 mV) on either
rail with the command's default feed over every met5 strap; with the real supply points of
the chip it would be larger.

Own checks
----------

- Four-state reset check: ``RESET XCHECK PASS (2002 checks, 0 unknown, 0 mismatches)``.
- Scan shift on ``6_final.v``: 4855 of 4855 flops on 8 chains, ``SCAN SHIFT PASS``.
- Floorplan check, final stage: pass, 46.59% (logic 472,080 um2 with the tree, repair
  buffers and diodes), pins and chains as planned.
- Clock check, fast corner with the min SPEF: pass (clk_core skew 0.157 ns, SRAM clock
  pins within 0.05 ns of their registers). Slow corner with the max SPEF, two failures::

      clk_core   4774 registers  min 3.142  mean 3.369  max 3.635  skew 0.493   FAIL
        ungated  4702            min 3.142  mean 3.367  max 3.541  skew 0.400
        lane 0 gated             mean 3.510
        lane 1 gated             mean 3.627, +0.261 ns from the ungated mean  FAIL
        lane 2 gated             mean 3.480
      clk_reg      81 registers  min 3.357  mean 3.369  max 3.377  skew 0.020
      SRAM clk0 pins             -0.112 to +0.194 ns from their registers

The ungated registers now meet the 0.4 ns target and the SRAM pins the 0.4 ns target, but
lane 1's gated branch is 0.26 ns late, which also sets the block's skew. The tree builder
hung lane 1's clock gate one buffer lower than the other two lanes' gates. Moving the gate
one level up was tried in a script and left out, because it launches lane 1's phasor
registers earlier, and the phasor-to-copy paths had only 0.08 ns of hold slack at the fast
corner. It needs a hold repair after the move, which is the next change to the tree.
