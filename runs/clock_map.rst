Clock tree of route run 8 at the slow and fast corners
======================================================

Route run 8 passes the project's clock check at both corners. At ss_100C_1v60 the clk_core
registers spread by 0.375 ns against the 0.4 ns limit, and lane 0's gated branch stands
0.194 ns after the ungated registers against 0.2 ns. We timed every register clock pin of
route run 8's final database in one session per corner, set up as the check does it (that
corner's libraries only, functional mode with scan held off, the run's extracted wires with
max parasitics at ss and min at ff, derates off). The arrivals equal the check's. The map and
the figures below were made by ``scripts/closure/tree_arrivals.tcl`` (one run per corner),
``def_clock_wires.py`` (routed length per layer of each clock net, from the run's DEF) and
``analyze.py``, which joins them. For this tree the map marks the branch buffers discussed
below instead of route run 4's.

.. figure:: clock_map_ss.png

   Clock arrival at every clk_core register clock pin at ss, route run 8, derates off.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - ss min / mean / max (ns)
     - ss skew (ns)
     - ff min / mean / max (ns)
     - ff skew (ns)
   * - clk_core
     - 4,492
     - 3.268 / 3.449 / 3.643
     - 0.375 (10.9% of the mean)
     - 1.231 / 1.296 / 1.357
     - 0.126 (9.7%)
   * - clk_core ungated
     - 4,420
     - 3.268 / 3.447 / 3.608
     - 0.340
     - 1.231 / 1.295 / 1.357
     - 0.126
   * - lane 0 gate
     - 24
     - mean 3.641 (+0.194)
     - 0.004
     - mean 1.329 (+0.034)
     - 0.003
   * - lane 1 gate
     - 24
     - mean 3.602 (+0.156)
     - 0.014
     - mean 1.314 (+0.019)
     - 0.006
   * - lane 2 gate
     - 24
     - mean 3.568 (+0.121)
     - 0.006
     - mean 1.302 (+0.007)
     - 0.003
   * - clk_reg
     - 81
     - 3.498 / 3.507 / 3.519
     - 0.021
     - 1.256 / 1.261 / 1.266
     - 0.011

The gate offsets are taken from the ungated clk_core mean. Every SRAM clk0 pin lies within
0.151 ns of the mean of its registers at ss (u_coarse_power is the farthest, at -0.151 ns),
and the largest insertion delay is 3.643 ns against the 4.5 ns limit.

.. list-table::
   :header-rows: 1

   * - clk_core
     - route run 4
     - route run 7
     - route run 8
   * - ss min / mean / max (ns)
     - 3.210 / 3.459 / 3.687
     - 3.362 / 3.560 / 3.788
     - 3.268 / 3.449 / 3.643
   * - ss skew (ns)
     - 0.477
     - 0.426
     - 0.375
   * - ff skew (ns)
     - 0.174
     - 0.141
     - 0.126
   * - gated branches at ss (ns)
     - +0.121 to +0.202
     - +0.044 to +0.094
     - +0.121 to +0.194

Where the spread comes from
---------------------------

The maximum is set by lane 0's gated branch and the minimum by ``clkbuf_5_25_0``. Against
the ungated mean of 3.447 ns, the late end is 0.196 ns and the early end 0.179 ns. The
margin left to 0.4 ns is 0.025 ns at ss, or 0.060 ns for the ungated registers alone. Lane
0's branch has 6 ps left to its own 0.2 ns limit. At ff the skew has 0.274 ns left, and the
maximum there is ``clkbuf_5_17_0`` rather than lane 0.

The gated paths are almost where they were in route run 7, but the ungated registers now
arrive about 0.11 ns earlier, so the offsets of the gates grew back. Each gated path runs
through five delay buffers, ``clkbuf_0_clk_core``, ``clkbuf_1_1__f_clk_core``, the gate and
two buffers below it, which is 10 cells against 7 to 9 for an ungated register. The routed
trim had already sized all three gates up to sdlclkp_4. Lane 0 is latest because its
registers spread widest (372 um in x, against 336 and 137 um for lanes 1 and 2), so the nets
below its gate are 213 um and 360 to 366 um long, with 178 and 242 um of the latter on met1
and met2. Note that anything that makes the ungated tree faster widens both the skew and
lane 0's offset.

The ungated late end is ``clkbuf_5_17_0`` in the south-east logic, much as in route run 4.
It drives 20 leaf buffers over 869 um of net, nearly all on met3 and met4 (0.334 pF), with a
0.506 ns edge, and takes 0.636 ns itself. Its 260 registers arrive 0.12 to 0.16 ns after
the mean. The electrical repair stage does not copy a branch whose leaves are all late::

    skew: every leaf of clkbuf_5_17_0_clk_core_regs is late, so the branch is left whole

The early end is the seven leaf buffers that ``clkbuf_5_25_0`` drives directly, east of
the pair banks (103 registers at 3.270 to 3.285 ns, 0.16 to 0.18 ns early). The second trim
round put a clkbuf_2 in front of the other six loads of that buffer (``clk_skew_58``, 63,
64 and 72 to 74) and left these seven, and no leaf was reported as held back for hold. So
they were within the trim's 0.12 ns band on the arrivals of that round. We did not find out
what moved them afterwards. The six inputs that moved behind clkbuf_2 cells lighten the net
of ``clkbuf_5_25_0``, which is one candidate. Above them about 20 trimmed leaves sit at
3.32 to 3.33 ns, just inside the same 0.12 ns band.

The trim works on derated arrivals. Its last check on the final tree reads the same spread
5% higher::

    skew: ungated clk_core leaf means from 3.433 to 3.783 ns, register mean 3.614 ns

Copies and branch buffers
-------------------------

The clock-tree stage placed two feeds and three copies for the sinks behind the pair banks::

    cts: clk_side_feed_1 beside clkbuf_3_6_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_1 on clk_side_feed_1_net takes 8 of 11 sinks of clknet_5_26_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro
    cts: clk_side_feed_2 beside clkbuf_3_2_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_2 on clk_side_feed_2_net takes 3 of 8 sinks of clknet_5_10_0_clk_core_regs, u_correlator/u_pair_bank2/u_sram north of the macro
    cts: clk_side_3 on clk_side_feed_2_net takes 4 of 13 sinks of clknet_5_9_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro

The first electrical repair round added one copy::

    skew: clk_clone_1 takes 17 of 19 leaves of clkbuf_5_29_0_clk_core_regs

Loads below count cell inputs without antenna diodes, and the edge is the ss slew at the
driver's output.

.. list-table::
   :header-rows: 1

   * - buffer
     - net (um)
     - loads
     - load (pF)
     - ss edge (ns)
     - registers
     - ss arrival (ns)
   * - clk_side_feed_1
     - 1,261
     - 1
     - 0.216
     - 0.341
     - 93
     - 3.522 to 3.532
   * - clk_side_1
     - 315
     - 8
     - 0.110
     - 0.191
     - 93
     - 3.522 to 3.532
   * - clkbuf_5_26_0
     - 162
     - 3
     - 0.082
     - 0.151
     - 24
     - 3.462 to 3.471
   * - clk_side_feed_2
     - 1,277
     - 2
     - 0.226
     - 0.356
     - 20
     - 3.400 to 3.450
   * - clk_side_2
     - 68
     - 3
     - 0.020
     - 0.070
     - 15
     - 3.400 to 3.428
   * - clk_side_3
     - 30
     - 4
     - 0.026
     - 0.078
     - 5
     - 3.450
   * - clkbuf_3_2_0
     - 667
     - 4
     - 0.168
     - 0.272
     - 362
     - 3.322 to 3.511
   * - clkbuf_5_10_0
     - 210
     - 5
     - 0.070
     - 0.135
     - 35
     - 3.401 to 3.450
   * - clkbuf_5_9_0
     - 279
     - 9
     - 0.085
     - 0.156
     - 85
     - 3.425 to 3.482
   * - clk_clone_1
     - 759
     - 17
     - 0.283
     - 0.435
     - 222
     - 3.493 to 3.527
   * - clkbuf_5_29_0
     - 288
     - 2
     - 0.061
     - 0.122
     - 5
     - 3.474 to 3.481
   * - clkbuf_5_17_0
     - 869
     - 20
     - 0.334
     - 0.506
     - 260
     - 3.567 to 3.608
   * - clkbuf_5_25_0
     - 576
     - 13
     - 0.180
     - 0.289
     - 152
     - 3.268 to 3.479

In route run 4, ``clkbuf_5_26_0`` clocked five leaves north of ``u_pair_bank3`` (93
registers) 0.22 ns after the mean. Those sinks now hang on ``clk_side_1``, whose five leaves
hold 93 registers 0.08 ns after the mean. The feed carries the clock 1,261 um on met3 and
met4 (649 and 611 um) and reaches ``clk_side_1`` with a 0.347 ns edge, and ``clk_side_1``
also drives three SRAM clock buffers.

On ``clk_side_feed_2`` the edge at ``clk_side_2/A`` is 0.362 ns, where route run 7 failed
sign-off with 0.807 ns on the net of ``clkbuf_3_2_0``. That buffer now drives only its four
branch buffers and takes 0.446 ns, against 0.440 ns for its sibling ``clkbuf_3_3_0``. Its
registers arrive from 3.322 to 3.511 ns and hold neither end of the spread.

``clk_clone_1`` stands 28 um from ``clkbuf_5_29_0``, because it is placed at the centre of
the leaves it takes, which lie all round the branch buffer. It therefore splits the load
rather than moving it. Its 222 registers arrive 0.05 to 0.08 ns after the mean.

Slow against fast
-----------------

The ratio of mean insertion delays is 2.66. Per clk_core register, the ss deviation from the
mean is 2.68 times the ff deviation (correlation 0.978), and the residual after scaling by
2.66 is 0.016 ns rms. The ungated registers alone follow it closely (slope 2.64, correlation
0.992, residual -0.027 to +0.036 ns). The gated branches do not. They stand 0.10 to 0.11 ns
later at ss than their ff offsets would give, and most of that is the gate itself. The
sdlclkp_4 takes 0.385 ns at ss and 0.110 ns at ff (3.5 times), while the clock buffers below
the root scale by 2.5 to 2.9. That is why lane 0 is +0.194 ns at ss but +0.034 ns at ff.

Cell delay carries 95% of the ss arrival variance. Over all tree cells, a cell's delay
scales from ff to ss by 2.61 for input edges under 0.15 ns and by 3.08 over 0.5 ns. Since
the limits are the same at both corners, ss is always the binding corner. The 0.4 ns at ss
corresponds to about 0.15 ns at ff.

What was not done
-----------------

The cell-swap what-if of route run 4's map (``scripts/closure/whatif.tcl``) was not run on
this tree. We did not trace what moved the leaves of ``clkbuf_5_25_0`` after the last trim
round.
