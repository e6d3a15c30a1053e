Design review
=============

The plan was reviewed before design work by reviews that worked concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification, and the test
or run that covers it. The second table holds cases found by a later reading of the plan,
the third the reading of the revision B ECO plan, the fourth the reading of the redrawn
floorplan, the fifth the reading of the clock plan that splits the tree by macro side, and
the sixth the reading of the power plan of release 1.2 (power round 1 record). "Open" in the last column means that the covering test or run has not passed yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With the reload-or-hold select in the phasor loop, scan flop, Booth select, five
       carry-save levels, prefix adder, select and wires add up to about 13 ns against
       (13.333 - 0.4) / 1.05 = 12.3 ns at ss.
     - serious
     - Hold by the lane's own clock gate with a registered enable; reload by zeroing the
       registered Booth digits while the start phasor enters the constant row; accumulate
       multiplier on its own phasor copy (about 11.3 ns).
     - Loop slack at ss for each round and the lockstep comparison with the reference RTL
       (loop records in runs/). Round 1: +2.13 ns after synthesis; routed slack open. The
       lockstep comparison with the first passing RTL misses in round 1 on report timing that
       came before the loop change, and passes from commit e11b8e1 on (placement run 5).
   * - DR2
     - Four lanes with their own 48-wire phasor buses need about 227 wires in the lower half
       of the 80 um gap; five or six lanes overflow it, and the canyon is 72% full at six.
     - serious
     - One shared 24-bit phasor bus with lane and start/step tag; canyon height derived from
       ``LANES`` before the floorplan.
     - Global-route congestion of the gap at the chosen ``LANES``: no overflow at three lanes
       in placement run 3 and in the global route of the redrawn floorplan. That floorplan has
       no canyon and keeps the lanes and the phasor bus south of the quad, so the bus no
       longer enters the gap (FP4).
   * - DR3
     - In a stack of two banks the upper bank's ``dout0`` faces the lower bank across two
       halos, 150 to 320 um of wire against a 27.6 fF limit; read data routed to the canyon
       middle reach about 100 fF.
     - serious
     - Orientation per instance so every data edge faces rows at least 60 um deep; a read
       register in a row along each bank's data pins, then the broadcast register.
     - Floorplan check in CI, which holds all four pair banks in R0 with 68 um of rows before
       the upper banks' data edges in the redrawn floorplan; capacitance on ``dout0`` and SRAM
       read slack at sign-off. Open. Nothing holds the read registers at their pins yet (FP1).
   * - DR4
     - ``reg_rdata`` launched by clk_core flops against a 10 ns clk_reg budget leaves about
       -3.3 ns, and an asynchronous declaration drops the budget.
     - serious
     - Read data captured into clk_reg flops on the synchronized done; ``reg_rdata`` and
       ``reg_ack`` come from clk_reg flops; the core-to-capture path is a qualified crossing
       with a maximum delay.
     - Sign-off timing of ``reg_*`` outputs at ss and ff; crossings check. Open.
   * - DR5
     - Macros placed flush leave tied port-1 pins on the core edge with no row for a tie
       cell.
     - minor
     - A macro whose port-1 pins face the boundary stands at least 30 um from it.
     - Routing and LVS in the first full sign-off run. Open.
   * - DR6
     - After ``rst_core_n`` alone the core replays the last request against a cleared flag,
       and a ``rst_reg_n`` pulse during a request gives two accesses to address 0.
     - serious
     - Level handshake across the clocks; every flop reset only by its own domain's reset;
       requests accepted only while both domains are out of reset; minimum reset lengths
       derived in the interface document.
     - Bench runs ``reset_core``, ``reset_reg`` and ``reset_both``.
   * - DR7
     - A window read at a batch end loses a power write or returns a wrong word; a window on a
       pair bank takes the broadcast's read slot.
     - serious
     - Window only on the power banks, through port 0 with datapath priority; the scan yields
       to a waiting read, so the wait is at most 8 cycles; ``MAP_READY`` marks a complete map.
     - Bench run ``window``.
   * - DR8
     - At 3, 5 or 6 lanes the last batch's idle lanes wrap to direction 0, which is then ranked
       twice.
     - serious
     - Lane-valid mask on the last batch; refinement from one flat counter.
     - ``scripts/lanes_check.sh`` builds the RTL at ``LANES`` 3, 5 and 6 and passes the
       test-grid cases (``make lanes``, in CI).
   * - DR9
     - Coordinate writes take at least 1.6 us and straddle pair boundaries, so one frame mixes
       geometries.
     - serious
     - Shadow copies loaded at a frame start only after ``APPLY``.
     - Bench run ``config``.
   * - DR10
     - After a core reset in mid-frame the rest of the frame fills a cleared buffer and is
       reported with stale phases; an out-of-range bin folds onto another slot.
     - serious
     - Fixed word order; the intake checks every index and ``spec_last``; broken and partial
       frames are dropped and counted.
     - Bench run ``malformed``.
   * - DR11
     - With a dominant talker its grid neighbours outscore a second talker, so all four
       refinements go to one talker.
     - serious
     - Four strongest local maxima, eight neighbours, azimuth wrapping.
     - Bench run ``talkers``.
   * - DR12
     - "No sine table" reached into the pair builder, which needs a cheap phase-to-phasor
       conversion.
     - minor
     - The rule applies to the delay unit; the pair builder uses a 65-entry quarter-wave table.
     - Specification, section "Pair phasor".

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A register-port reset that asynchronously clears core-side crossing flops lets a write
       enable fall inside the setup window, so a coordinate register loads partly.
     - serious
     - No flop is reset by the other domain's reset pin; the far side sees a reset only
       through its synchronizers, so an access happens whole or not at all.
     - Bench run ``reset_reg`` (reset started in every cycle of a write crossing, value read
       back).
   * - R2
     - A request raised during or just after a core reset is ignored as an edge and never
       acknowledged, and the host hangs.
     - serious
     - The request is a level, accepted once both domains are ready; a request cut by a core
       reset is performed after it; ``reg_ack`` lives in clk_reg.
     - Bench run ``reset_core``.
   * - R3
     - A core reset in the middle of a report shifts every later report, because the port has
       no word position.
     - serious
     - Every report word carries its position in bits 31:29; the receiver restarts at
       position 0.
     - Bench run ``reset_core`` with a report parser that is not reset with the core.
   * - R4
     - Row 0 repeats a pole talker's maximum every few azimuths, so its copies take all four
       places; a compact array gives a single maximum and leaves three places undefined.
     - serious
     - Every direction of row 0 is a neighbour of every other; ties go to the lower index;
       missing places are filled with the strongest other directions, marked as fills, and
       update no slot.
     - Bench run ``talkers`` (cases with a talker below the array and with a compact array).
   * - R5
     - Writes made while ``APPLY`` is pending mix two configurations in one frame.
     - serious
     - Any write to a shadowed register cancels a pending apply; a load that meets a write in
       one cycle takes the old values.
     - Bench run ``config``.

