Clock tree of route run 11 at the slow and fast corners
=======================================================

Route run 11 is the pilot of release 1.2, built from 4bc8a21 with the flow of 760c0f4 as in
route run 8. Only the SRAM wrappers differ from release 1.1. Every macro's ``clk1`` is tied
high, so the clock-tree stage builds 8 SRAM clock buffers instead of 16::

    cts: 8 SRAM clock pins taken off clk_core

The tree passes the project's clock check at both corners with more margin than route run
8's. At ss_100C_1v60 the clk_core registers spread by 0.328 ns against the 0.4 ns limit,
and the latest gated branch (lane 0) stands 0.070 ns after the ungated registers against
0.2 ns. We timed every register clock pin of route run 11's final database in one OpenROAD run
per corner, set up as the check does it (that corner's libraries only, functional mode with
scan held off, the run's extracted wires with max parasitics at ss and min at ff, derates
off). The figures below were made by ``scripts/closure/tree_arrivals.tcl`` (one run per
corner), ``def_clock_wires.py`` (routed length per layer of each clock net, from
``build/flow/6_final.def``) and ``analyze.py``, which joins them. The arrivals agree to
within 1 ps with ``scripts/check_clocks.tcl`` on the same database, which also gives the
SRAM offsets below.

.. figure:: clock_map_ss.png

   Clock arrival at every clk_core register clock pin at ss, route run 11, derates off.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - ss min / mean / max (ns)
     - ss skew (ns)
     - ff min / mean / max (ns)
     - ff skew (ns)
     - route run 8, ss skew or offset (ns)
   * - clk_core
     - 4,492
     - 3.297 / 3.463 / 3.625
     - 0.328 (9.5% of the mean)
     - 1.242 / 1.298 / 1.361
     - 0.119 (9.2%)
     - 0.375
   * - clk_core ungated
     - 4,420
     - 3.297 / 3.463 / 3.625
     - 0.328
     - 1.242 / 1.298 / 1.361
     - 0.119
     - 0.340
   * - lane 0 gate
     - 24
     - mean 3.533 (+0.070)
     - 0.019
     - mean 1.297 (-0.001)
     - 0.008
     - +0.194
   * - lane 1 gate
     - 24
     - mean 3.503 (+0.040)
     - 0.017
     - mean 1.287 (-0.011)
     - 0.007
     - +0.156
   * - lane 2 gate
     - 24
     - mean 3.444 (-0.019)
     - 0.016
     - mean 1.265 (-0.032)
     - 0.007
     - +0.121
   * - clk_reg
     - 81
     - 3.322 / 3.333 / 3.337
     - 0.015
     - 1.197 / 1.203 / 1.206
     - 0.009
     - 0.021

The gate offsets are taken from the ungated clk_core mean. Both ends of the spread are
ungated registers, so the clk_core and ungated rows are the same. The largest insertion delay
is 3.625 ns against the 4.5 ns limit (3.643 ns in route run 8). The first electrical repair
round took five stages out of the chain ahead of the clk_reg tree::

    skew: clk_reg registers 0.868 ns after the clk_core registers, chain change -5

The clk_reg registers now arrive 0.13 ns before the clk_core mean, which does not matter
because the two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - clk_core
     - route run 4
     - route run 7
     - route run 8
     - route run 11
   * - ss min / mean / max (ns)
     - 3.210 / 3.459 / 3.687
     - 3.362 / 3.560 / 3.788
     - 3.268 / 3.449 / 3.643
     - 3.297 / 3.463 / 3.625
   * - ss skew (ns)
     - 0.477
     - 0.426
     - 0.375
     - 0.328
   * - ff skew (ns)
     - 0.174
     - 0.141
     - 0.126
     - 0.119
   * - gated branches at ss (ns)
     - +0.121 to +0.202
     - +0.044 to +0.094
     - +0.121 to +0.194
     - -0.019 to +0.070

SRAM clock pins
---------------

