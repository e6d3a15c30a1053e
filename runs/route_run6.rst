Route run 6: the closing run of both revisions
==============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone of
8241bf7 with an empty build folder, RTL of commit e11b8e1. The clone stayed at 8241bf7 for the
whole run. It built the base revision from the checkout, signed it off and ran its own checks
while revision B's ECO stage built revision B from the base revision's final database beside
them, then signed off revision B and ran its own checks. This is the first run that built
and signed off both revisions in one ``make signoff``.

The flow of 8241bf7 differs from route run 5's in three places, each decided before the run:

* The global-route stage repairs slew and capacitance on global-route parasitics at 20%
  margins (closure run 2, ``closure_run2.rst``).
* The electrical repair stage's second round sizes drivers instead of adding repeaters, trims
  the clock tree once more, repairs hold, and routes only the changed nets; it routes the
  block anew only if the router leaves violations.
* Revision B's ECO stage sizes each of its new cells for the load that it drives.

A second clone of the same commit (the one of closure run 2) ran the same stages at the same
thread count as a pilot, about 20 minutes ahead, through revision B's ECO stage. Its stage
logs gave the same figures as this run's at every point compared (global route, every skew
and electrical line of the detailed-route and electrical repair stages, the ECO's sizing).

Stage times: synthesis 66 s, global placement 735 s, clock tree 211 s, global route 342 s,
detailed route 4,703 s, electrical repair 4,868 s.

Global route
------------

The same figures as closure run 2: 61 pins over the slew limit on global-route parasitics
before the repair, 0 after it (294 cells resized, 48 buffers), setup +1.406 ns and hold
+0.065 ns at the end of the stage.

Electrical repair
-----------------

::

    elec: round 1 before, 12 pins over the slew limit, 0 over the capacitance limit
    skew: 34 leaves to delay
    skew: u_correlator/gen_lane\[0\].u_lane/u_phasor_gate/u_gate to sky130_fd_sc_hd__sdlclkp_4, branch +0.223 ns from the ungated mean
    skew: clk_clone_1 takes 4 of 8 leaves of clkbuf_5_26_0_clk_core_regs
    skew: clk_clone_2 takes 10 of 20 leaves of clkbuf_5_17_0_clk_core_regs
    elec: round 1, 63 cells resized, 53 added
    elec: round 2 before, 9 pins over the slew limit, 0 over the capacitance limit
    skew: clkbuf_leaf_377_clk_core_regs left 0.151 ns early, hold slack 0.047 ns
    skew: 36 leaves to delay
    elec: round 2, 6 drivers of nets over 0.637 ns
    elec: round 2, 6 drivers sized, 6 cells resized, 37 added
    elec: round 2, 73 nets routed again
    elec: round 2, 49 violations after the incremental route
    elec: round 2, the block is routed anew
    elec: round 3 before, 0 pins over the slew limit, 0 over the capacitance limit

With the repair at global route, the first extraction found 12 pins over the limit, where
route run 5's found 195. The first round took them to 9, and the sizing round sized the six
drivers of nets over 85% of the limit (``buf_8`` to ``buf_16``), removed 33 delay buffers in
front of leaves that had come out late and added 36 in front of early ones, and repaired
hold (setup +1.860 ns and hold -0.044 ns before it). Rerouting only the 73 nets of the changed
cells left 49 violations (45 shorts, 4 spacing) between them and unchanged wires, so the
block was routed anew as the stage provides. After that route, extraction found no pin over
the slew or capacitance limit; setup +1.835 ns and hold +0.014 ns.

Clock tree
----------

The first round's split of ``clkbuf_5_26_0`` made the slow corner worse. That buffer sits
south of ``u_pair_bank3`` and drives eight leaves, six of them north of the bank. The split
gives the copy the half of the leaves farthest from the buffer, so the copy, placed among
them north of the bank, took four, and two northern leaves (``clkbuf_leaf_110`` and
``clkbuf_leaf_111``, 40 registers) stayed on the southern buffer, whose net still runs round
the bank. Those two leaves came out at 4.30 ns against a register mean of 3.66 ns, and the
trims that followed could only delay the others. The own clock check gives clk_core skew
0.758 ns at the slow corner.

A trial after the run, on the pilot's final database (whose stage logs match this run's): moving those two
leaves to the copy and routing the two clock nets again (0 violations) brought the skew to
0.593 ns. The late end was then ``clkbuf_leaf_171`` and ``clkbuf_leaf_172`` at 4.12 ns, the
two southern leaves still on ``clkbuf_5_26_0``, and the early end 3.34 ns. That trial is
not part of either revision.