Revision B
----------

This reading covers the specification's section "Revision B", the interface's section "Low
cut", ``eco/low_cut.patch`` and ``flow/eco.tcl``. Figures marked as a trial come from the ECO
script's queries and cell placement on route run 3's final database, with parasitics
estimated from placement. The trial stopped at detailed routing, because that database was
saved after extraction (DRT-1010), so nothing here rests on a routed ECO. Rows of severity
"none" are hazards that were worked through and found handled, with the reason in place of
a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO1
     - After the ECO route, any net over the antenna ratio starts ``repair_antennas`` while
       every free site still holds decap or fill and no base cell is locked. On route run 3's
       final database, which has 16 such nets, that repair stops with DPL-0036 because none of
       its 30 diodes finds a site (DPL-0037 asks for the fill to be removed first), so the
       script ends before ``save_stage``. The rounds also repair base nets, whose diodes count
       against the 300 cells.
     - serious
     - Run the antenna rounds as the detailed-route stage does. Take the fill out, pad the
       conb_1 cells, lock every base cell while the diodes are legalized, repair only nets
       that the ECO changed, then ``place_fill`` (which keeps the fill_1 beside the ties),
       ``check_placement`` and route.
     - Revision B run 1: the rounds free the fill beside each gate, lock the base cells and
       pad conb_1; antenna, placement and frozen pass, 99 cells added and none moved
       (``runs/eco_run1.rst``).
   * - ECO2
     - The new gates hang on the register outputs and no buffer is added. In the trial,
       ``cfg_low_cut`` runs 1,436 um from ``u_regs`` to the decode beside ``issue_bin``
       (0.25 pF on an sdfrtp_1 whose limit is 0.12 pF, 3.26 ns slew), ``eco_term_cut`` reaches
       the lane buffers over 762 um (0.14 pF on an and3_1 against 0.10 pF, 2.04 ns), and the
       ``CONTROL`` decode beside ``grid`` pulls ``cross_addr``, ``cross_we``,
       ``cross_wdata[2]`` and ``request_seen`` about 850 um from their registers
       (``cross_addr[7]`` goes from 0.01 pF and 0.14 ns to 0.17 pF and 2.51 ns). 57 pins break
       the 0.75 ns slew limit and 7 outputs their capacitance limit, none of them in the base
       at the same estimate. Setup still holds (+4.94 ns through ``term_cut``).
     - serious
     - Take the write and load selects from the select nets of the existing enable muxes of
       ``grid`` and ``cfg_grid``, tap the buffered copies of the crossing registers that already
       reach ``u_regs``, buffer ``cfg_low_cut`` towards the lanes, and run ``repair_design`` on
       the changed nets with the base's margins, counting its buffers in the 300 cells.
     - The ECO stage now taps far base nets with a buffer at their driver and puts repeaters
       on new nets every 400 um (16 repeaters, 3 taps in revision B run 1). Electrical stays
       open there: 205 slew pins against the base's 195. Open.
   * - ECO3
     - The patch changes no test. The sign-off bench of the patched copy fails its ``regs``
       run (``CONTROL (0x01) reads 00000007, expected 00000003`` and three more), because the
       testbench holds bit 2 reserved. No bench run sets ``LOW_CUT`` in a frame, so the
       bench, gate-level simulation and mutants of revision B never see a power without
       bins 4 to 7, a ``CONTROL`` write in mid-frame or an ``APPLY`` cancelled by one.
     - serious
     - eco/ carries a testbench patch with revision B's read-back of bit 2 and a ``low_cut``
       run in ``design.json`` that plays both segments of the model's ``low_cut`` case,
       with ``CONTROL`` writes in mid-frame with and without ``APPLY`` and one that cancels a
       pending ``APPLY``.
     - ``eco/low_cut_bench.patch`` with the ``low_cut`` and ``low_cut_apply`` runs; sign-off
       bench of revision B (``make eco-bench``) 16 of 16, and 16 hand mutants of the low-cut
       logic fail it (``runs/eco_bench.rst``).
   * - ECO4
     - ``make signoff`` builds and judges the base revision only. No target runs
       ``eco-signoff``, the scan shift simulation, the four-state reset simulation and the
       clock, floorplan and scan checks never see revision B, and no LEF, Liberty or SDC
       view of it is written. A broken chain splice would pass unnoticed.
     - serious
     - ``make signoff`` runs ``eco-signoff`` and the own checks on ``build/eco/flow``, and a
       views target writes revision B's hand-off views.
     - ``make signoff`` now runs ``eco-layout``, ``eco-views``, ``eco-signoff`` and
       ``eco-own-checks`` (scan shift, four-state reset, clocks, floorplan, macro places) after
       the base revision.
   * - ECO5
     - Bin window on the accumulate path, bins 4 to 7 of every pair, batch and pass.
     - none
     - The term register loads the term of the bin issued four cycles earlier, through a
       fixed pipeline. ``issue_bin`` stops only at 0 (pass start and the
       ``load_pending`` wait at a pair boundary) and wraps to 0 after the last pair, so it
       stands at 4 to 7 exactly while the lanes form the terms of bin indices 0 to 3, in the
       coarse and the fine pass alike. Terms formed during a wait are dropped by
       ``term_valid``.
     - ``make eco-case-run`` (segment 0 of the ``low_cut`` case passes, windows one bin early
       or late fail). Later segments open (ECO3).
   * - ECO6
     - ``CONTROL`` writes in mid-frame, with and without ``APPLY``, and a write that cancels
       a pending ``APPLY``.
     - none
     - A frame starts only with no frame in process and the correlator idle, so
       ``cfg_low_cut`` is constant over both passes of a frame. The live bit follows every write, and the apply
       rules are those of revision A, untouched by the ECO. A load that meets a write takes
       the old live bit, as for ``grid``.
     - Open (ECO3).
   * - ECO7
     - Gate-level logic of ``flow/eco.tcl`` against the patch, for ``low_cut``,
       ``cfg_low_cut``, ``cross_rdata[2]`` and every ``term`` bit of the three lanes.
     - none
     - Each next state matches. The write select equals ``write`` with address 0x01 (a
       write excludes a window read), the load is ``frame_start`` and ``apply``, the read
       term implies ``perform``, which selects ``read_value``, so the OR is exact, and the
       term gates are and2b (X = !A_N & B). Every pin function was checked against the kit's
       Liberty. In the trial every register query finds its one instance, and each lane
       its 21 term registers.
     - Sign-off equivalence check of revision B. Open.
   * - ECO8
     - Hold of the two new flops on ``grid``'s clock leaf.
     - none
     - Trial at ff_n40C_1v95: functional hold into ``cfg_low_cut`` +0.57 ns, and in shift mode
       +0.42 ns (``grid`` to ``low_cut``), +0.52 ns (to ``cfg_low_cut``) and +1.12 ns (to
       ``threshold[12]``). The D inputs from ``cross_wdata`` are crossings without a hold
       check.
     - ECO sign-off run (hold, both modes). Open.
   * - ECO9
     - Scan chain length and order after the splice.
     - none
     - The chain through ``grid`` grows by 2 of about 680 flops, far inside the 10% between
       chains 0 to 6. The order is ``grid``, ``low_cut``, ``cfg_low_cut``, then the old
       successor (``threshold[12]`` in the trial), with one scan input on each net.
     - Scan shift check and floorplan check on revision B. Open (ECO4).
   * - ECO10
     - Cell budget of 300 added or moved, fill included.
     - none
     - The trial adds 80 cells, removes 85 decap and fill cells and adds 77 fill cells, 157
       added before diodes and the buffers of ECO2. No base cell moves in the script's own
       placement, and no new cell lands beside a conb_1.
     - ECO sign-off run, goal ``eco_cells``. Open.
   * - ECO11
     - Reset values of the live bit and the shadow.
     - none
     - Both flops are sdfrtp on ``grid``'s ``RESET_B`` net, the core reset, and reset to 0
       as in the patch.
     - Sign-off equivalence check (resets) of revision B. Open.