Each SRAM clk0 pin has one clkbuf_16 of its own (``sram_clkbuf_1`` to ``_8``), and the
repair rounds put clkbuf_2 stages in front of seven of them. In route run 11 every clk0 pin
lies within 0.075 ns of the mean of the registers that feed and read its macro at ss, and
within 0.033 ns at ff. In route run 8 the farthest was ``u_coarse_power`` at -0.151 ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clk0 at ss (ns)
     - register mean at ss (ns)
     - offset at ss (ns)
     - offset at ff (ns)
     - clkbuf_2 stages
   * - u_pair_bank0
     - 3.429
     - 3.457
     - -0.028
     - -0.008
     - 1
   * - u_pair_bank1
     - 3.522
     - 3.451
     - +0.071
     - +0.013
     - 3
   * - u_pair_bank2
     - 3.369
     - 3.443
     - -0.075
     - -0.031
     - 1
   * - u_pair_bank3
     - 3.380
     - 3.424
     - -0.044
     - -0.028
     - 2
   * - u_phase_bank0
     - 3.448
     - 3.404
     - +0.044
     - +0.019
     - 1
   * - u_phase_bank1
     - 3.335
     - 3.404
     - -0.069
     - -0.033
     - 2
   * - u_coarse_power
     - 3.471
     - 3.442
     - +0.029
     - +0.007
     - 1
   * - u_fine_power
     - 3.359
     - 3.433
     - -0.074
     - -0.032
     - 0

Pair bank 1's clock came 0.531 ns early on route run 11's global-route estimates
(``build/flow/logs/check_clocks_groute_slow.log``). The first repair round gave it two
stages (``clk_skew_82`` and ``clk_skew_81``) and the second round a third
(``clk_skew_127``), which leaves it the latest SRAM clock. Its buffer hangs on
``clk_side_1`` behind the pair banks. ``sram_clkbuf_1``, ``_3`` and ``_5`` (pair banks 0
and 2, phase bank 0) share ``clkbuf_5_7_0``, whose net is 1,089 um long.

Where the spread comes from
---------------------------

Against the ungated mean of 3.463 ns, the late end is 0.162 ns and the early end 0.166 ns.
The margin left to 0.4 ns is 0.072 ns at ss, and lane 0 has 0.130 ns left to its own 0.2 ns
limit. At ff the skew has 0.281 ns left, and the same two registers hold the ends there.
Over the leaves, a leaf's mean arrival follows the edge at its input (correlation +0.60) and
not its distance from the clock port (+0.03).

The late end is the two branches below ``clkbuf_3_4_0`` in the southern logic.
``clkbuf_5_18_0`` drives 21 leaf buffers and a dummy load over 878 um of net, nearly all on
met3 and met4 (346 and 441 um, 0.348 pF), with a 0.531 ns edge, and takes 0.650 ns itself.
Its 318 registers arrive 0.11 to 0.16 ns after the mean. Its sibling ``clkbuf_5_17_0``
(22 leaves, 818 um, 0.335 pF, 0.512 ns edge, 0.636 ns) clocks 264 registers 0.10 to 0.14 ns
after the mean. A buffer of the same name held the late end in route run 8, with a similar
net (869 um, 0.334 pF, 0.636 ns). The electrical repair does not copy a branch whose leaves
are all late::

    skew: every leaf of clkbuf_5_17_0_clk_core_regs is late, so the branch is left whole
    skew: every leaf of clkbuf_5_18_0_clk_core_regs is late, so the branch is left whole

The early end is the six leaf buffers that ``clkbuf_5_24_0`` drives directly, south of
``u_pair_bank3`` (x 1,625 to 1,960 um, y 562 to 747 um). Their 97 registers arrive at 3.297
to 3.313 ns, 0.15 to 0.17 ns early. The second repair round put a clkbuf_2 in front of the
other four leaves of that buffer (``clk_skew_107``, 108, 110 and 111) and left these six,
and no leaf was reported as held back for hold. So they were within the trim's 0.12 ns band
on the arrivals of that round. This is the pattern that route run 8 showed on
``clkbuf_5_25_0``, and we again did not trace what moved them afterwards. One candidate is
the lighter net. Each of the four inputs that moved behind a clkbuf_2 went from a clkbuf_16
pin (0.0075 pF at ss) to a clkbuf_2 pin (0.0022 pF), which takes 0.021 pF off a load of
0.186 pF. Pulling these six leaves up by 0.10 ns would bring the skew to 0.291 ns
(``summary.txt``). Next come the 13 untrimmed leaves of ``clkbuf_5_25_0`` (171 registers
at 3.345 to 3.369 ns) and 16 leaves behind two trim buffers of the tree stage, at 3.33 to
3.37 ns.

