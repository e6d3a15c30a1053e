Route run 12: the release run of release 1.2
============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` in a fresh clone of
f46f174 with an empty build folder under ``/var/cache``, RTL of commit 407076e, flow of
760c0f4. The commit holds route run 11's views and recorded figures of both revisions, so the
run had to rebuild exactly those. Both revisions were signed off under the release bars in
the run itself, so its verdicts are the release verdicts, and every own check ran after them.

The verdicts in the run::

    SIGNOFF PASS srp-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS srp-eco: 31 passed; not applicable: lock, levels, faults

``make signoff`` ended with ``status 0``. ``rebuilt`` passed 6 of 6 in both revisions, so
the views that the run built equal the committed ones. ``record`` compared the main figures
with ``runs/signoff.csv`` (17 of 17 in the base revision, 20 of 20 in revision B), and
``goals`` passed the power budget in both (``power_mw`` 92.037 and 92.080 mW against at most
96.0). ``signoff/pending`` lists nothing. ``frozen`` passed 5 of 5 in revision B. Its
``lock`` check is not applicable, because the patched copy lies inside the build folder,
where no locked limits are reachable, as in route run 9. Every own check passed on both
revisions:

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
     - pass, skew 0.328 and 0.119 ns
     - pass, skew 0.326 and 0.119 ns
   * - floorplan, port-1 rule included
     - pass
     - pass
   * - macro comparison
     - not applicable
     - pass, 8 macros unchanged

Rebuilt against the pilot
-------------------------

Every stage ran from the checkout. We compared it with route run 11, its pilot:

* The netlist after synthesis, the final DEF and netlist of the base revision are
  byte-for-byte equal to the pilot's, and so are the three SPEF files apart from their
  ``*DATE`` line.
* The detailed-route and electrical repair logs equal the pilot's line for line apart from
  run times, with the same repair rounds, nets routed again and violations.
* The flow's final reports in both modes at both corners and the own clock check on the
  clock-tree and global-route estimates print the same lines as the pilot's.
* The routed layout picture (``doc/layout.png``, drawn from this run's GDS) equals the one
  drawn from the pilot's GDS.
* The views of both revisions equal the pilot's and so the committed ones, and revision B's
  final DEF and netlist and the ECO stage's own lines equal the pilot's.
* The base revision's sign-off gave the same figures as the pilot's, every one of them but
  the bench's run time (``rtl_simulation_s``). Revision B's sign-off figures equal the pilot's in the same way.

Since the final database is the pilot's, the clock map of route run 11
(``runs/clock_map.rst``) and the loop record's routed slack are this run's too.

Stage times
-----------

From ``build/flow/logs/times.log`` and ``build/signoff_time.txt``, with 8 threads:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
   * - synthesis, floorplan, grid and scan
     - 139
   * - global placement and placement
     - 1,284
   * - clock tree and global route
     - 842
   * - detailed route (the one full route)
     - 2,957
   * - electrical repair, two rounds with incremental routes
     - 1,447
   * - final, GDS and extraction
     - 81
   * - flow and views in all
     - 6,966
   * - base sign-off, and with its own checks
     - 2,340 and 2,517
   * - revision B layout, beside the base sign-off
     - 1,003
   * - revision B sign-off and own checks
     - 2,719
   * - whole ``make signoff``
     - 12,202 (``status 0``)

A CI run shared the machine from global placement to global route, and two lockstep
comparisons the first minutes of the detailed route. The detailed route took 505 s longer
than the pilot's for the same result, and we did not find out why.

Not checked
-----------

* Revision B's ``lock`` check had nothing to compare (above). The base revision's compared
  the locked files.
* The mutant survivors are the three of release 1.1 (``coarse_done`` in the clear of
  ``list_max``, ``state == TALK_MISS`` for ``report_frame`` and ``stage_valid`` never reset,
  ``runs/mutants.rst``). The RTL change adds no logic.
* The sign-off command notes that the bench's RTL runs took 44 s, over the 40 s that it
  counts as slow for gate-level simulation and mutants.
* The project's own power estimate was not run on this run's databases, since the sign-off
  power equals the pilot's.
* The power figures rest on the SRAMs' typical-only view, and are the sign-off model's
  estimates (power round 1 record).
