Design review
=============

The plan was reviewed before design work by reviews that worked concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification, and the test
or run that covers it. The second table holds cases found by a later reading of the plan.
"Open" in the last column means that the covering test or run has not passed yet.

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
       came before the loop change, and passes from commit 5dd2830 on (placement run 5).
   * - DR2
     - Four lanes with their own 48-wire phasor buses need about 227 wires in the lower half
       of the 80 um gap; five or six lanes overflow it, and the canyon is 72% full at six.
     - serious
     - One shared 24-bit phasor bus with lane and start/step tag; canyon height derived from
       ``LANES`` before the floorplan.
     - Global-route congestion of the gap and canyon at the chosen ``LANES``: no overflow at
       three lanes (run records, global route of placement run 3), with the lanes placed south
       of the quad; open again once they sit in the canyon.
   * - DR3
     - In a stack of two banks the upper bank's ``dout0`` faces the lower bank across two
       halos, 150 to 320 um of wire against a 27.6 fF limit; read data routed to the canyon
       middle reach about 100 fF.
     - serious
     - Orientation per instance so every data edge faces rows at least 60 um deep; a read
       register in a row along each bank's data pins, then the broadcast register.
     - Floorplan check in CI; capacitance on ``dout0`` and SRAM read slack at sign-off. Open.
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
