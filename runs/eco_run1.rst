Revision B run 1: the low-cut ECO on route run 4
================================================

``make eco-layout eco-views``, ``make eco-signoff SIGNOFF_FLAGS=--record`` and
``make eco-own-checks`` in the clone of route run 4, flow of commit e54f819 (the ECO stage
with the term-cut gate renamed), 8 threads. The ECO stage read route run 4's final database.

The first try of the sign-off stopped at once in the equivalence and crossing checks, whose
Yosys read of the netlist met a cell and a wire both named ``eco_term_cut``
(``ERROR: Cannot add cell `\eco_term_cut'``). The gate was renamed and the ECO stage ran
again from the base database.

::

    eco: 3 lanes, 63 term gates
    eco: 99 cells added, 16 of them repeaters, 3 taps
    eco: 104 decap and fill cells removed
    eco: antenna round 1, 3 nets over the antenna ratio
    eco: 210 decap and fill cells removed beside 6 gates
    eco: antenna round 2, 0 nets over the antenna ratio

Sign-off, configuration ``srp-eco`` in the patched copy::

    PASS  design size structure frozen equiv antenna crossings placement lvs bench grid
          parasitics slack corners coverage routing constrained clocks exceptions sdc gatesim
          power macros ir drc rtl mutants goals
    OPEN  electrical  slew/func/ss_100C_1v60: 205 pins over; worst u_correlator/wire12078/A 1.239 ns
    SIGNOFF OPEN srp-eco (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - route run 4 (base)
     - revision B run 1
   * - setup, ss (ns)
     - +1.856
     - +1.856
   * - hold, ff (ns)
     - +0.049
     - +0.052
   * - cells added, moved, resized, removed (``frozen``)
     -
     - 99, 0, 0, 0 (goal: at most 300 added or moved)
   * - nets rerouted
     -
     - 222
   * - slew pins over 0.75 ns at ss
     - 195
     - 205
   * - bench
     - 14 of 14
     - 16 of 16
   * - power, static IR drop
     - 106.7 mW, 0.197%
     - 106.7 mW, 0.197%

``frozen`` passed on the clock tree, pins, pin order and outline, with the two new flops as
its listed exception. Equivalence and the RTL check passed against the patched RTL. The own
checks on revision B: four-state reset, scan shift (8 chains, 4,575 flops), floorplan
(45.86%) and the macro comparison (8 macros unchanged) pass; the clock check misses at the
slow corner as in the base (skew 0.486 ns, lane 0's branch +0.200 ns).

Not checked: the ten slew pins that revision B adds were not looked at one by one; the
routed loop and accumulate slack of revision B were not reported (``make eco-report`` was
not run); the lockstep comparisons of revision B at gate level were not run.
