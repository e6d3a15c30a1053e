Closure run 1: electrical repair and clock trim on route run 4's database
=========================================================================

Route run 4 left two classes open: 195 pins over the 0.75 ns slew limit at ss_100C_1v60,
and the own clock check at the same corner (clk_core skew 0.477 ns against 0.4 ns, lane 0's
gated branch +0.202 ns against 0.2 ns). Their causes are in ``slew_classes.rst`` and
``clock_map.rst``. This record covers the stage that we added for both, the electrical
repair (``flow/elec.sh``, ``flow/elec.tcl``, ``flow/clock_trim.tcl``), as it was tried on
route run 4's routed database before the closing run. Runs repeat exactly at 8 threads, and
route run 4's detailed-route stage was rebuilt unchanged in the closing run, so these trials
show what that run's stage starts from.

Each round of the stage extracts the database in a process of its own (max and min rules),
reads the parasitics at both corners, counts the slew and capacitance misses, and then
repairs, legalizes only the changed cells, routes and runs antenna passes. Figures below
are from the stage's own count (OpenROAD with the max extraction), which gave sign-off's 195
pins on route run 4.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1a
     - repair at 20% margins on the extracted wires, reroute of the changed cells' nets only
     - the repair ran without a crash: 230 slew and 12 capacitance nets at the margins, 203
       cells resized, 21 repeaters and 6 hold buffers added. The incremental route stopped
       at 1,064 violations (882 shorts, 181 spacing) for 64 iterations. Failed.
   * - 1b
     - 1a with the first clock trim, and the nets named in the router's violations ripped
       up and routed again
     - 1,309 violations, the same after two passes of ripping up their 893 nets. Failed.
   * - 1c
     - 1b with the whole block routed anew on its guides, as the detailed-route stage does
     - round 1 routed clean (37, 3, 3, 0 violations in the last iterations) and two antenna
       passes cleared 8 nets. Slew misses 195, then 41 after round 1 and 18 after round 2.
       Stopped in round 3 to free the cores for the closing run.
   * - 1d
     - a second repair on placement estimates after the first (not routed)
     - sized up the clkbuf_1 repeaters that 1c's first repair had left (9 slew nets, 7
       cells resized, 5 added)
   * - 1e
     - the second clock trim on 1c's round-1 database (not routed)
     - 11 delay buffers in front of late leaves taken out, 31 early leaves delayed

Slew
----

The repair fixes the 31 nets of route run 4 by sizing first and inserting a repeater where
sizing falls short, so the four classes need no separate treatment. The diodes stay in the
load that the repair reads, and the two SRAM address nets with stacked diodes were sized
up. What each round leaves comes from the repair's own blind spot. A new repeater's nets
have no extracted wires, so the repair takes them as free of wire. In trial 1c it put
clkbuf_1 repeaters beside their drivers, and once routed round a pair bank these hops
reached 4.03 ns::

    elec: round 2 before, 41 pins over the slew limit, 2 over the capacitance limit
    wire12793/A        0.75    4.03   (driven by the new clkbuf_1 wire12918, 460 um south)
    elec: round 3 before, 18 pins over the slew limit, 1 over the capacitance limit

The second repair on placement estimates (trial 1d) catches such hops before the route.

Clock tree
----------

Judged with the own clock check on 1c's round-1 database, extracted afresh:

.. list-table::
   :header-rows: 1

   * - figure
     - route run 4
     - trial 1c, round 1
   * - clk_core skew, ss (ns)
     - 0.477
     - 0.467
   * - clk_core skew, ff (ns)
     - 0.174
     - 0.165
   * - lane 0 gated branch, ss (ns)
     - +0.202
     - +0.147
   * - lanes 1 and 2, ss (ns)
     - +0.159, +0.121
     - +0.101, +0.077

The larger gates fixed the gated branches. The skew barely moved, for two reasons that the
leaf list at ss showed:

* The copy of ``clkbuf_5_26_0`` placed among the pair-bank read registers took its detour
  onto the net above it. Those registers stayed at 3.70 ns, and the branch's other leaves
  and the neighbouring branches came later too (3.67 to 3.71 ns).
* Eleven leaves that the detailed-route stage had delayed on its first route were 0.19 to
  0.23 ns late once the block had been routed again.

The stage therefore no longer copies a branch buffer for a detour, only for an overloaded
branch, and its second round takes out delay buffers in front of late leaves (trial 1e).
The early end came from leaves that each drive another clock buffer besides their registers.
The detailed-route stage's trim skips such leaves, and the stage now counts them.

Not checked
-----------

Trials 1d and 1e were not routed. Setup and hold were not read on the trials; the stage
repairs hold after every change and the closing run reports both corners. Sign-off was not
run on any trial.
