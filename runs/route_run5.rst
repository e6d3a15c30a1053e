Route run 5: the closing run of both revisions
==============================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder, RTL of commit e11b8e1. The clone was made at d130e2a and moved to fbe1a56, 57ae71d
and 3ca4def while the detailed-route stage ran, before the electrical repair stage started.
Those commits changed only the electrical repair stage (``flow/elec.sh``, ``flow/elec.tcl``,
``flow/clock_trim.tcl``) and records, so every stage ran on the files of 3ca4def. The
stages up to detailed routing have the same inputs as in route run 4 and gave the same
figures (global route WNS +1.293 ns and hold +0.065 ns, and in detailed routing the same
skew plans and antenna counts).

Stage times: synthesis 80 s, global placement 1,018 s, clock tree 295 s, global route 442 s,
detailed route 4,747 s, electrical repair 3,139 s (three extractions, two repairs and two
full routes).

Electrical repair
-----------------

::

    elec: round 1 before, 195 pins over the slew limit, 0 over the capacitance limit
    skew: 36 leaves to delay
    skew: u_correlator/gen_lane\[0\].u_lane/u_phasor_gate/u_gate to sky130_fd_sc_hd__sdlclkp_4, branch +0.212 ns from the ungated mean
    skew: clk_clone_1 takes 10 of 20 leaves of clkbuf_5_17_0_clk_core_regs
    elec: round 1, 206 cells resized, 63 added
    elec: round 2 before, 5 pins over the slew limit, 0 over the capacitance limit
    skew: 12 leaves to delay
    elec: round 2, 39 cells resized, 17 added
    elec: round 3 before, 12 pins over the slew limit, 0 over the capacitance limit

Each round routed the block anew without violations, and two antenna passes a round
cleared the nets over the ratio (9, then 2). The first round took the slew misses from 195
to 5. The second repaired those, but its route moved other hops round the pair banks, and 12
pins on four nets came out over the limit, the worst a net of ``u_correlator/_1552_`` with
eight diodes at 0.836 ns. The second repair on placement estimates found 9 and then 4 nets
that the first repair's new repeaters had left.

The own clock check after each route, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - route run 4
     - after round 1
     - final (after round 2)
   * - clk_core skew, ss (ns)
     - 0.477
     - 0.422
     - 0.437
   * - clk_core skew, ff (ns)
     - 0.174
     - 0.148
     - 0.159
   * - lane 0 gated branch, ss (ns)
     - +0.202
     - +0.167
     - +0.161

The late end of the final tree is the pair-bank read registers behind ``clkbuf_5_26_0``,
whose net runs round ``u_pair_bank3`` (five leaves at 3.70 ns). The early end is two leaves
of ``clkbuf_5_17_0`` (3.27 ns), the half that stayed with the branch buffer when the first
round split it. Without those two leaves the spread would be 0.36 ns.

Final report
------------

The flow's final report, one corner a session, with extracted parasitics::

    func   ss_100C_1v60  setup +1.865 ns   lane loops 2.423, 2.961, 3.123; accumulate 4.363, 4.288, 3.547
    func   ff_n40C_1v95  hold  +0.065 ns
    shift  ss_100C_1v60  setup +14.143 ns
    shift  ff_n40C_1v95  hold  +0.064 ns

Sign-off of the base revision
-----------------------------

``signoff run signoff/srp.toml --record`` in the same run::

    PASS  lock design size structure equiv bench placement crossings grid antenna parasitics
          slack corners constrained clocks exceptions sdc routing macros coverage lvs power
          ir gatesim mutants rtl drc goals
    FAIL  rebuilt     views/base/srp_fast.lib: 162 entries differ from build/flow/views/srp_fast.lib
    FAIL  electrical  slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_379/DIODE 0.8356 ns (at most 0.75)
    SIGNOFF FAIL srp-base (not signed off): 28 passed; failed: electrical, rebuilt

The signoff/pending rows of the two open classes had been taken out for this run, so the
slew misses count as failures. ``rebuilt`` failed on the three Liberty models, since the
committed views were route run 4's. The views of this run are now committed, and the
``--release`` run on them passes ``rebuilt`` (6 of 6).

