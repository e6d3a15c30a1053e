Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), with placement parasitics and ideal clocks unless the stage says
otherwise. Area is the standard-cell design area that OpenROAD reports after the stage.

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
