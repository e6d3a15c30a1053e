Route run 9: the release run of release 1.1
===========================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone of
203dab1 with an empty build folder, RTL of commit e11b8e1, flow of 760c0f4. The commit holds
route run 8's views and recorded figures of both revisions, so the run had to rebuild exactly
those. It did, and both revisions are signed off in the run itself.

The verdicts in the run::

    SIGNOFF PASS srp-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS srp-eco: 30 passed; not applicable: lock, levels, faults, record

``rebuilt`` passed 6 of 6 in both, so the views that the run built equal the committed ones.
``record`` wrote the figures of each revision to ``runs/signoff.csv``, which then equalled the
committed file. Every own check passed on both revisions:

.. list-table::
   :header-rows: 1

   * - own check
     - base revision
     - revision B
   * - four-state reset
     - pass, 2,002 checks
     - pass, 2,002 checks
   * - scan shift
     - pass, 8 chains, 4,573 flops
     - pass, 8 chains, 4,575 flops
   * - clock check, ss and ff
     - pass, skew 0.375 and 0.126 ns
     - pass, skew 0.364 and 0.124 ns
   * - floorplan
     - pass
     - pass
   * - macro comparison
     -
     - pass, 8 macros unchanged

Rebuilt against the pilot
-------------------------

Every stage ran from the checkout. We compared it with route run 8, its pilot, as it went.

* The netlist after synthesis and the databases after floorplan, scan, global placement,
  placement and the clock-tree stage are byte-for-byte equal to the pilot's.
* The global-route database differs from the pilot's in 5,417 bytes at a regular 49-byte
  stride, yet the DEF and the route guides written from the two are equal, and so are the
  stage's log and both global-route SPEF files. The differing field is not in the design
  that later stages read, and we did not identify it.
* The detailed-route and electrical repair logs equal the pilot's line for line apart from
  run times, with the same repair rounds, nets routed again and violations.
* The final netlist and the views of the base revision equal the pilot's. The SPEF files
  differ only in their ``*DATE`` line, and the GDS only in the dates of its library and
  structure headers (a record-by-record comparison of the 11,982,542 records).
* The flow's reports and the own clock check at both corners print the same lines as the
  pilot's, and the sign-off figures of the base revision are the same.
* Revision B's netlist, views, recorded figures, own clock check and loop report equal the
  pilot's.

Stage times
-----------

From ``build/flow/logs/times.log`` and ``build/signoff_time.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
   * - synthesis, floorplan, grid and scan
     - 97
   * - global placement and placement
     - 888
   * - clock tree and global route
     - 590
   * - detailed route (the one full route)
     - 2,246
   * - electrical repair, two rounds with incremental routes
     - 3,046
   * - final, GDS and extraction
     - 104
   * - flow and views in all
     - 7,268
   * - base sign-off, and with its own checks
     - 1,937 and 2,146
   * - revision B layout, beside the base sign-off
     - 1,097
   * - revision B sign-off and own checks
     - 2,795
   * - whole ``make signoff``
     - 12,209 (``status 0``)

``reports/full_routes.txt`` lists one full route, the detailed-route stage's first.

The clock tree
--------------

The own clock check on extracted wires, with the estimates of the earlier stages as a record
of the tree's making (``build/flow/logs/check_clocks_*.log``):

.. list-table::
   :header-rows: 1

   * - stage
     - ss min / mean / max (ns)
     - ss skew (ns)
     - lane 0 branch at ss (ns)
     - ff skew (ns)
     - result
   * - clock tree, placement estimates
     - 3.603 / 3.783 / 4.034
     - 0.430
     - +0.250
     - 0.123
     - fails at ss, as expected before the routed trim
   * - global route, its estimates
     - 3.427 / 3.620 / 3.891
     - 0.463
     - +0.272
     - 0.137
     - fails at ss, as expected before the routed trim
   * - final, base revision
     - 3.268 / 3.449 / 3.643
     - 0.375
     - +0.194
     - 0.126
     - pass at both corners
   * - final, revision B
     - 3.279 / 3.452 / 3.643
     - 0.364
     - +0.192
     - 0.124
     - pass at both corners

SRAM clk0 pins lie within 0.151 ns of their registers at ss (revision B 0.152 ns) and the
largest insertion is 3.643 ns. ``runs/clock_map.rst`` maps this tree.

Other results
-------------

From the sign-off runs, and loop and accumulate slack from the flow's final report at ss
(revision B from ``make eco-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - revision B
   * - setup at ss
     - +1.825 ns
     - +1.824 ns
   * - hold at ff
     - +0.069 ns
     - +0.070 ns
   * - slew, capacitance and fanout
     - 0 pins over at every corner in both modes
     - 0 pins over
   * - DRC, LVS, antennas, routing
     - clean, 0 router violations
     - clean, 0 router violations
   * - static IR drop
     - 0.198% (3.56 mV)
     - 0.198% (3.56 mV)
   * - power on the workload run (estimate)
     - 106.8 mW
     - 106.9 mW
   * - loop slack, lanes 0 to 2
     - 2.474, 2.921, 3.052 ns
     - 2.474, 2.920, 3.052 ns
   * - accumulate slack, lanes 0 to 2
     - 4.454, 4.415, 3.607 ns
     - 4.086, 4.082, 3.297 ns

Release runs
------------

``signoff run signoff/srp.toml --release -j 7`` on this run's databases, from a second clone of
203dab1 whose build folder links to this run's, revision B in a patched copy made from that
clone by ``make eco-rtl``:

* base revision: ``SIGNOFF PASS srp-base: 31 passed; not applicable: frozen, levels,
  faults``, with ``rebuilt`` 6 of 6, ``electrical`` 19 of 19 and ``record`` 17 of 17.
* revision B: ``SIGNOFF PASS srp-eco: 31 passed; not applicable: lock, levels, faults``, with
  ``frozen`` 5 of 5, ``rebuilt`` 6 of 6, ``electrical`` 19 of 19 and ``record`` 20 of 20.

No release bar refused either revision. A first ``--release`` run of revision B stopped at
once with ``frozen.start: there is no file ../../flow/6_final.odb``, because the patched copy
lay outside the build folder that the path counts from. It was ended, a link put the base
revision's flow folder at that path, and the run above was started again. It is not counted.

Not checked
-----------

* The lockstep comparisons were not run again, since the RTL has not changed since release
  1.0 (e11b8e1), where they passed.
* The stage times depend on the machine's load. The base revision's sign-off ran beside
  revision B's layout, as ``make signoff`` arranges it.