Redrawn floorplan
-----------------

The floorplan was redrawn without the canyon. All four pair banks stand in R0 with their
data edges south, the upper banks' data edges face a channel of two halos and 60 um of rows,
and the lanes sit south of the quad. The cases below were worked through that plan. Their
figures come from a database of the redrawn floorplan built from the RTL of 953b65b, which
has the same macros and pins, taken through placement, the clock tree and global routing
(no overflow on met1 to met4, 12.78% of the resource). Track counts take met2 and met4
across a row of macros and met1 and met3 along the channel, less the tracks under the met4
straps and the met1 rails.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FP1
     - The read registers of the left-hand banks do not sit along their data pins. The
       broadcast register and its multiplexer are placed under bank 3 (x about 1,710 um) and
       pull them east, so bank 0's registers stand 447 to 772 um from their ``dout0`` pins and
       bank 2's 287 to 711 um, behind 164 and 133 repair buffers (up to seven a bit). Banks 1
       and 3 keep theirs within 338 um and two buffers. The chain takes about 2 ns of the half
       cycle after the macro's falling-edge read (bank 0 slack +3.43 ns at placement, typical
       SRAM view).
     - minor
     - The placement stage must put each wrapper's read registers in a row along its own
       ``dout0`` pins and fix them before global placement, and the floorplan check must
       measure the distance from each ``dout0`` pin to its register.
     - Open. Sign-off capacitance on ``dout0`` and SRAM read slack see only the effect,
       because repair buffers every long net.
   * - FP2
     - The core group is placed midway between the spectrum and register groups
       (``clk_core`` at x = 797 um), while the clocked registers centre under the quad. After
       the clock tree the register tree's root buffer stands at (1475, 685) um, about
       1,360 um of port net (0.31 pF) from the pin, and the pin and its two loads see 0.79 to
       0.80 ns of slew against 0.75 ns.
     - minor
     - The root clkbuf_16 must stand beside the ``clk_core`` pin, as section "Clock tree" of
       the specification states, so that a buffer drives the long run. Moving the core group
       east to just before ``reg_addr[0]``, which the frozen order allows, shortens the run
       by about 400 um.
     - Clock-tree report of the flow and the sign-off slew check on the redrawn floorplan.
       Open.
   * - FP3
     - The floorplan check accepts a macro whose port-1 pins face the core edge from 30 um
       on, while the specification sets 40 um. At 30 um the 20 um halo leaves 10 um rows,
       which get no taps, and placement run 1 had 26 tie cells of port-1 pins more than 15 um
       from a tap. The redrawn floorplan keeps 40.02 um at the west and east edges and
       45.86 um at the north edge, so only the check falls short.
     - minor
     - The floorplan check must hold the stand-off at 40 um, the halo plus 20 um of rows.
     - The tap rule of the early sign-off run in CI catches the tie cells. The check's own
       limit is open.
   * - FP4
     - The upper banks' write data, address, read data and clocks reach the logic south of
       the quad through the channel and then the 80 um gap or the side channels, because no
       signal crosses a macro. Beside the lower row the gap has 174 met2 and 87 met4 tracks,
       17 of them under its six straps, so 244 in all. The global route crosses it with 63 to
       67 nets (at most 48 on met2 and 20 on met4), and the west and east openings with at
       most 79 nets on 394 tracks and 81 on 1,017. Along the channel (428 tracks beside the rails)
       the busiest cut carries 123 nets. Beside the upper row only SRAM clock nets cross.
     - none
     - None needed. The lanes and the delay unit sit south of the quad, so the shared phasor
       bus stays below y = 483 um and the gap is at most 28% full.
     - Global route of the redrawn floorplan at three lanes: no overflow.
   * - FP5
     - The channel must hold the upper banks' 66 read registers with their clock leaves, the
       ties of the lower banks' north pins and repair buffers. Snapped to the row grid it is
       108.4 um high with 68.4 um of rows beyond the halos, and the placed database puts
       1,370 cells there (10,377 um2, 10.5% of its rows), 697 of them from the pair builder.
       Every two macros stand at least two halos apart (gap 80.0 um, side channels 128.4 um).
     - none
     - None needed.
     - Floorplan check in CI (rows before each data edge, halos), passing on the redrawn
       placement.
   * - FP6
     - In R0 the lower banks' north edge, with two ``addr1`` pins tied low, ``clk1`` and the
       open ``dout1``, faces the channel, and bank 2's ``csb1`` and five ``addr1`` ties on its
       east edge lie in the gap. Each tie stands 21 to 22 um from its pin in the first row past
       the halo, and every cell of the placed database lies within the tap distance.
     - none
     - None needed.
     - Early sign-off run (placement, taps) on the redrawn placement: pass. Routing and LVS of
       the ties at sign-off: open.
   * - FP7
     - The lower banks moved up about 117 um and turned from MX to R0. The met5 straps still
       land on every macro's met4 supply bars, four met5 straps of each net cross the channel,
       and 101 met4 strap pieces feed its rows. A met5 strap over the lower row crosses at most
       four SRAMs (phase bank 1, banks 2 and 3, the fine power bank), about 0.74 mA at 5 mW
       each over 15 straps. Even on top of the average 0.91 mA, a strap fed at both ends then
       drops 5.4 mV, 0.30% of 1.8 V against 3%.
     - none
     - None needed.
     - Supply check of the CI flow on the redrawn placement: pass. Static IR drop of a sign-off
       run on this floorplan: open (route run 3 measured 0.20% on the old one).
   * - FP8
     - The outline stays at 2942.16 um by 1852.32 um (core 5,348,750 um2) although the RTL
       changed after the first freeze. The frozen RTL's 382,651 um2 of cells (placement run 5)
       and 2,019,951 um2 of macros give a starting utilization of 44.92%, against 45.00% for
       the RTL of 953b65b, at an aspect of 1.596.
     - none
     - None needed.
     - Report of the floorplan stage, the floorplan check (44.0% to 46.5% at global
       placement) and the die-area goal of the limits.
   * - FP9
     - The redraw left the pins as they were, on the south edge on met2 in the frozen order.
       The register port lies at x = 1,446 to 1,591 um under its group (1,217 to 1,497 um) even
       with the lanes south of the quad. The medians of the intake and the report buffer lie
       180 to 195 um to the side of their groups.
     - none
     - None needed, apart from the core group (FP2).
     - Floorplan check in CI (south edge, frozen order, layer), passing on the redrawn
       placement.
   * - FP10
     - The first plan kept the room for revision B in the canyon, and the redrawn plan names
       none. Revision B adds about 70 gates next to the lanes' term flops and two flops in the
       register file. In the placed database no 40 um square of the core is more than 60% full
       (densest 59.8%), so free sites lie within 40 um of every cell, the lanes' term flops
       included.
     - none
     - None needed.
     - Revision B layout stage on a routed database of the redrawn floorplan. Open.

