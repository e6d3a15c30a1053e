Placement runs 6 and 7: lanes in the canyon, and the floorplan without it
=========================================================================

Route runs 1 to 3 left the 217.5 um canyon between the pair-bank rows almost empty and put
the three lanes south of the quad, so the layout and the floorplan of the specification
disagreed. Placement run 6 tried once more to place the lanes in the canyon, and placement
run 7 redrew the macros without it. Both ran on the RTL of 953b65b with the flow of commit
7c81fd4 (serpentine scan order, lane gates on one net, wires split at 500 um), and were
judged against route run 3's database at the same stages.

Run 6a: a region for each lane
------------------------------

Each lane got an inclusive region of 442 by 185 um in its third of the canyon, with 40 um
channels between them and the banks' halos kept, and the regions were to be removed before
repair. Global placement diverged::

    [INFO GPL-0015] Region area:                 81952.790 um^2
    [INFO GPL-0017] Fixed instances area:       264586.259 um^2
    [INFO GPL-0019] Utilization:                   -28.617 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fixed area is the total of the ten soft blockages, which the placer counts inside every
region (placement run 2 met the same figure with an exclusive fence). An exclusive region
gave the same.

Run 6b: lanes mapped into the canyon
------------------------------------

After an ordinary global placement each lane's cells were mapped, keeping their relative
places, into their third of the canyon and fixed there, and the rest of the logic was placed
again around them (``global_placement -incremental``). In route run 3's placement the lanes
covered up to 1,362 by 401 um; in the canyon each had 442 by 185 um for about 52,000 um2 of
cells. Legalization then moved cells up to 285 um and added 36% to the wire length, and
the lanes' own paths failed::

    after global placement   worst slack max -7.445
    after the clock tree     worst slack max -14.576, tns max -610.452, worst slack min -0.546
    u_correlator/gen_lane[2].u_lane/bin_q_two[2] -> term[18]   -14.576 (VIOLATED)
    u_correlator/gen_lane[2].u_lane/phasor[9] -> phasor[11]    -13.737 (VIOLATED)

The run was stopped after the clock tree, ahead of global routing, because the misses lie
inside the lanes, where no routing can recover 14 ns.

Run 7: no canyon
----------------

The canyon was closed to a data channel of two halos and 60 um of rows, as between the
banks of each stack, and all four pair banks stand in R0 with their data edges south, so that
the lower banks face the lanes. Its placement and clock tree, on the same RTL:

.. list-table::
   :header-rows: 1

   * - stage
     - route run 3 (canyon)
     - run 7 (no canyon)
   * - placement, setup / hold (ns)
     - +2.270 / +0.145
     - +2.300 / +0.096
   * - clock tree, setup / hold (ns)
     - +1.599 / +0.081 at global route
     - +1.863 / +0.071

Its global-route stage did not finish: the electrical repair with global-route parasitics
reruns the global router for every repeater, and it was stopped after 42 minutes (the
repair now reads placement parasitics). The review reading of the redrawn plan routed
run 7's clock-tree database globally with the flow's layer settings: no overflow, 12.78% of
the resource (route run 3: no overflow, 13.50%).

Route run 4 takes the redrawn floorplan with the RTL frozen at e11b8e1. Its global route,
against route run 3's at the same stage (global-route parasitics, ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - figure
     - route run 3 (canyon)
     - route run 4 (no canyon)
   * - overflow, resource used
     - 0, 13.50%
     - 0, 12.89%
   * - wire length
     - 2,837,859 um
     - 2,751,361 um
   * - WNS
     - +1.584 ns
     - +1.293 ns
   * - phasor loop, lanes 0 to 2
     - 3.191, 2.903, 3.124 ns
     - 1.279, 2.118, 2.489 ns
   * - broadcast into the lanes, worst
     - +8.184 ns
     - +9.559 ns
   * - pair-bank reads, worst
     - +2.635 ns
     - +3.296 ns

The loop slack of lane 0 fell by 1.9 ns at this stage, and after routing it is 1.856 ns
(route run 4), still the block's worst path. Wire length, congestion and the bank and
broadcast paths improved.

Not checked
-----------

Run 6b was not routed. Its global placement fixed the lanes at their mapped places, so a
placement that balances the lanes' density against the canyon's rows was not tried.
