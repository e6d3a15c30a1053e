Closure run 2: electrical repair on global-route parasitics
===========================================================

The slew misses of route runs 4 and 5 are repeater hops that placement split at 500 um of
straight line and that the router then takes round a pair bank (``slew_classes.rst``). No
repair saw the detour before extraction: the clock-tree stage repairs on placement
estimates, and the global-route stage had no electrical repair. This trial adds one there
(``flow/groute.tcl``): after the global route, ``estimate_parasitics -global_routing``, then
``repair_design -slew_margin 20 -cap_margin 20`` inside an incremental global route, with
``detailed_placement`` for the changed cells. It is the fourth attempt at the slew class,
after the repair at half the limits at global route (crashed), the electrical repair on the
extracted route with incremental rerouting (``closure_run1.rst``) and the same repair with
full routes (``route_run5.rst``).

Database
--------

The machine's build folders had been emptied, so route run 5's clock-tree database was
built again: ``make cts NUM_CORES=8`` in a fresh clone of 2602b51, whose stages up to the
clock tree have the same inputs as route run 5's, at the same thread count. The trial then
ran the new global-route stage on it (``make groute NUM_CORES=8``, flow of 8241bf7).

Result
------

Figures from the stage's own reports: OpenROAD at both corners with global-route
parasitics, the slew count from ``sta::max_slew_violation_count`` against the 0.75 ns limit
of the functional SDC.

.. list-table::
   :header-rows: 1

   * - point in the stage
     - pins over the slew limit
     - pins over the capacitance limit
     - setup, ss (ns)
     - hold, ff (ns)
   * - after the global route, before any repair
     - 61
     - 0
     - +1.383
     - +0.069
   * - after the electrical repair and its incremental route
     - 0
     - 0
     - +1.406
     - +0.065
   * - after timing repair (none needed) and its incremental route
     - 0
     - 0
     - +1.406 (TNS 0)
     - +0.065

The repair found 313 slew and 17 capacitance misses at its 20% margins, resized 294 cells
and added 48 buffers on 62 nets (0.1% of the area), and ran to its end in about two minutes.
Setup and hold repair then found nothing to do (hold stayed above its 0.05 ns margin). The
whole stage took 324 s, with the five antenna iterations (767, 95, 49, 44 and 27 diodes).

The 61 pins before the repair lie on the nets that the slew classes name. Among them are
``u_correlator/place8667/X`` and ``u_correlator/wire12078/A`` (0.90 and 0.91 ns; the
hop that route run 4 took 1,167 um round a bank, extracted 1.239 ns), the pair-bank read
registers ``u_pair_bank0/rdata[25]`` and ``u_pair_bank3/rdata[18]`` (0.99 ns), the net of
``u_correlator/_1552_`` (route run 5's worst pin) and the other ``place*`` and ``wire*`` hops
of the correlator, the pair builder and the coarse power search. On global-route parasitics
those hops read 0.83 to 1.00 ns, where placement estimates had read 0.27 to 0.48 ns: the
global route sees the detour. The full list of the 31 nets of the classification was kept
only in the emptied build folder, so the trial counts every net and names those whose
drivers it could match.

Decision
--------

Kept. The repair takes the pins over the limit on global-route parasitics from 61 to 0,
setup gains 0.023 ns and hold loses 0.004 ns with margin to spare. What counts is the slew
after extraction, which the closing run (``route_run6.rst``) reports; the electrical repair
stage after detailed routing still repairs what extraction finds.
