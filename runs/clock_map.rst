Clock tree of route run 4 at the slow and fast corners
======================================================

The own clock check failed route run 4 at ss_100C_1v60 only: clk_core register skew 0.477
ns against 0.4 ns, and lane 0's gated branch 0.202 ns after the ungated registers against
0.2 ns. We timed every register clock pin of that run's final database at each corner in
a session of its own, as the check does (one corner's libraries, functional mode with scan
held off, extracted wires, derates off), and the figures equal the check's. The generators
are ``scripts/closure/tree_arrivals.tcl`` (one run per corner), ``def_clock_wires.py``
(routed length per layer of each clock net, from the DEF) and ``analyze.py``, which joins
them and draws the map below (``clock_map_ss.png``).

.. image:: clock_map_ss.png

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - ss min / mean / max (ns)
     - ss skew (ns)
     - ff min / mean / max (ns)
     - ff skew (ns)
   * - clk_core
     - 4,492
     - 3.210 / 3.459 / 3.687
     - 0.477 (13.8% of the mean)
     - 1.210 / 1.299 / 1.383
     - 0.174 (13.4%)
   * - lane 0 gate
     - 24
     - mean 3.658 (+0.202)
     -
     - mean 1.348 (+0.049)
     -
   * - lane 1 gate
     - 24
     - mean 3.615 (+0.159)
     -
     - mean 1.331 (+0.033)
     -
   * - lane 2 gate
     - 24
     - mean 3.578 (+0.121)
     -
     - mean 1.319 (+0.020)
     -
   * - clk_reg
     - 81
     - 3.481 / 3.491 / 3.500
     - 0.020
     - 1.251 / 1.256 / 1.260
     - 0.010

Slow against fast
-----------------

The tree is unbalanced by the same share of its insertion at both corners. Per register,
the ss deviation from the mean is 2.71 times the ff deviation (correlation 0.987, residual
0.014 ns rms). The fast corner passes only because its delays are 2.66 times shorter, and
the 0.4 ns limit holds at every corner, so the fast skew would have to stay under about
0.15 ns. Cell delay carries 88% of the ss spread, and it scales worse to ss the slower its
input edge: 2.60 times for edges under 0.15 ns, 3.13 times over 0.5 ns. Wire delay alone
scales by 1.3 to 2.2 times.

Late and early leaves
---------------------

Every clk_core leaf buffer is a clkbuf_16, the largest clock buffer, so late leaves can't
be sized up. Their lateness comes from the branch buffer above them. A leaf's ss mean
correlates +0.57 with its input slew and +0.50 with its parent net's length, but only +0.32
with its distance from the clock pin and +0.21 with its met1 and met2 length.

* ``clkbuf_5_26_0`` stands south of ``u_pair_bank3`` and reaches the pair-bank read
  registers north of it round the bank: 1,311 um of net (299 um on met1) for about 570 um
  as the crow flies, 12 loads, 0.57 ns edge. Its five leaves there (93 registers) come 0.22
  ns after the mean, each leaf taking 0.52 ns against a typical 0.36 ns.
* ``clkbuf_5_17_0`` drives 20 leaf buffers in the south-east logic, with a 0.50 ns edge.
  Its 260 registers are 0.11 to 0.15 ns after the mean.
* The gated phasor branches hang on a chain of five delay buffers, a root buffer and the
  gate, 10 cells deep against 7 for ungated registers. Lane 0 is latest because its
  registers spread widest (x from 1,728 to 1,916 um), so the nets below its gate are 213 and
  about 360 um long, mostly on met1 and met2.
* The earliest leaves (189, 150, 343 and 358, 0.21 to 0.25 ns early) each drive one more
  clock buffer besides their registers. The detailed-route stage's trim counts only leaves
  that drive registers alone, so it never delayed them.

Cell swaps timed on the same wires
----------------------------------

These what-if figures come from ``scripts/closure/whatif.tcl`` with the wires unchanged, so
they omit legalization and rerouting.

.. list-table::
   :header-rows: 1

   * - change
     - ss skew (ns)
     - ff skew (ns)
     - lane 0, ss / ff (ns)
   * - none
     - 0.477
     - 0.174
     - +0.202 / +0.049
   * - six earliest leaves clkbuf_16 to clkbuf_8
     - 0.464
     - 0.167
     - +0.202 / +0.049
   * - six earliest leaves clkbuf_16 to clkbuf_4
     - 0.376
     - 0.146
     - +0.200 / +0.048
   * - lane 0 gate sdlclkp_1 to sdlclkp_2
     - 0.477
     - 0.174
     - +0.186 / +0.037
   * - lane 0 gate sdlclkp_1 to sdlclkp_4
     - 0.477
     - 0.174
     - +0.172 / +0.025

A clkbuf_4 leaf with 20 registers was not checked against the 150 ps clock-pin slew limit
at the typical corner (the tree's worst pin is at 109 ps). The trim therefore delays early
leaves with a buffer in front of them, which leaves the leaf's own edge as it was.