The pair-bank branch was not fed from the north side of the bank in this run.

Final report
------------

The flow's final report, one corner and mode a session, with extracted parasitics::

    func   ss_100C_1v60  setup +1.800 ns   lane loops 2.459, 2.951, 3.101; accumulate 4.527, 4.280, 3.562
    func   ff_n40C_1v95  hold  +0.014 ns
    shift  ss_100C_1v60  setup +14.154 ns
    shift  ff_n40C_1v95  hold  +0.014 ns

Hold is positive at every corner, with less room than route run 5's +0.064 ns. The first
round's route left hold at -0.044 ns; the sizing round repaired it at a 0.03 ns margin on the
extracted wires of that route, and after the full route that followed it stood at +0.014 ns.

Sign-off of the base revision
-----------------------------

``signoff run signoff/srp.toml -j 7 --record`` in the same run (1,988 s)::

    PASS  lock design size structure equiv crossings bench placement antenna parasitics slack
          corners grid power constrained clocks sdc exceptions lvs coverage routing macros
          gatesim ir mutants rtl drc goals
    FAIL  rebuilt     3 of 6 items passed (the three Liberty models differ from the committed ones)
    FAIL  electrical  19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row srp:electrical:slew/*: remove the row
    SIGNOFF FAIL srp-base (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults, record

No pin is over the slew or capacitance limit at any corner: ``electrical`` failed only on
the open-item row of the slew class, which the checkout of the run still held and under
which nothing failed any more. ``rebuilt`` failed because the committed views were route
run 5's. Both rows were then brought up to date (the slew row removed, this run's views
committed), and the ``--release`` run below judges the same databases with them.

.. list-table::
   :header-rows: 1

   * - figure
     - route run 5
     - route run 6
   * - setup, ss, functional (ns)
     - +1.865
     - +1.800
   * - hold, ff (ns)
     - +0.064
     - +0.014
   * - slew pins over 0.75 ns at ss
     - 12
     - 0
   * - own clock check, clk_core skew at ss (ns)
     - 0.437
     - 0.758
   * - own clock check, clk_core skew at ff (ns)
     - 0.159
     - 0.271
   * - lane 0 gated branch at ss (ns)
     - +0.161
     - +0.151
   * - placed cells
     - 66,581
     - 66,520
   * - cell area (um2)
     - 436,882
     - 437,749
   * - static IR drop
     - 0.198%
     - 0.198%
   * - power (estimate)
     - 106.8 mW
     - 106.9 mW

The own checks: four-state reset (2,002 checks), scan shift (8 chains, 4,573 flops) and
floorplan pass; the clock check passes at the fast corner (0.271 ns) and misses the skew at
the slow one (0.758 ns; lane branches +0.079 to +0.151 ns, SRAM clock pins within 0.333 ns of
their registers, insertion 4.10 ns at most).

Revision B
----------

Revision B's ECO stage ran on this run's final database, beside the base revision's
sign-off, and gave the same lines as in the pilot::

    eco: 3 lanes, 63 term gates
    eco: 99 cells added, 16 of them repeaters, 3 taps
    size: eco_address_control to sky130_fd_sc_hd__and3_4, slew 0.887 -> 0.313 ns on its net
    size: eco_request_idle to sky130_fd_sc_hd__nor2_8, slew 0.941 -> 0.247 ns on its net
    size: u_regs/cfg_low_cut$_DFFE_PN0P_ to sky130_fd_sc_hd__sdfrtp_4, slew 0.808 -> 0.309 ns on its net
    size: eco_term_cut_gate to sky130_fd_sc_hd__and3_4, slew 1.154 -> 0.391 ns on its net
    eco: 10 cells resized, worst estimated slew 0.391 ns on the net of eco_term_cut_gate
    eco: antenna round 1, 6 nets over the antenna ratio
    eco: antenna round 2, 0 nets over the antenna ratio

Ten of the 99 new cells took a larger size than the smallest (the four above, two nor4 gates,
three tap buffers and the ``low_cut`` flop); ``eco_term_cut_gate`` is at the largest ``and3``
and its net stays over the 0.3 ns target on the estimate. The antenna rounds, now as in the
detailed-route stage, placed their diodes without the DPL-0036 stop of route run 5.

Revision B's sign-off run (``signoff run signoff/srp.toml -D variant=eco -j 7 --record`` in the
patched copy, 2,237 s for its checks)::

    PASS  design size structure equiv frozen crossings bench parasitics slack corners placement
          grid clocks constrained exceptions sdc coverage lvs power antenna ir routing macros
          gatesim rtl mutants drc goals
    FAIL  rebuilt     (the committed views of revision B were route run 5's)
    FAIL  electrical  19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row srp:electrical:slew/*: remove the row
    SIGNOFF FAIL srp-eco (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: lock, levels, faults, record

Revision B adds no slew or capacitance pin over its limit: ``electrical`` failed, as in the
base revision, only on the stale open-item row. ``frozen`` passed: 99 cells added, no base
cell moved, resized or removed, clock tree, pins, pin order and outline kept. ``lock`` is not
applicable in the patched copy, which lies outside the checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, route run 5
     - revision B, route run 6
   * - setup, ss, functional (ns)
     - +1.858
     - +1.802
   * - hold, ff (ns)
     - +0.065
     - +0.010
   * - shift setup, ss (ns)
     - +14.127
     - +14.130
   * - slew pins over 0.75 ns at ss
     - 26 (14 of its own)
     - 0
   * - placed cells
     - 66,711
     - 66,653
   * - static IR drop
     - 0.198%
     - 0.198%
   * - power (estimate)
     - 106.9 mW
     - 106.9 mW
   * - loop slack, lanes 0 to 2 (ns)
     - 2.423, 2.961, 3.123
     - 2.459, 2.950, 3.101
   * - accumulate slack, lanes 0 to 2 (ns)
     - 3.993, 3.980, 3.230
     - 4.170, 3.947, 3.244

The loop and accumulate figures come from ``make eco-report`` on revision B's final database
(the flow's report, not sign-off). The own checks on revision B: four-state reset (2,002
checks), scan shift (8 chains, 4,575 flops), floorplan and the macro comparison (8 macros
unchanged) pass; the clock check passes at the fast corner (0.274 ns) and misses the skew at
the slow one (0.769 ns; lane 0's branch +0.148 ns, SRAM clock pins within 0.341 ns).

Wall time of the run (``build/signoff_time.txt``): flow and views 11,238 s, base sign-off
1,988 s and with its own checks 2,133 s, revision B's layout 941 s beside them, revision B's
sign-off and own checks 2,456 s; 15,827 s in all, ``status 1`` (the two sign-off verdicts and
the clock check at the slow corner).

Release runs
------------

Release 1.0 is commit 1e515cd: this run's views of both revisions (committed in e929527 and
24705d8), the open items without the slew row, and the figures that this run's sign-off runs
recorded. ``signoff run signoff/srp.toml --release -j 7`` on this run's databases at that
commit:

* base revision: ``SIGNOFF PASS srp-base: 31 passed; not applicable: frozen, levels,
  faults``. ``rebuilt`` passed 6 of 6, ``electrical`` 20 of 20 and ``record`` 17 of 17.
* revision B, in its patched copy: ``SIGNOFF PASS srp-eco: 31 passed; not applicable: lock,
  levels, faults``. ``frozen`` passed 5 of 5, ``rebuilt`` 6 of 6, ``electrical`` 19 of 19 and
  ``record`` 20 of 20.

No release bar refused either revision. A first ``--release`` run of revision B, made before
the recorded figures were committed, failed only on ``record`` (``excepted_endpoints: 3188,
recorded as 3196``, route run 5's figure); it is not counted. The own clock check, which the
sign-off command does not make, misses its skew target at the slow corner in both revisions
(``signoff/pending``).

Not checked
-----------

* The release runs judged this run's databases from a second clone of the release commit,
  whose build folder links to this run's base and revision B build folders; revision B's
  ran in a patched copy made from the release commit by ``make eco-rtl``. They did not
  rebuild anything.
* The clock trial after the run (two leaves moved to the copy of ``clkbuf_5_26_0``) was run
  on the pilot's database, which had the same stage logs as this run's up to its final
  stage, and was checked with the own clock check at the slow corner only. It is in neither
  revision.
* Feeding the pair-bank clock branch from the north side of ``u_pair_bank3`` was not tried.
* The RTL has not changed since route run 5 (e11b8e1). The lockstep comparisons were run
  again on the RTL of 1e515cd, outside this run: the base RTL against the first passing RTL
  ef742d0 (``make lockstep``, 1,855,123 cycles, pass); revision B with ``LOW_CUT`` clear
  against ef742d0 and against the frozen RTL (``make eco-lockstep``, 1,855,123 cycles each,
  pass); revision B with ``LOW_CUT`` set against the model's low-cut case and with a base
  case (``make eco-case-run``, 242,291 cycles each, pass).
* ``lock`` is not applicable in revision B's patched copy, which lies outside the checkout;
  the base revision's runs compare the lock.
