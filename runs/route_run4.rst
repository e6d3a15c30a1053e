Route run 4: redrawn floorplan, antenna rounds, frozen RTL of e11b8e1
====================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone, RTL of commit e11b8e1,
flow of commit 46a8f8a ("Global route: no second electrical repair"). Every stage from
synthesis on ran in that clone. The run took 6,232 s: 4,755 s for the flow and the views,
1,347 s for the sign-off command and 124 s for the own checks. Its revision B part stopped
at once, because that checkout's ``eco-rtl`` copied a ``views`` folder that did not exist
yet.

Changes since route run 3, each against a miss of that run: the outline fixed at the first
freeze, the floorplan without the canyon (placement runs 6 and 7), all three lane gates on
one clock net, scan order in 40 um bands, wires split at 500 um in placement, antenna rounds
that reroute only the changed nets on the last route, the route saved before extraction, and
the grid fed at the met5 strap ends in the sign-off configuration.

Two attempts failed on the way, at the global-route stage:

* The electrical repair at half the limits, on global-route parasitics, reruns the global
  router for every repeater. On run 7's database it was still in its first pass after 42
  minutes, and it was stopped.
* The same repair on placement parasitics, after global routing and then before it, crashed
  twice with signal 11 (``make: *** [Makefile:56: groute] Error 139``). Under gdb the crash
  is a stack overflow in ``sta::Levelize::setLevelIncr`` after about 45,000 of 65,816
  drivers; with an unlimited stack the run stopped at the same driver and grew slowly. The
  repair was taken out, and the clock-tree stage's repair at 20% margins is the only one.

Global route: no overflow, 12.89% of the resource, 2,751,361 um, WNS +1.293 ns and hold
+0.065 ns with global-route parasitics. Loop slack 1.279, 2.118 and 2.489 ns in lanes 0 to 2
(route run 3 at the same stage: 3.191, 2.903, 3.124), broadcast registers +9.56 ns at worst
(+8.18), pair-bank reads +3.30 ns (+2.64).

Detailed routing took 4,278 s for two full routes and three antenna rounds::

    droute: first route, 36 nets over the antenna ratio
    skew: 48 leaves to delay; clk_reg registers 0.830 ns late, chain change -4
    droute: second route, 10 nets over the antenna ratio
    droute: antenna round 1, 11 nets over the antenna ratio
    droute: antenna round 2, 3 nets over the antenna ratio
    droute: antenna round 3, 0 nets over the antenna ratio

The flow's final report (one corner a session, extracted)::

    func  ss_100C_1v60  setup +1.856 ns   lane loops 1.856, 2.964, 3.062; accumulate 4.120, 4.245, 3.538
    func  ff_n40C_1v95  hold  +0.049 ns

Sign-off
--------

::

    PASS  lock design size structure equiv crossings placement bench coverage grid power lvs
          parasitics slack corners ir clocks constrained sdc exceptions macros gatesim rtl
          mutants goals
    FAIL  antenna  pending/nets: nothing fails under the pending row srp:antenna:nets: remove the row
    FAIL  routing  pending/rules/Min_Area/met3: nothing fails under the pending row ...: remove the row
    FAIL  drc      pending/rule/m3.6: nothing fails under the pending row ...: remove the row
    OPEN  electrical  slew/func/ss_100C_1v60: 195 pins over; worst u_correlator/wire12078/A
                      1.239 ns (at most 0.75), ANTENNA_390/DIODE 1.239 ns
    SIGNOFF FAIL srp-base (not signed off): 25 passed; failed: routing, antenna, drc; open: electrical

Routing, antenna and DRC found nothing; they failed only on pending rows that no longer
had anything under them, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - route run 3
     - route run 4
   * - setup, ss (ns)
     - +2.045
     - +1.856
   * - hold, ff (ns)
     - +0.034
     - +0.049
   * - router violations, met3 min-area
     - 501
     - 0
   * - antenna nets
     - 16
     - 0
   * - slew pins over 0.75 ns at ss
     - 1 (0.767 ns)
     - 195 (1.239 ns)
   * - static IR drop
     - 0.04% (fed over every strap)
     - 0.197% (fed at the strap ends)
   * - power
     - 109.5 mW
     - 106.7 mW
   * - signal wire
     - 
     - 1,959,909 um, 427,408 vias
   * - clk_core skew, ss (own check)
     - 0.493 ns
     - 0.477 ns
   * - worst gated branch, ss (own check)
     - lane 1, +0.261 ns
     - lane 0, +0.202 ns

The own checks: four-state reset, scan shift (8 chains, 4,573 flops, chains of 641 and 642
and 81) and floorplan (45.85% at the end, stand-off 40 um) pass. The clock check passes at
the fast corner and misses at the slow one: the ungated registers alone spread 0.477 ns
(3.210 to 3.687 ns), and lane 0's branch lies 0.202 ns after their mean. The lane gates now
sit at one level, but the slow leaves of the ungated tree moved the mean.

Not done
--------

The slew misses were not repaired: a repair on the routed database needs the same
``repair_design`` that crashed. Which nets carry them was not analysed beyond the worst
pin, a wire buffer with a diode on its input net.
