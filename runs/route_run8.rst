Route run 8: copies on their own feeds
======================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clone of c7904ac,
whose flow inputs equal those of 760c0f4, RTL of commit e11b8e1. It is the pilot of release
1.1 and the first run in which both revisions pass every sign-off check but ``rebuilt`` and
every own check, the clock check included.

The build folder was route run 7's, at the same path and thread counts, so each stage was
kept or made again by the digest of its inputs. Synthesis to placement are route run 7's
(their inputs did not change). The clock-tree stage to extraction ran in a run of 760c0f4
in that folder, which was stopped during the flow's reports. Its stages were kept here, and
this run made the reports, the estimated clock checks, the views, both sign-off runs, the
own checks and revision B's ECO stage. The release run of the next record rebuilds every
stage from an empty folder.

What changed against route run 7
--------------------------------

In route run 7 the copies behind the pair banks hung on the net of ``clkbuf_3_2_0``, which
then ran round ``u_pair_bank2`` with 0.458 pF of wire, and 12 clock pins went over the slew
limit. In this flow each group of copies hangs on a feed of its own, a copy of the driver one
level up placed beside it, and the routed trim no longer copies a branch whose every leaf is
late::

    cts: clk_side_feed_1 beside clkbuf_3_6_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_1 on clk_side_feed_1_net takes 8 of 11 sinks of clknet_5_26_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro
    cts: clk_side_feed_2 beside clkbuf_3_2_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_2 on clk_side_feed_2_net takes 3 of 8 sinks of clknet_5_10_0_clk_core_regs, u_correlator/u_pair_bank2/u_sram north of the macro
    cts: clk_side_3 on clk_side_feed_2_net takes 4 of 13 sinks of clknet_5_9_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro
    cts: 0 sinks of the copies behind a macro after legalization
    skew: every leaf of clkbuf_5_17_0_clk_core_regs is late, so the branch is left whole

The edge at ``clk_side_2/A`` is now 0.362 ns at ss against route run 7's 0.807 ns, and
``clkbuf_3_2_0`` takes 0.446 ns, as its sibling does (``runs/clock_map.rst``).

Full routes and stage times
---------------------------

``reports/full_routes.txt`` lists one full route (``droute: first route``). Both repair
rounds closed with the incremental route alone::

    elec: round 1: 310 nets routed again
    elec: round 1: incremental route, pass 1, 0 violations on 0 nets
    elec: round 2: 67 nets routed again
    elec: round 2: incremental route, pass 1, 0 violations on 0 nets
    elec: round 3 before, 0 pins over the slew limit, 0 over the capacitance limit

