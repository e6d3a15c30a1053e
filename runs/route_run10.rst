Route run 10: pilot of release 1.2
==================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a clone of 407076e, the
RTL whose memory wrappers hold each macro's ``clk1`` high (power round 1, measure A), with
the flow of 760c0f4 unchanged. Its stages up to global route were kept, by their input
digests, from a ``make groute`` of the same inputs at the same thread count in the same
folder. The run is the pilot of release 1.2, so its views are new and ``rebuilt`` was bound
to fail.

The machine was shut down while revision B's sign-off ran, and the build folder, under
``/var/cache``, went with it. The base revision's verdict, figures and own checks had been read
from the run's logs before that and are given here. Revision B's verdict and figures, the
run's ``runs/signoff.csv`` and its Liberty views were lost, so the run cannot serve as the
source of release 1.2's committed views and recorded figures. Route run 11 repeats it.

The workload power fell from 106.847 mW to 92.037 mW in the base revision, under the
96.0 mW budget, and every other target of release 1.1 that its base sign-off and own checks
judge holds, with more margin on the clock tree than before.

Verdicts
--------

::

    SIGNOFF FAIL srp-base (not signed off): 28 passed; failed: rebuilt, goals; not applicable: frozen, levels, faults, record

Revision B: no verdict (lost with the machine).

``rebuilt`` failed on the three Liberty views, which differ from release 1.1's by the new
tree's clock arrivals (``srp/clk_core/timing/cell_rise/values (2.42306 against 2.66723)`` at
ss, and 589 more entries). The LEF and both SDC files are equal. ``goals`` passed the new
budget (``power_mw pass 92.037 (at most 96)``) and failed only its own pending row, which the
command asks to remove once nothing fails under it (``nothing fails under the pending row
srp:goals:power_mw: remove the row``). Every other check passed.

Power
-----

From the sign-off runs' ``power/instances.tsv``, summed by ``scripts/power/breakdown.py``:

.. list-table::
   :header-rows: 1

   * - group
     - route run 9
     - route run 10
   * - SRAM macros (Liberty)
     - 29.364
     - 14.751
   * - SRAM allowance, 8 x 5 mW
     - 40.000
     - 40.000
   * - clock buffers
     - 15.387
     - 15.358
   * - clock gates
     - 0.025
     - 0.017
   * - flops
     - 14.765
     - 14.790
   * - logic
     - 7.307
     - 7.120
   * - total (``power_mw``), base revision
     - 106.847
     - 92.037
   * - clock / sequential / combinational / macro groups, base
     - 16.139 / 14.765 / 6.579 / 69.364
     - 16.001 / 14.790 / 6.494 / 54.751

The macros' power fell by 14.613 mW, the eight ``clk1`` pins' share in the Liberty view. The
rest moved by under 0.2 mW each way with the new placement and tree.

The figures rest on the SRAMs' typical-only view, which charges each clock transition
whatever the select (power round 1 record). They are the sign-off model's figures.

Global route and the go decision
--------------------------------

At global route the stage reported setup +1.331 ns and hold +0.069 ns on its estimates
(route run 9: +1.459 and +0.071), no overflow, and 47% utilization after the tree, as in
route run 9. The own clock check on the estimates:

.. list-table::
   :header-rows: 1

   * - stage
     - ss skew (ns)
     - gated branches at ss, lanes 0 to 2 (ns)
     - worst SRAM clk0 at ss (ns)
     - ff skew (ns)
   * - clock tree, placement estimates
     - 0.324
     - -0.010, -0.044, -0.093
     - -0.426 (pair bank 1)
     - 0.153
   * - global route, its estimates
     - 0.281
     - +0.104, +0.082, +0.012
     - -0.531 (pair bank 1)
     - 0.117
   * - final, extracted, base revision
     - 0.328
     - +0.070, +0.040, -0.019
     - +0.071 (pair bank 1), every SRAM within 0.075
     - 0.119