The trim works on derated arrivals. Its reading before the second round, on the route of the
first, was::

    skew: ungated clk_core leaf means from 3.346 to 3.804 ns, register mean 3.618 ns

The third electrical round, which only counts and reads the tree, ran in route run 8 but not
here. The repair stops after a round that began with no pin over a limit, as the second
round did. There is therefore no trim reading of the final tree.

The gated branches moved from the late end into the body of the spread. The tree stage's
latency balancing put four delay buffers ahead of the gates (``inserted 4 delay buffers`` in
``build/flow/logs/cts.log``), against five in route run 8. Each gated path now runs through
``delaybuf_0`` to ``_3``, ``clkbuf_0_clk_core``, ``clkbuf_1_1__f_clk_core``, the gate and
two buffers below it. That is 9 cells, against 7 to 10 for an ungated register (7 for 2,471
of them). Lane 0 arrives 0.108 ns earlier than in route run 8, while the ungated mean moved
0.016 ns later. No branch came more than 0.12 ns late, so the trim left all three gates at
sdlclkp_1, which takes 0.402 ns at ss. Lane 0 is still the latest lane because its registers
spread widest (397 um in x, against 328 and 164 um for lanes 1 and 2). The two nets below its
gate are 310 and 332 um long, with 242 and 197 um of them on met1 and met2.

Copies and branch buffers
-------------------------

The clock-tree stage placed three feeds and three copies for the sinks behind the pair
banks::

    cts: clk_side_feed_1 beside clkbuf_3_3_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_1 on clk_side_feed_1_net takes 2 of 10 sinks of clknet_5_14_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro
    cts: clk_side_feed_2 beside clkbuf_3_2_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_2 on clk_side_feed_2_net takes 3 of 7 sinks of clknet_5_10_0_clk_core_regs, u_correlator/u_pair_bank2/u_sram north of the macro
    cts: clk_side_feed_3 beside clkbuf_3_6_0_clk_core_regs feeds the copies behind a macro
    cts: clk_side_3 on clk_side_feed_3_net takes 7 of 8 sinks of clknet_5_26_0_clk_core_regs, u_correlator/u_pair_bank3/u_sram north of the macro
    cts: 0 sinks of the copies behind a macro after legalization

The first electrical repair round added one copy::

    skew: clk_clone_1 takes 14 of 17 leaves of clkbuf_5_20_0_clk_core_regs

Loads below count cell inputs without antenna diodes (dummy loads included), and the edge is
the ss slew at the driver's output. All figures are route run 11's.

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
     - 920
     - 1
     - 0.197
     - 0.313
     - 3
     - 3.480
   * - clk_side_1
     - 21
     - 2
     - 0.009
     - 0.055
     - 3
     - 3.480
   * - clkbuf_5_14_0
     - 350
     - 8
     - 0.113
     - 0.194
     - 69
     - 3.441 to 3.500
   * - clk_side_feed_2
     - 1,193
     - 1
     - 0.175
     - 0.284
     - 14
     - 3.490 to 3.499
   * - clk_side_2
     - 111
     - 3
     - 0.027
     - 0.078
     - 14
     - 3.490 to 3.499
   * - clkbuf_5_10_0
     - 173
     - 4
     - 0.054
     - 0.112
     - 34
     - 3.345 to 3.504
   * - clk_side_feed_3
     - 1,259
     - 1
     - 0.213
     - 0.337
     - 95
     - 3.448 to 3.467
   * - clk_side_3
     - 301
     - 7
     - 0.081
     - 0.151
     - 95
     - 3.448 to 3.467
   * - clk_clone_1
     - 704
     - 14
     - 0.262
     - 0.403
     - 196
     - 3.509 to 3.539
   * - clkbuf_5_20_0
     - 247
     - 3
     - 0.057
     - 0.118
     - 16
     - 3.363 to 3.379
   * - clkbuf_5_18_0
     - 878
     - 22
     - 0.348
     - 0.531
     - 318
     - 3.578 to 3.625
   * - clkbuf_5_17_0
     - 818
     - 22
     - 0.335
     - 0.512
     - 264
     - 3.562 to 3.602
   * - clkbuf_5_24_0
     - 580
     - 11
     - 0.186
     - 0.295
     - 134
     - 3.297 to 3.509
   * - clkbuf_5_25_0
     - 617
     - 13
     - 0.223
     - 0.347
     - 171
     - 3.345 to 3.369

