Route run 11: pilot of release 1.2, both revisions
==================================================

Route run 11 repeats route run 10, whose revision B results were lost with its machine. It
ran in a fresh clone of 4bc8a21, whose flow inputs equal 407076e's (flow of 760c0f4), with an
empty build folder under ``/var/cache`` on a new machine and 8 threads for every stage. The
parts of ``make signoff`` ran one by one, so that the views and recorded figures were ready
as early as possible:

* ``make flow views`` and then ``make eco-layout eco-views``;
* ``signoff run signoff/srp.toml -j 7 --record`` beside revision B's layout, as
  ``make signoff`` runs it;
* ``make eco-signoff SIGNOFF_FLAGS=--record`` after revision B's views;
* ``make own-checks`` and ``make eco-own-checks`` last.

Every figure of the base revision that route run 10 gave came out the same here: setup,
hold, the clock check at every stage, the loop slack, the repair rounds and the power to the
microwatt. The flow therefore repeats at a fixed thread count on another machine.

Verdicts
--------

::

    SIGNOFF FAIL srp-base (not signed off): 28 passed; failed: rebuilt, goals; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL srp-eco (not signed off): 28 passed; failed: rebuilt, goals; not applicable: lock, levels, faults, record

In both revisions ``rebuilt`` failed on the three Liberty views only, which differ from
release 1.1's by the new tree's clock arrivals. The LEF and both SDC files are equal to
release 1.1's. ``goals`` passed the budget (``power_mw 92.037 (at most 96)`` in the base
revision, ``power_mw 92.080`` in revision B) and failed only on its own pending row, which the
command asks to remove once nothing fails under it. Every other check passed. ``record``
wrote the figures of each revision to ``runs/signoff.csv`` and compared none.

Power
-----

From the sign-off runs' ``power/instances.tsv``, summed by ``scripts/power/breakdown.py``
(mW):

.. list-table::
   :header-rows: 1

   * - group
     - route run 9, base
     - route run 11, base
     - route run 11, revision B
   * - SRAM macros (Liberty)
     - 29.364
     - 14.751
     - 14.751
   * - SRAM allowance, 8 x 5 mW
     - 40.000
     - 40.000
     - 40.000
   * - clock buffers
     - 15.387
     - 15.358
     - 15.364
   * - clock gates
     - 0.025
     - 0.017
     - 0.017
   * - flops
     - 14.765
     - 14.790
     - 14.798
   * - logic
     - 7.307
     - 7.120
     - 7.149
   * - total (``power_mw``)
     - 106.847
     - 92.037
     - 92.080
   * - clock / sequential / combinational / macro groups
     - 16.139 / 14.765 / 6.579 / 69.364
     - 16.001 / 14.790 / 6.494 / 54.751
     - 16.007 / 14.798 / 6.523 / 54.751
   * - internal / switching / leakage
     - not recorded
     - 38.899 / 13.020 / 0.118
     - 38.925 / 13.037 / 0.118

The macros' power fell by 14.613 mW, the eight ``clk1`` pins' share in the Liberty view.
The rest moved by under 0.2 mW each way with the new placement and tree. The figures rest on
the SRAMs' typical-only view, which charges each clock transition whatever the select
(power round 1 record), so they are the sign-off model's estimates.

The clock tree
--------------

The own clock check at ss on the estimates of the clock-tree and global-route stages
(``make clock-estimates``, part of ``make flow``) and on the extracted final route:

.. list-table::
   :header-rows: 1

   * - stage
     - ss skew (ns)
     - gated branches at ss, lanes 0 to 2 (ns)
     - worst SRAM clk0 at ss (ns)
     - ff skew (ns)
     - result
   * - clock tree, placement estimates
     - 0.324
     - -0.010, -0.044, -0.093
     - -0.426 (pair bank 1)
     - 0.153
     - 1 failure at ss
   * - global route, its estimates
     - 0.281
     - +0.104, +0.082, +0.012
     - -0.531 (pair bank 1)
     - 0.117
     - 1 failure at ss
   * - final, extracted, base revision
     - 0.328
     - +0.070, +0.040, -0.019
     - -0.075 (pair bank 2)
     - 0.119
     - pass at both corners
   * - final, extracted, revision B
     - 0.326
     - +0.068, +0.039, -0.020
     - 14.751_CLK
     - 0.119
     - pass at both corners