Clock plan by macro side
------------------------

This reading covers the specification's section "Clock tree" after the tree was split by
macro side and the route made in full once. The reading had only the requirements and that
section. Its suggested fixes are summarized in the fix column together with what the flow does.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT1
     - Nothing in the text keeps an SRAM clock buffer or a moved register off a leaf below a
       phasor gate, and moved registers can push a leaf past 20 registers or 60 um.
     - serious
     - The flow already restricts both moves to leaves of the same root, which is the clock pin
       or the gate output, and the specification now says so. The 20-register and 60 um limits
       are not checked after the moves.
     - Own clock check, SRAM pins against their registers, in route run 8 (pass, within 0.151
       ns at ss). Leaf limits: open. On route run 8's final database
       (``scripts/closure/leaf_limits.tcl``) one of the 380 leaves holds 21 registers and 190
       spread their registers over more than 60 um (median 60 um, at most 208 um on lane 0's
       phasor leaves), the same at the clock-tree stage. The builder's clustering settings are
       targets that it does not hold, and the flow does not enforce them.
   * - CT2
     - Moving every phasor gate onto the net of the shallowest gate can shorten all gated
       branches, and the shared gate net is outside the behind-macro rule.
     - serious
     - The gates are found by query and measured by the own check at every stage. The shared
       gate net is not tested for macro detours.
     - Own clock check in route run 8: gated branches +0.272 ns on global-route estimates,
       +0.121 to +0.194 ns at the end (pass). On its routed database the gate net is 818 um
       long, against a half-perimeter of 765 um round its driver and the three gates, and lies
       south of every SRAM, so it makes no detour there. The flow still does not test the gate
       net, which stays open.
   * - CT3
     - A copy fed from its driver's input net puts the detour on that net, so the copy's sinks
       and the net's other sinks come late, and no trim step corrects a late leaf.
     - serious
     - Taken after route run 7, where exactly this put 12 clock pins over the slew limit and
       made the branches of clkbuf_3_2_0 late. The copies of one net now hang on a feed of
       their own (760c0f4). No late-side trim step was added.
     - Route run 8 (760c0f4 routed): edges of 0.34 and 0.36 ns on the two feeds, 0 slew pins,
       the copies' registers +0.08 ns after the mean at most, clock check pass. The late side
       still has no trim step.
   * - CT4
     - An incremental route that cannot close has no next step, and no extraction and clock
       check follow the last round.
     - serious
     - Only the changed cells move, since every other cell is locked during legalization. Nets
       named by a violation are routed again up to three times, then the block is routed anew
       and the full route is logged with its reason. The third electrical round extracts and
       counts, and the own check runs on the final extraction.
     - Route run 7: one full route, both incremental routes closed at once with 0 violations.
   * - CT5
     - A sink across a pair of abutting banks is behind neither alone, and the net from an SRAM
       clock buffer to its pin is not tested.
     - moderate
     - The test also counts two paths blocked by two different macros. SRAM clock buffer nets
       are not tested, because the buffer stands beside its registers' leaf by design.
     - Route run 8: every SRAM clk0 within 0.151 ns of its registers at ss (pass). The nets
       from an SRAM clock buffer to its pin are still not tested for a detour, so this stays
       open.
   * - CT6
     - A copy placed at the group's centre can be legalized back behind its macro, and the test
       is not repeated.
     - moderate
     - The clock-tree stage of 760c0f4 tests the copies' nets again after legalization and
       reports any sink still behind a macro.
     - Route run 8: ``cts: 0 sinks of the copies behind a macro after legalization``.
   * - CT7
     - One clkbuf_2 of fixed delay can overshoot or fall short, and hold repair can load the
       phasor loop's select.
     - moderate
     - Leaves more than 0.3 ns early get two buffers. Loop slack is recorded for every routed
       run.
     - Route run 8: loop slack 2.474 ns at the worst lane, hold +0.069 ns at ff.
   * - CT8
     - Matching the clk_reg and clk_core means at one corner leaves shift-mode hold to chance
       at the other.
     - moderate
     - No scan chain mixes the clocks (chain 7 holds the clk_reg flops). Shift hold is timed by
       the sign-off command at both corners.
     - Sign-off slack in shift mode, route run 8 (pass).
   * - CT9
     - Revision B gives no rule for the leaves of its new flops and no clock check.
     - moderate
     - The own clock check runs on revision B at both corners, and the sign-off command's
       frozen check keeps the tree.
     - Route run 8, revision B: clock check 0.364 ns at ss (pass).
   * - CT10
     - With 5% OCV the targets can be read with or without derate.
     - minor
     - The own check measures without derate, and the sign-off slack carries the derate.
     - Sign-off slack, route run 8 (pass).

