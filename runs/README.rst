Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), with placement parasitics and ideal clocks unless the stage says
otherwise. Area is the standard-cell design area that OpenROAD reports after the stage.
For a routed run, slack is the sign-off command's, with extracted parasitics, and DRC is
its klayout deck run. ``signoff.csv`` holds the main figures of route run 11's sign-off runs
(release 1.2), written by ``signoff run signoff/srp.toml --record``. Route run 12, the release
run, matched them. Release 1.1's figures came from route run 8 and were matched by route run 9.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - placement 1
     - c8d0b30 with the final peak search, ``LANES`` = 4
     - detailed placement
     - +1.341
     - 0
     - +0.141
     - not routed
     - not run
     - 2,585,927 um2, 47%
     - place_run1.rst
   * - placement 2
     - 953b65b, ``LANES`` = 3
     - global placement (failed, GPL-0301)
     -
     -
     -
     -
     -
     -
     - place_run4.rst
   * - placement 3
     - 953b65b, ``LANES`` = 3
     - detailed placement
     - +2.270
     - 0
     - +0.145
     - not routed
     - not run
     - 2,485,746 um2, 46%
     - place_run3.rst
   * - placement 4
     - 953b65b, ``LANES`` = 3
     - global placement, correlator fenced (detailed placement failed, DPL-0036)
     - -9.523
     -
     - +0.077
     -
     -
     -
     - place_run4.rst
   * - global route 3
     - placement 3
     - global route
     - (as placement 3)
     -
     -
     - 0 on every layer
     - not run
     - 13.07% of the routing resource
     - place_run3.rst
   * - loop round 1
     - 2efba50
     - synthesis of the lane
     - loop +2.131
     -
     -
     -
     -
     - 7,691 cells a lane
     - loop_round1.rst
   * - route 1
     - 953b65b, flow of 175af22
     - GDS and the whole sign-off run, both modes
     - +1.967 (func)
     - 0
     - -1.852 (shift, ss); func met
     - 0 on every layer
     - pass; 38 antenna nets, 15 slew pins
     - 440,350 um2 of cells, 5.45 mm2 die
     - route_run1.rst
   * - route 2
     - 953b65b, flow of f454587
     - GDS and final reports; sign-off run stopped at its start
     - +2.066 (func)
     - 0
     - -0.510 (shift, ss); func +0.033
     - 0 on every layer
     - not run; 14 antenna nets
     - 5.45 mm2 die
     - route_run2.rst
   * - route 3
     - 953b65b, flow of 62b6ca7
     - GDS and the whole sign-off run, both modes
     - +2.045 (both modes)
     - 0
     - +0.034 (both modes)
     - 0 on every layer
     - 501 m3.6 min-area; 16 antenna nets, 1 slew pin
     - 476,139 um2 of cells, 5.45 mm2 die
     - route_run3.rst
   * - revision B RTL
     - 953b65b with ``eco/low_cut.patch``
     - synthesis, lockstep and case runs
     -
     -
     -
     - not placed
     - not run
     - 59,691 cells (base 59,734), 4,857 flops (base 4,855)
     - eco_rtl.rst
   * - placement 5
     - e11b8e1 (report timing of ef742d0), ``LANES`` = 3
     - detailed placement
     - +2.585
     - 0
     - +0.139
     - not routed
     - not run
     - 2,484,327 um2, 47%
     - place_run5.rst
   * - revision B bench
     - e11b8e1 with ``eco/low_cut.patch`` and ``eco/low_cut_bench.patch``
     - sign-off design, bench and mutants in the patched copy
     -
     -
     -
     - not placed
     - not run
     -
     - eco_bench.rst
   * - placement 6a
     - 953b65b, flow of 7c81fd4, lane regions in the canyon
     - global placement (failed, GPL-0305)
     -
     -
     -
     - not routed
     - not run
     -
     - place_run6.rst
   * - placement 6b
     - 953b65b, lanes mapped into the canyon
     - clock tree (stopped)
     - -14.576
     - -610.452
     - -0.546
     - not routed
     - not run
     -
     - place_run6.rst
   * - placement 7
     - 953b65b, floorplan without the canyon
     - clock tree; global route stopped after 42 minutes of repair
     - +1.863
     - 0
     - +0.071
     - 0 (12.78%, review reading's own route)
     - not run
     -
     - place_run6.rst
   * - route 4, attempts 1 and 2
     - e11b8e1, redrawn floorplan
     - global route (repair crashed, signal 11)
     -
     -
     -
     -
     - not run
     -
     - route_run4.rst
   * - route 4
     - e11b8e1, flow of 46a8f8a
     - GDS and the whole sign-off run, both modes
     - +1.856 (both modes)
     - 0
     - +0.049 (both modes)
     - 0 on every layer (12.89%)
     - 0 router and DRC violations, 0 antenna nets; 195 slew pins
     - 435,282 um2 of cells, 5.45 mm2 die
     - route_run4.rst
   * - revision B run 1
     - e11b8e1 with ``eco/low_cut.patch``, ECO stage of e54f819 on route run 4
     - ECO layout, GDS, views and the whole sign-off run of ``srp-eco``
     - +1.856 (both modes)
     - 0
     - +0.052 (both modes)
     - incremental, 222 nets rerouted
     - 0 router and DRC violations, 0 antenna nets; 205 slew pins
     - 99 cells added, none moved
     - eco_run1.rst
   * - closure 1, trials 1a and 1b
     - e11b8e1, route run 4's database
     - electrical repair, incremental route (stopped at 1,064 and 1,309 violations)
     -
     -
     -
     -
     - not run
     -
     - closure_run1.rst
   * - closure 1, trial 1c
     - e11b8e1, route run 4's database
     - electrical repair and first clock trim, two full routes, stopped in round 3
     - not read
     -
     - not read
     - routed clean each round
     - not run; 18 slew pins before round 3; own clock check 0.467 ns at ss
     -
     - closure_run1.rst
   * - route 5
     - e11b8e1, flow of 3ca4def
     - GDS and the whole sign-off run, both modes, with revision B in the same ``make signoff``
     - +1.865 (both modes)
     - 0
     - +0.064 (both modes)
     - 0 on every layer (12.89%)
     - 0 router and DRC violations, 0 antenna nets; 12 slew pins
     - 436,882 um2 of cells, 5.45 mm2 die
     - route_run5.rst
   * - revision B run 2
     - e11b8e1 with ``eco/low_cut.patch``, ECO stage of a9e8743 on route run 5
     - ECO layout, GDS, views and the whole sign-off run of ``srp-eco`` (SIGNOFF OPEN)
     - +1.858 (both modes)
     - 0
     - +0.065 (both modes)
     - incremental
     - 0 router and DRC violations, 0 antenna nets; 26 slew pins
     - 99 cells added, none moved
     - route_run5.rst
   * - closure 2
     - e11b8e1, clock-tree database rebuilt as route run 5's, flow of 8241bf7
     - global route with electrical repair on global-route parasitics
     - +1.406 (global-route parasitics)
     - 0
     - +0.065
     - 0 on every layer (12.89% usage); the incremental routes wrote no congestion report
     - not run; slew pins on global-route parasitics 61 before the repair, 0 after
     - 48 buffers added, 294 cells resized
     - closure_run2.rst
   * - route 6
     - e11b8e1, flow of 8241bf7
     - GDS and the whole sign-off run, both modes, with revision B in the same ``make signoff``
     - +1.800 (both modes)
     - 0
     - +0.014 (both modes)
     - 0 on every layer (12.89%)
     - 0 router and DRC violations, 0 antenna nets; 0 slew pins
     - 437,749 um2 of cells, 5.45 mm2 die
     - route_run6.rst
   * - revision B run 3
     - e11b8e1 with ``eco/low_cut.patch``, ECO stage of 8241bf7 on route run 6, in the same ``make signoff``
     - ECO layout, GDS, views and the whole sign-off run of ``srp-eco``
     - +1.802 (both modes)
     - 0
     - +0.010 (both modes)
     - incremental
     - 0 router and DRC violations, 0 antenna nets; 0 slew pins
     - 99 cells added, none moved; 10 of them sized up
     - route_run6.rst
   * - route 7
     - e11b8e1, flow of 789eb38 (tree split by macro side, one full route)
     - GDS and the whole sign-off run of both revisions in one ``make signoff`` (pilot), with
       one full route; own clock check 0.426 ns at ss (route run 6 0.758 ns); not released
     - +1.754 (both modes)
     - 0
     - +0.043 (both modes)
     - not read for this run
     - 0 router and DRC violations, LVS passes; 12 clock pins over the slew limit (0.81 ns)
     - 437,920 um2 of cells, 5.45 mm2 die
     - route_run7.rst
   * - route 8
     - e11b8e1, flow of 760c0f4 (copies on their own feeds)
     - GDS and the whole sign-off run of both revisions in one ``make signoff`` (pilot of
       release 1.1); one full route; own clock check 0.375 ns at ss, pass at both corners in
       both revisions; sign-off failed only ``rebuilt`` (older views)
     - +1.825 (both modes)
     - 0
     - +0.069 (both modes)
     - not read for this run
     - 0 router and DRC violations, 0 antenna nets, LVS passes; 0 slew pins
     - 437,500 um2 of cells, 5.45 mm2 die
     - route_run8.rst
   * - route 9
     - e11b8e1, flow of 760c0f4, commit 203dab1 (release 1.1)
     - GDS and the whole sign-off run of both revisions in one ``make signoff`` from an empty
       build folder; SIGNOFF PASS for both, every own check passes, clock check 0.375 ns at
       ss; equal to route run 8 in every figure
     - +1.825 (both modes)
     - 0
     - +0.069 (both modes)
     - not read for this run
     - 0 router and DRC violations, 0 antenna nets, LVS passes; 0 slew pins
     - 437,500 um2 of cells, 5.45 mm2 die
     - route_run9.rst
   * - route 10
     - 407076e (port-1 clocks held high), flow of 760c0f4
     - GDS and the base revision's sign-off in one ``make signoff`` (first pilot of release
       1.2); one full route; power 92.037 mW (base); own checks pass in the base revision;
       sign-off failed only ``rebuilt`` (older views) and the power goal's pending row. The
       machine was shut down during revision B's sign-off, and its results, views and
       recorded figures were lost
     - +2.019 (both modes)
     - 0
     - +0.069 (both modes)
     - 0 at global route
     - 0 router and DRC violations, 0 antenna nets, LVS passes; 0 slew pins
     - 437,879 um2 of cells, 5.45 mm2 die
     - route_run10.rst
   * - route 11
     - 4bc8a21 (flow inputs of 407076e), flow of 760c0f4
     - GDS, views and the sign-off run of both revisions, part by part (second pilot of release
       1.2, on a new machine); one full route; power 92.037 mW (base) and 92.080 mW
       (revision B); every base figure equal to route run 10's; own checks pass in both
       revisions; sign-off failed only ``rebuilt`` (older views) and the power goal's pending
       row in both
     - +2.019 (base), +2.018 (revision B)
     - 0
     - +0.069 (base), +0.070 (revision B)
     - 0 at global route
     - 0 router and DRC violations, 0 antenna nets, LVS passes; 0 slew pins
     - 437,879 um2 of cells (revision B 438,815), 5.45 mm2 die
     - route_run11.rst
   * - route 12
     - f46f174 (release 1.2), RTL of 407076e, flow of 760c0f4
     - GDS and the whole sign-off run of both revisions with the release bars in one ``make
       signoff`` from an empty build folder (release run of release 1.2); one full route;
       power 92.037 mW (base) and 92.080 mW (revision B); SIGNOFF PASS in both, every own
       check passes, every figure equal to route run 11's
     - +2.019 (base), +2.018 (revision B)
     - 0
     - +0.069 (base), +0.070 (revision B)
     - 0 at global route
     - 0 router and DRC violations, 0 antenna nets, LVS passes; 0 slew pins
     - 437,879 um2 of cells (revision B 438,815), 5.45 mm2 die
     - route_run12.rst