Route run 9 missed the skew and two gated branches at the same stages (0.463 ns, +0.272 and
+0.227 ns at global route) and met them after the repair rounds. Here skew and branches were
met from the tree stage on, and only pair bank 1's SRAM clock came early, by 0.531 ns
against 0.4. The first electrical repair round gives an SRAM clock buffer that is more than
0.3 ns early two clkbuf_2 stages, and on the extracted route that clock came out 0.071 ns
late. The plan's rule for the pilot, as first written, asked for all three clock targets at
global route. It was restated before the pilot to accept a miss that the repair rounds are
built to correct (an early leaf or SRAM clock), since route run 9's own global-route check
would have failed the first wording.

The project's power estimate (``scripts/power/estimate.sh``) on route run 9's global-route
database gave 108.488 mW against route run 9's sign-off 106.847 mW, so the estimate at
global route reads 1.64 mW high. On route run 10's global-route database it gave
93.546 mW, which corrects to 91.9 mW. The pilot was started before this
estimate had finished: the run of the estimate took about 55 minutes, and the first attempt on
route run 10's database started over when its script was edited while it ran. The go
decision therefore rested on setup, hold, overflow, the clock check above and the
arithmetic of the plan (the 14.61 mW of the ``clk1`` pins is fixed by the Liberty view and the
clock's toggle rate). The estimate agreed with the sign-off figure afterwards.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - route run 9, base
     - route run 10, base
   * - setup at ss
     - +1.825 ns
     - +2.019 ns
   * - hold at ff
     - +0.069 ns
     - +0.069 ns
   * - slew, capacitance and fanout
     - 0 pins over
     - 0 pins over (``electrical`` 19 of 19)
   * - DRC, LVS, antennas, routing
     - clean, 0 router violations
     - clean, 0 router violations
   * - static IR drop
     - 0.198%
     - 0.160%
   * - insertion at ss, largest
     - 3.643 ns
     - 3.625 ns
   * - loop slack, lanes 0 to 2
     - 2.474, 2.921, 3.052 ns
     - 2.982, 2.693, 3.055 ns
   * - accumulate slack, lanes 0 to 2
     - 4.454, 4.415, 3.607 ns
     - 4.076, 3.956, 3.823 ns
   * - full routes
     - 1
     - 1 (``droute: first route``)

The electrical repair found 27 slew pins before its first round and none before its second
(route run 9: 35 and 7), placed 102 and 38 cells, and both incremental routes ended with 0
violations. It took 1,503 s (route run 9: 3,046 s).

Own checks
----------

On the base revision's final layout, run by ``make own-checks`` beside revision B's layout:

* ``make xcheck``: pass, no control output unknown after reset.
* ``make scan-shift``: pass, 8 chains, 4,573 flops, three patterns through each.
* ``make check-clocks``: 0 failures at both corners (figures in the clock table above).
* ``make check-floorplan`` on the final database: pass, the port-1 rule included.

Revision B's own checks had not run when the machine was shut down.

Stage times
-----------

From the stage logs; the stages up to global route ran in the ``make groute`` before the
pilot, with 8 threads:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
   * - synthesis to global placement
     - 982
   * - placement
     - 49
   * - clock tree
     - 246
   * - global route
     - 375
   * - detailed route (the one full route)
     - 2,328
   * - electrical repair, two rounds with incremental routes
     - 1,503
   * - final, GDS and extraction
     - about 100
   * - base sign-off, and with its own checks
     - 2,292 and 2,500

Not checked
-----------

* Revision B: its ECO stage ran, but its verdict, figures and own checks were lost before
  they were read.

* The own power estimate was not used for the go decision (see above).
* A failure of the stage digests cost half an hour before the pilot: ``make clock-estimates``
  was first called with 4 threads, and since the thread count is one of the stages' inputs it
  rebuilt every stage from synthesis. The stages were then built again with 8 threads.