Pair bank 1's SRAM clock is the only miss on the estimates. The electrical repair rounds gave
its buffer three clkbuf_2 stages on the extracted route, and it came out 0.071 ns late. The
clock map of this tree is in ``runs/clock_map.rst``.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - route run 9, base
     - route run 11, base
     - route run 11, revision B
   * - setup at ss, func / shift
     - +1.825 ns / not recorded
     - +2.019 / +14.373 ns
     - +2.018 / +14.374 ns
   * - hold at ff, both modes
     - +0.069 ns
     - +0.069 ns
     - +0.070 ns
   * - slew, capacitance and fanout
     - 0 pins over
     - 0 pins over (``electrical`` 19 of 19)
     - 0 pins over (``electrical`` 19 of 19)
   * - DRC, LVS, antennas, routing
     - clean, 0 router violations
     - clean, 0 router violations
     - clean, 0 router violations
   * - static IR drop
     - 0.198%
     - 0.160% (2.88 mV)
     - 0.160% (2.88 mV)
   * - cell area, placed cells
     - 437,500 um2
     - 437,879 um2, 66,521
     - 438,815 um2, 66,651
   * - loop slack, lanes 0 to 2
     - 2.474, 2.921, 3.052 ns
     - 2.982, 2.693, 3.055 ns
     - 2.981, 2.693, 3.055 ns
   * - accumulate slack, lanes 0 to 2
     - 4.454, 4.415, 3.607 ns
     - 4.076, 3.956, 3.823 ns
     - 3.607, 3.630, 3.474 ns
   * - full routes
     - 1
     - 1 (``droute: first route``)
     - none (ECO routes)

The electrical repair found 27 slew pins before its first round and none before its second
(route run 9: 35 and 7). It placed 102 and 38 cells, and both incremental routes ended with
0 violations::

    elec: round 1, 56 cells resized, 102 added
    elec: round 1: incremental route, pass 1, 0 violations on 0 nets
    elec: round 2, 6 drivers sized, 6 cells resized, 38 added
    elec: round 2: incremental route, pass 1, 0 violations on 0 nets

Revision B's ECO stage placed its cells on this run's base database::

    eco: 3 lanes, 63 term gates
    eco: 100 cells added, 16 of them repeaters, 4 taps
    eco: 12 cells resized, worst estimated slew 0.412 ns on the net of eco_term_cut_gate

That is one cell more than in route run 9 (99), within the 300-cell bound. The sign-off
command counts 100 cells added and none resized or removed (the ECO sized only its own new
cells), and ``frozen`` passed 5 of 5.

Own checks
----------

Run after the sign-offs, with 4 threads (``make own-checks`` and ``make eco-own-checks``),
in 276 s and 313 s:

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - revision B
   * - four-state reset (``make xcheck``)
     - ``RESET XCHECK PASS (2002 checks, 0 unknown, 0 mismatches)``
     - the same
   * - scan shift (``make scan-shift``)
     - ``SCAN SHIFT PASS: 8 chains, 4573 flops``
     - ``SCAN SHIFT PASS: 8 chains, 4575 flops``
   * - clock check at both corners (``make check-clocks``)
     - ``check_clocks: 0 failures`` at ss and ff
     - the same
   * - floorplan check on the final database, port-1 rule included
     - ``check_floorplan: pass``
     - ``check_floorplan: pass``
   * - macros of revision B against the base
     - not applicable
     - ``ECO MACROS PASS: 8 macros unchanged``

Stage times
-----------

With 8 threads. The base sign-off ran beside revision B's layout, and revision B's
sign-off after it:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
   * - synthesis, floorplan, grid and scan
     - 128
   * - global placement and placement
     - 1,090
   * - clock tree and global route
     - 723
   * - detailed route (the one full route)
     - 2,452
   * - electrical repair, two rounds with incremental routes
     - 1,656
   * - final, GDS and extraction
     - 126
   * - flow and views in all
     - 6,482
   * - revision B layout and views
     - 1,392
   * - base sign-off
     - 2,531
   * - revision B sign-off
     - 3,209

Not checked
-----------

* The stage times are not comparable with route run 9's. Two CI runs shared the machine from
  global placement to the start of the detailed route.