.. list-table::
   :header-rows: 1

   * - figure
     - route run 4
     - route run 5
   * - setup, ss, functional (ns)
     - +1.856
     - +1.865
   * - hold, ff (ns)
     - +0.049
     - +0.064
   * - slew pins over 0.75 ns at ss
     - 195
     - 12
   * - worst slew at ss (ns)
     - 1.239
     - 0.836
   * - own clock check, clk_core skew at ss (ns)
     - 0.477
     - 0.437
   * - lane 0 gated branch at ss (ns)
     - +0.202
     - +0.161
   * - placed cells
     - 66,459
     - 66,581
   * - static IR drop
     - 0.197%
     - 0.198%
   * - power (estimate)
     - 106.7 mW
     - 106.8 mW

The own checks: four-state reset (2,002 checks), scan shift (8 chains, 4,573 flops) and
floorplan (starting utilization 44.92%) pass; the clock check passes at the fast corner and
misses the skew at the slow one.

Revision B
----------

In the same ``make signoff``, revision B's ECO stage stopped in its first antenna round::

    eco: 99 cells added, 16 of them repeaters, 3 taps
    eco: antenna round 1, 7 nets over the antenna ratio
    eco: 473 decap and fill cells removed beside 14 gates
    [INFO DPL-0035]  ANTENNA_1254
    [ERROR DPL-0036] Detailed placement failed.

The run ended there after 12,921 s (``status 1``). The stage removed only the fill within
25 um and one row of each gate over the ratio, and locked every other cell, and on the
repaired layout one diode found no site. A second try with 50 um and two rows stopped the
same way (1,094 fill cells removed). The antenna rounds now work as in the detailed-route
stage (all fill out, diodes placed, fill back), and revision B's layout, views, sign-off
and own checks were run again in the same clone with ``make -o final eco-layout eco-views``
and the targets after it, on the base database of this run, with the clone at a9e8743. The electrical repair stage is
left out of revision B, because it routes the whole block anew and would rewrite the
frozen base's wires everywhere.

Revision B's sign-off run (``make eco-signoff SIGNOFF_FLAGS=--record``)::

    PASS  rebuilt design size structure equiv frozen antenna lvs grid placement ... goals
    OPEN  electrical  slew/func/ss_100C_1v60: 26 pins over; worst eco_write_decode/B 1.134 ns (at most 0.75)
    SIGNOFF OPEN srp-eco (not signed off): 29 passed; open: electrical

``frozen`` passed on the clock tree, pins, pin order and outline: 99 cells added, none moved,
resized or removed. Setup +1.858 ns, hold +0.065 ns, IR drop 0.198%, power 106.9 mW. Twelve of
the 26 slew pins are the base revision's. The other 14 lie on the nets of three ECO gates of
the smallest size, which the ECO stage places in fill runs and which drive long nets to their
first repeaters::

    eco_write_decode/B    1.134    eco_request_idle/Y      1.134
    eco_term_cut_gate/X   1.125    eco_term_cut_buffer_1/A 1.126
    eco_address_control/X 1.040    eco_repeater_1/A        1.041
    u_regs/cfg_low_cut$_DFFE_PN0P_/Q  0.754

Sizing those drivers up is the fix; it was not made in this run. The own checks on revision
B: four-state reset, scan shift (8 chains, 4,575 flops), floorplan and the macro comparison
pass; the clock check misses at the slow corner (0.443 ns, lane 0's branch +0.159 ns) and
passes at the fast one (0.161 ns). Its routed loop slack is 2.423, 2.961 and 3.123 ns and
its accumulate slack 3.993, 3.980 and 3.230 ns in lanes 0 to 2.

Release runs
------------

``signoff run signoff/srp.toml --release`` with this run's views committed:

* base revision: SIGNOFF FAIL, 30 checks pass (``rebuilt`` 6 of 6 among them), ``electrical``
  fails as an open item.
* revision B (run in its patched tree): SIGNOFF FAIL, 30 checks pass (``frozen``, ``goals``
  and ``rebuilt`` among them), ``electrical`` fails as an open item.

Release 1.0 was not made, because both revisions have open items.

Not checked
-----------

* Revision B was not built in the single ``make signoff``; its part ran again after the fix
  above, in the same clone and on the same base database.
* A ``make layout-image`` started by mistake in another checkout with this run's build
  folder at 19:52 ran the kit, synthesis, floorplan, power grid and scan stages again in it
  before it was stopped. Their outputs came out byte for byte as before (compared with route
  run 4's), and no later step of this run reads their stamps.
* Revision B's slew misses of its own were not repaired, and its loop slack comes from the
  flow report, not from sign-off.
* The first ``--release`` run of revision B was made from a copy of its patched tree in
  another folder, where the ``[frozen]`` start database (``../../flow/6_final.odb``) did not
  resolve. ``frozen`` and ``goals`` could not run there, and that run is not counted.
