Phasor loop, round 1
====================

The first passing lane (commit c8d0b30) stepped its phasor with four behavioural 12 x 12
products, two adders with the rounding constant, and a reload-or-hold select in front of the
phasor register. Synthesis builds the products from gates without recoding, and the loop came
out 34 gates deep with 0.35 ns of slack at ss before placement, too little for the wires that
placement adds. Its accumulate multiplier had 0.66 ns, short of the 1.5 ns that the low-cut
ECO needs.

What changed
------------

The loop now has no select. Each pair's step is Booth-recoded into registers (six radix-4
digits of each part, with the signs of -d kept as well), and each phasor part sums its twelve
partial-product rows and one constant row in a Wallace tree of five carry-save levels,
followed by one adder. The constant row holds the rounding bit and the correction for the
inverted row sign bits. A reload clears the digit registers in the cycle before the load, and
the constant row then holds the start phasor at bit 10, so that the tree returns the start
exactly. Hold is the lane's clock gate, whose enable is now a lane flop set one cycle ahead.

To give the lane these early strobes, the correlator passes the inputs of its broadcast
register, ``bin_ahead`` and ``load_ahead``, to every lane. No other correlator signal changed.
The specification's connection table does not list the two signals yet.

The accumulate multiplier was rewritten the same way: the bin is recoded on its way into the
copy register, and the term is nine rows in four carry-save levels and one adder. The
latencies of the term, the sum and ``power`` are unchanged.

The lane relies on one property of the phasor bus: no start word arrives in the cycle of
``load_ahead``, because the delay unit sends nothing between a full set of words and the
load. The assertion ``start_held_for_load`` checks it. It held over the workload with
Verilator assertions enabled.

Lockstep and bench
------------------

The reference is the first passing RTL, commit ef742d0. When round 1 was made, the
comparison ran against the RTL just before it (commit c8d0b30), which passed::

    LOCKSTEP PASS core_cycles 1389285 report_words 10

Against ef742d0 round 1 misses, and not because of the loop. It inherits two timing changes
of the units made before it: a CORDIC of twelve one-iteration stages in the delay unit, which
delays the first phasors of every pass by 12 cycles, and a compare cycle plus a swap cycle
per entry in the peak search's insertion, which delays ``peaks_valid`` by 4 cycles after
every scan. That makes 28 cycles a frame, and the later frame carries the earlier one's delay.
Putting c8d0b30's delay unit alone into ef742d0 gives 64 mismatches, and its peak search
alone 31. Placement run 5 restores both latencies, and the final RTL passes.

``scripts/lockstep.sh ef742d0`` on the workload at ``LANES`` = 3, each commit's ``rtl/`` in
a scratch checkout:

.. list-table::
   :header-rows: 1

   * - round
     - RTL commit
     - against ef742d0
   * - round 1
     - 2efba50
     - 71 mismatches over core_cycles 1,855,179 (43 clk_core and 28 clk_reg samples), all on
       ``rpt_valid`` and ``rpt_data``: the first report comes 28 cycles late and the second
       56 cycles late
   * - round 1, frozen
     - 953b65b
     - the same 71 mismatches (only the ``LANES`` default changed)
   * - final RTL
     - e11b8e1
     - pass, core_cycles 1,855,123, report_words 10