.. list-table::
   :header-rows: 1

   * - stage
     - route run 7 (s)
     - route run 8 (s)
   * - synthesis to placement
     - 985
     - 985 (route run 7's)
   * - clock tree
     - 249
     - 281
   * - global route
     - 388
     - 422
   * - detailed route
     - 2,145 (one full route)
     - 2,461 (one)
   * - electrical repair
     - 2,401
     - 3,021 (three antenna rounds after the first repair round)
   * - base sign-off, and with own checks
     - not compared (the runs differ in what was kept)
     - 2,046 and 2,249
   * - revision B layout, and its sign-off with own checks
     -
     - 989 and 2,427

Slew and capacitance pins at each repair round, from the extracted route: 35, 7 and 0 over
the slew limit, none over the capacitance limit (route run 7: 26 before its second round, 12
of them clock pins).

The clock tree at each stage
----------------------------

The project's clock check on clk_core registers, with placement estimates after the tree
stage, global-route estimates after the global-route stage and extracted wires at the end
(``build/flow/logs/check_clocks_*.log``):

.. list-table::
   :header-rows: 1

   * - stage
     - ss min / mean / max (ns)
     - ss skew, ungated (ns)
     - lane branches at ss (ns)
     - ff skew (ns)
     - SRAM clk0 at ss, worst (ns)
     - result
   * - clock tree
     - 3.603 / 3.783 / 4.034
     - 0.430, 0.315
     - +0.250 (lane 0)
     - 0.123
     - -0.273
     - skew and lane 0 fail at ss
   * - global route
     - 3.427 / 3.620 / 3.891
     - 0.463, 0.341
     - +0.272, +0.227 (lanes 0, 1)
     - 0.137
     - -0.369
     - skew, lanes 0 and 1 fail at ss
   * - final, base revision
     - 3.268 / 3.449 / 3.643
     - 0.375, 0.340
     - +0.194, +0.155, +0.121
     - 0.126
     - -0.151
     - pass at both corners
   * - final, revision B
     - 3.279 / 3.452 / 3.643
     - 0.364, 0.334
     - +0.192, +0.153, +0.119
     - 0.124
     - -0.152
     - pass at both corners

Insertion is 3.643 ns at most against 4.5 ns. The estimates before detailed routing are a
record of the tree's making only. The routed trim sized the three lane gates up to sdlclkp_4,
which took the gated branches from +0.27 ns to under +0.2 ns. The margins left at ss are thin:
0.025 ns on the skew and 6 ps on lane 0's branch (base revision).

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - revision B
   * - sign-off
     - FAIL, 29 passed; ``rebuilt`` only (route run 6's views)
     - FAIL, 29 passed, ``frozen`` among them; ``rebuilt`` only
   * - setup at ss
     - +1.825 ns
     - +1.824 ns
   * - hold at ff
     - +0.069 ns (route runs 5 to 7: +0.064, +0.014, +0.043)
     - +0.070 ns
   * - slew and capacitance
     - 0 pins over at every corner, both modes
     - 0 pins over
   * - static IR drop
     - 0.198% (3.56 mV)
     - 0.198% (3.56 mV)
   * - power on the workload run (estimate)
     - 106.8 mW
     - 106.9 mW
   * - own checks
     - four-state reset (2,002 checks), scan shift (8 chains, 4,573 flops), clock check
       at both corners and floorplan pass
     - four-state reset, scan shift (4,575 flops), clock check at both corners, floorplan
       and macro comparison pass

``rebuilt`` failed in both revisions because the clone held route run 6's views. This run's
views and recorded figures were committed afterwards (203dab1), so a ``make signoff`` of that
commit is to rebuild them exactly.

Loop and accumulate slack at ss, from the flow's final report (revision B from ``make
eco-report`` on its final database):

.. list-table::
   :header-rows: 1

   * - path
     - lanes 0, 1, 2, base (ns)
     - lanes 0, 1, 2, revision B (ns)
   * - loop, phasor to phasor
     - 2.474, 2.921, 3.052
     - 2.474, 2.920, 3.052
   * - accumulate, copy to term
     - 4.454, 4.415, 3.607
     - 4.086, 4.082, 3.297

Leaf sizes
----------

``scripts/closure/leaf_limits.tcl`` counts the registers of every clock leaf on the final
database and the largest distance between two of their cells::

    leaf clkbuf_leaf_11_clk_core_regs: 21 registers, over 20
    leaf_limits: 380 leaves, 1 over 20 registers, 190 over 60.0 um

The clock-tree stage's database gives the same counts, so the later moves did not cause them.
The builder's clustering settings (20 registers, 60 um) are targets that it does not hold.
The median leaf holds 12 registers spread over 60 um, and lane 0's phasor leaves spread over
up to 208 um. With the limits set to 10 registers and 1,000 um the script lists 231 leaves,
as it should. The clock targets pass regardless, and the specification now calls the two
figures targets.

Not checked
-----------

* The stages up to extraction were kept from earlier runs in the same folder, so this run's
  wall time is not a whole run's. The release run measures that.
* Route run 7's ``rebuilt`` failure and this one's are expected and say nothing of the
  views' stability. That is the release run's question.