In route run 8, ``clk_side_1`` took 8 of 11 sinks of ``clknet_5_26_0`` (93 registers). Here
it takes only a trimmed leaf of 3 registers and the chain to pair bank 1's SRAM clock buffer.
The third feed carries the sinks of ``clknet_5_26_0`` instead. ``clk_side_3`` takes 7 of its
8 sinks, the coarse power SRAM's clock buffer among them, and leaves ``clkbuf_5_26_0`` with
only its dummy load (``clkload18``) on 4 um of net. The six leaves of ``clk_side_3`` hold 95
registers within 0.015 ns of the mean. In route run 4 the leaves of ``clkbuf_5_26_0`` north
of ``u_pair_bank3`` stood 0.22 ns late.

The feeds run 920 to 1,259 um, nearly all on met3 and met4, and reach their copies with
edges of 0.318, 0.288 and 0.343 ns (``clk_side_1/A`` to ``clk_side_3/A``). Route run 8 had
0.362 ns at ``clk_side_2/A``. ``clkbuf_3_2_0`` drives only its four branch buffers and
takes 0.433 ns, against 0.434 ns for its sibling ``clkbuf_3_3_0``.

``clk_clone_1`` stands 36 um from ``clkbuf_5_20_0``, because it is placed at the centre of
the leaves it takes. It therefore splits the load rather than moving it. Its 196 registers
arrive 0.05 to 0.08 ns after the mean, and the three leaves left on ``clkbuf_5_20_0`` (16
registers) arrive 0.08 to 0.10 ns early.

Leaf sizes
----------

``scripts/closure/leaf_limits.tcl`` counts the registers of every clock leaf on the final
database of route run 11 and the largest distance between two of their cells::

    leaf_limits: 381 leaves, 0 over 20 registers, 192 over 60.0 um

Route run 8 had one leaf of 21 registers and 190 of 380 leaves over 60 um. On route run 11's
clock-tree database the script gives 0 and 190. The two that cross 60 um later
(``clkbuf_leaf_178`` and ``clkbuf_leaf_344``) grew from 59.9 um to 60.8 and 60.4 um as their
registers moved in later stages. The median leaf holds 12 registers spread over 60 um, 48
leaves hold exactly 20, and lane 0's two phasor leaves spread over 188 and 201 um.

Slow against fast
-----------------

In route run 11 the ratio of mean insertion delays is 2.67. Per clk_core register, the ss
deviation from the mean is 2.61 times the ff deviation (correlation 0.979), and the residual
after scaling by 2.67 is 0.015 ns rms (-0.032 to +0.076 ns). The ungated registers alone
follow it more closely (slope 2.63, correlation 0.986, residual -0.032 to +0.028 ns, from
``leaves.tsv``). The gated branches stand 0.068 to 0.073 ns later at ss than their ff
offsets would give, and most of that is the gate itself. The sdlclkp_1 takes 0.402 ns at ss
and 0.127 ns at ff (3.2 times), while the clkbuf_16 stages above it scale by 2.6 to 2.7
(the first, driven by the port's edge, by 3.4). That is why lane 0 is +0.070 ns at ss but
-0.001 ns at ff.

Cell delay carries 93% of the ss arrival variance. Over all tree cells, a cell's delay scales
from ff to ss by 2.62 for input edges under 0.15 ns and by 3.10 over 0.5 ns. Since the limits
are the same at both corners, ss is the binding corner, and 0.4 ns there corresponds to about
0.15 ns at ff.

What was not done
-----------------

The map was drawn by ``analyze.py`` as committed, which marks the branch buffers chosen for
route run 8. All of them exist in this tree, but the late end (``clkbuf_5_18_0``, at x 1,659
um and y 398 um) and the early end (``clkbuf_5_24_0``, at x 1,828 um and y 665 um) carry no
mark. The cell-swap what-if of route run 4's map (``scripts/closure/whatif.tcl``) was not run
on this tree. We did not trace what moved the leaves of ``clkbuf_5_24_0`` after the last
trim round. Revision B's tree was not mapped.