A copy of the round 1 run with a wrong sign correction in the lane (12'h559) failed with eight
mismatches, so the comparison does see the lane. The bench (sign-off stages lock, design and
bench) passed 16 of 16 items with ``bench_frame_cycles`` at 694,000. The LANES 3, 5 and 6
test-grid cases passed as well.

Timing
------

We synthesized ``srp_lane`` alone through the ORFS synthesis with the settings of
``flow/config.mk``, and also took the lane modules out of a synthesis of the whole block. The
timing uses OpenSTA with the ss_100C_1v60 Liberty at 13.333 ns, 0.4 ns setup uncertainty and
derates of 0.95 and 1.05. Every flop is swapped for its scan twin (sdfxtp_1, sdfrtp_1) before
timing. Every net carries 3 fF plus 2 fF per sink as a wire allowance, the clocks are ideal,
and the lane inputs arrive 1.5 ns after the clock from a buf_4.

.. list-table::
   :header-rows: 1

   * - path (slack in ns)
     - c8d0b30, lane alone
     - round 1, lane alone
     - c8d0b30, in block
     - round 1, in block
   * - loop, phasor to phasor
     - 0.347
     - 2.131
     - 0.027
     - 2.191
   * - accumulate, copy to term
     - 0.663
     - 2.948
     - 0.496
     - 3.084
   * - accumulate, term to sum and power
     - 0.854
     - 2.611
     - 0.936
     - 2.677
   * - cells per lane
     - 11,018
     - 7,691
     - 10,886 to 10,970
     - 8,028 to 8,032
   * - flops per lane
     - 227
     - 280
     -
     -

The loop path of round 1, lane alone::

    Startpoint: phasor[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: phasor[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         5    0.023    0.354    0.844    0.844 ^ phasor[16]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        10    0.047    0.373    0.562    1.406 ^ _08036_/X (sky130_fd_sc_hd__buf_2)
                                        10.306   data arrival time
                               -0.496   12.437   library setup time
                                         2.131   slack (MET)

and of c8d0b30::

    Startpoint: phasor[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: phasor[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                        12.089   data arrival time
                                         0.347   slack (MET)

Note that ABC maps for area against its 6.8 ns target, so paths with room are stretched
toward that target, and these slacks are partly ABC's choice rather than the structure's own
margin. The round 1 loop is still 30 gates deep, because the full adders are built from NAND
gates. The enable of the lane clock gate has 11.9 ns of slack.

First attempt
-------------

The first version changed only the loop and kept the behavioural accumulate multiplier. It
matched the reference lane in our unit comparison and the loop had 1.79 ns of slack, but the
copy-to-term path had 1.38 ns, below the 1.5 ns kept for the ECO. Recoding the bin and writing
the term tree out gave the figures above.

Routed slack of both revisions
------------------------------

Route run 11 (the pilot of release 1.2), the flow's final report at ss_100C_1v60 with
extracted parasitics and the lane clock gate's latency in the phasor register's clock
(revision B from ``make eco-report`` on its final database from the same run):

.. list-table::
   :header-rows: 1

   * - path
     - lane
     - base revision (ns)
     - revision B (ns)
   * - loop, phasor to phasor
     - 0, 1, 2
     - 2.982, 2.693, 3.055
     - 2.981, 2.693, 3.055
   * - accumulate, copy to term
     - 0, 1, 2
     - 4.076, 3.956, 3.823
     - 3.607, 3.630, 3.474

The accumulate path keeps more than the 1.5 ns that the low-cut change needs in both
revisions. The change costs the accumulate path 0.33 to 0.47 ns and leaves the loop within
0.001 ns. Release 1.2 differs from release 1.1 only in the SRAM wrappers, so these paths
moved with the new placement and tree alone.

Earlier runs, base revision and then revision B:

.. list-table::
   :header-rows: 1

   * - run
     - loop, lanes 0 to 2 (ns)
     - accumulate, base (ns)
     - accumulate, revision B (ns)
   * - route run 9 (release 1.1)
     - 2.474, 2.921, 3.052 (revision B 2.474, 2.920, 3.052)
     - 4.454, 4.415, 3.607
     - 4.086, 4.082, 3.297
   * - route run 6 (release 1.0)
     - 2.459, 2.951, 3.101
     - 4.527, 4.280, 3.562
     - 4.170, 3.947, 3.244
   * - route run 5
     - 2.423, 2.961, 3.123 (both revisions)
     - 4.363, 4.288, 3.547
     - 3.993, 3.980, 3.230

Not checked
-----------

- Timing after placement, clock tree and routing was not part of this round. Route run 3
  measured it later with extracted parasitics at ss_100C_1v60, with the lane clock gate's
  latency in the phasor register's clock: loop slack 4.005, 3.764 and 3.598 ns in lanes 0,
  1 and 2, and accumulate slack 4.823, 5.240 and 3.914 ns.
- Hold, the ff corner and shift mode.
- Gate-level simulation and formal equivalence of the new lane.
- The lane cell count is about three times the 2,750 planned for a lane. The full adders are
  built from NAND gates because the adder map is empty, and a plain Yosys and ABC synthesis
  of the same lane gives 3,166 cells (4,401 for c8d0b30).