Power plan
----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW1
     - Measure A with ``clk1`` tied low. The port-1 select flop of the macro is clocked by
       ``clk1`` and the wordline enable is the inverted clock ANDed with it, so a macro that
       powers up selected keeps a port-1 wordline and the sense enable on for good, and a
       port-0 write into that row can fail (kit netlist, ss, 100 C).
     - serious
     - ``clk1`` is tied high, which holds the inverted clock and so both enables low whatever
       the flop holds. The floorplan check requires ``clk1`` and ``csb1`` of every macro on a
       tie-high output.
     - Floorplan check on the final databases of route runs 10 and 11, both revisions in route
       run 11. Seen failing on route run 9's final database, where ``clk1`` is on the SRAM
       clock buffers.
   * - PW2
     - The plan said that A leaves every branch as it is. Each of the eight ``clk1`` buffers
       comes off a leaf net, so those leaves move by a few tens of picoseconds against 0.025 ns
       of skew margin at ss.
     - minor
     - The claim is withdrawn. The pilot starts only when the clock check at global route meets
       its three targets, or misses only where the electrical repair rounds act (an early leaf
       or SRAM clock), and setup at ss is at least +0.5 ns. The second clause was added before
       route run 10, whose pair bank 1 SRAM clock was 0.531 ns early at global route.
     - Clock check at the tree, global-route and final stages of route runs 10 and 11.
   * - PW3
     - With ``clk1`` tied, the timer lists the eight ``clk1`` pins as unclocked.
     - minor
     - The record says so. The pins are constant, so no endpoint behind them is left
       unconstrained.
     - Sign-off ``constrained`` check of route runs 10 and 11, and the CI flow check, which
       accepts the warning only for a macro ``clk1`` on a tie-high output.
   * - PW4
     - The kit's SRAM view charges every clock transition whatever the select. On the macro's
       netlist an unselected port's clock drives only its driver, a few gates and its input
       flops (0.8 to 1.2 pJ a transition at tt), so on silicon A and B save far less than the
       view says.
     - minor
     - The record and the specification mark the saving as the sign-off model's, resting on the
       typical-only SRAM view.
     - None. A record change.
   * - PW5
     - The plan gave B's saving on the pair banks as the share of cycles with the select active
       (1.0 mW). It is the idle share, 7.27 mW.
     - minor
     - Corrected, so B in full is 13.6 mW.
     - None. A recalculation.
   * - PW6
     - A clock gate between an SRAM's clock buffer and its pin adds 0.27 to 0.29 ns at ss, over
       the 0.4 ns SRAM target from 0.151 ns. The gate's enable needs 0.40 ns of setup, 0.3 ns
       more than ``csb0``.
     - serious
     - B, if tried, puts an sdlclkp_4 in place of the SRAM clock buffer and reports the enable
       paths on their own.
     - B was not tried. Clock check and enable setup at global route before any pilot with B.
   * - PW7
     - The clock-tree stage moves every clock gate onto the net of the shallowest one. Gates of
       B or C would join the phasor gates' net, which would span about 2.4 mm, and the 0.2 ns
       target names only the phasor branches.
     - serious
     - A gate of B or C gets a net of its own at the level of the leaves that it replaces, the
       stage finds the phasor gates by name, and the clock check lists every gated branch.
     - B and C were not tried. The clock check of any run with them.
   * - PW8
     - The lanes wait on 0.7% of the cycles and the phasor is already gated, so D can save
       about 0.1 mW, and it adds logic to the loop path.
     - minor
     - D is dropped.
     - None.
   * - PW9
     - E lets slack shrink to +0.5 ns, but revision B puts a gate in front of the lanes' term
       registers and must keep 1.5 ns there.
     - serious
     - E, if tried, leaves the paths into the term registers out.
     - E was not tried. Revision B's ECO and its accumulate slack on any run with E.
   * - PW10
     - The plan judged the pilot on the base revision only, while A changes the frozen RTL that
       revision B's ECO starts from.
     - serious
     - The specification records the third RTL change, and the pilot runs revision B's ECO on
       its own base database and signs off both revisions, power included.
     - Route run 11, both revisions (route run 10's revision B results were lost with its
       machine).
   * - PW11
     - The 2 mW allowance between the estimate and sign-off was not argued, and the plan had no
       rule for a pilot that misses 96.0 mW.
     - minor
     - The estimate is run on route run 9's global-route database, and its gap to route run 9's
       sign-off figure corrects A's estimate. A pilot over 96.0 mW sends the plan on to B.
     - Power round 1 record, estimate on route run 9 at global route.
   * - PW12
     - The plan named banks from an activity table that it did not hold yet.
     - minor
     - The table is in the record.
     - ``scripts/power/bank_activity.sh``.
   * - PW13
     - The listed clock-buffer parts left 1.001 mW of the 15.387 mW unnamed.
     - minor
     - The record names it (dummy loads, copies behind the macros, root delay buffers).
     - ``scripts/power/breakdown.py``.

The reading also worked these cases and found no fault: the figure of A from the kit's
Liberty (14.612 mW for the eight port-1 clocks, and 2.07 mW less for one 512x32 macro in
OpenSTA with ``clk1`` tied), the plan's sums, the constant ``addr1`` and ``csb1`` pins, A in
scan shift, ``test_mode`` and resets, the tie cells and routing of ``clk1`` beside ``csb1``,
B in the first cycle after a reset and during an access (the enable is latched in the low
phase and the falling edge of the access always passes), B and C in scan shift (``scan_en``
opens the gates), and revision B's two new flops, which join ungated leaves.
