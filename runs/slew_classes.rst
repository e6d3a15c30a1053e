Slew misses of route run 4 by class, and the repair crash
=========================================================

Route run 4 (RTL of e11b8e1, flow of 46a8f8a) left 195 pins over the 0.75 ns slew limit at
ss_100C_1v60. The table below reads them on that run's final database with its own max
extraction, which gives the same count and worst pin as the sign-off command::

    u_correlator/wire12078/A                0.7500    1.2388   -0.4888 (VIOLATED)

The 195 pins lie on 31 driver nets, and the nets fall into four classes. SRAM pins count
against 0.75 ns too (the ``[[timing.macro_pin]]`` entry), so two SRAM address pins are among
them. Each of the 31 nets exists under the same name and driver in the clock-tree database,
so the estimated slew is read on the same net. The generator is
``scripts/closure/classify_slew.tcl`` (run once per stage with ``SLEW_STAGE`` set to route,
cts or groute), then ``scripts/closure/slew_table.py``, which writes one row per net.

Cause
-----

Twenty-nine of the 31 nets are repeater hops that cross an SRAM. Placement splits wires at
500 um of straight-line length, so a repeater can sit just north of a pair bank with its
load just south of it, 453 to 566 um away. Signals route on met1 to met4, which the SRAMs
block, so the router goes round the bank through the 80 um channel between
``u_pair_bank2`` and ``u_pair_bank3`` or past the edge of ``u_fine_power``. The routed wire
is 2.0 to 2.45 times the bounding box, its extracted capacitance 1.8 to 2.9 times the
placement estimate, and slews estimated at 0.27 to 0.48 ns at the clock-tree stage come out
at 0.75 to 1.24 ns. The global-route stage has no electrical repair, so nothing saw the
detour before extraction. For example, ``u_correlator/net8667`` runs from ``place8667`` at
(1702, 1323) west to x = 1365 um on met1, 435 um down met2 and back east on met1 to
``wire12078`` at (1701, 828): 1,167 um for a 497 um bounding box, 2,009 ohm.

The other two nets are ``u_fine_power`` address lines. They route almost straight (1.1
times the bounding box), but antenna repair stacked 55 and 58 diodes on them. The SRAM
views carry a gate area on every input, and the five rounds of ``repair_antennas`` in the
global-route stage added diodes each round (831, 120, 36, 33 and 22 in all), with GRT-0243
on the way. Fifty-five of the diodes on each net were already in the global-route database.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - pins
     - driver
     - worst slew (ns)
     - routed / bounding box (um)
     - wire cap extracted / estimated (fF)
     - diodes, their share of the load
   * - repeater hop over a macro
     - 14
     - 31
     - buf_4 ``place*`` or ``wire*``, loading one repeater
     - 0.753 to 1.239
     - 909 to 1,187 / 453 to 566
     - 157 to 248 / 77 to 97
     - 4, 0.1%
   * - repeater to logic over a macro
     - 13
     - 154
     - buf_4 ``place*`` (9), buf_6 ``wire*`` (4)
     - 0.804 to 1.140
     - 1,058 to 1,202 / 471 to 518
     - 191 to 247 / 80 to 86
     - 130, 4.3%
   * - bank read register over a macro
     - 2
     - 8
     - sdfxtp_4 Q
     - 0.841 to 1.075
     - 1,061 to 1,238 / 520 to 564
     - 173 to 206 / 90 to 97
     - 0
   * - SRAM address with stacked diodes
     - 2
     - 2
     - buf_4 ``place*``, one ``addr0`` pin
     - 0.928 to 0.947
     - 523 to 563 / 478 to 496
     - 92 to 99 / 78 to 81
     - 113, 35.7%

Most of the 195 pins are diode pins (134), but in the three macro classes the diodes add
at most 7% of a net's load. Disconnecting them in the routed session, with the extracted
wire kept, moves the worst slew of those nets by no more than 0.08 ns. On the two SRAM
address nets the same test brings the slew down to 0.566 and 0.596 ns.

Extracted over estimated slew, per class (minimum, median, maximum): repeater hops 1.92,
2.36, 3.10; repeater to logic 2.38, 2.90, 3.48; bank read registers 1.75, 2.00, 2.25; SRAM
address 1.82, 1.83, 1.83; all 31 nets 1.75, 2.47, 3.48.

Repair by class
---------------

Sizing was measured in the routed session, each driver swapped with the extracted wire
left in place. Repeater figures come from a model fitted to each net's sizing trials
(within 0.02 ns rms on the buffer-driven nets) and were not routed.

.. list-table::
   :header-rows: 1

   * - class
     - sizing that passes 0.75 ns
     - sizing that reaches 0.6 ns
     - repeater in the channel (model)
   * - repeater hop over a macro
     - buf_6 on 10 nets, buf_8 on 3, buf_12 on 1
     - none on ``net8667`` (buf_16 gives 0.677 ns, its route is met1 and met2)
     - buf_8, 0.590 ns at worst
   * - repeater to logic over a macro
     - buf_6 on 3, buf_8 on 8, buf_12 on 2
     - none on ``net12030`` (buf_16 gives 0.625 ns)
     - buf_8, 0.572 ns at worst
   * - bank read register over a macro
     - none, sdfxtp_4 is the largest flop
     - none
     - buf_8 after the register, 0.511 ns
   * - SRAM address with stacked diodes
     - buf_6 (0.700 and 0.670 ns)
     - buf_8 (0.581 and 0.542 ns)
     - not modelled

Sizing alone can't fix a net routed mostly on met1 and met2 (``net8667``, 2,009 ohm,
reaches 0.677 ns with buf_16, while ``net8671``, of similar length on met3 and met4 at 391
ohm, reaches 0.394 ns). A repair on the routed database must therefore size first and
insert a repeater where sizing falls short, which is what ``repair_design`` does when it
reads the extracted wires.

The repair crash
----------------

The second electrical repair of route run 3 (``repair_design -slew_margin 50
-cap_margin 50`` on placement parasitics) crashed route run 4's global-route stage twice
with signal 11. Run again on the clock-tree database with
``set_debug_level RSZ repair_net 3``, it stopped at driver 45,606,
``u_correlator/_1407_/Y``, an a2111oi_1 that drives the D pin of one register
(``issue_bin[1]``). The timing graph reports no loop there: ``sta::report_loops`` on the
clock-tree database prints none, and resizing that one cell alone, then timing, ends
normally. The debug output shows what the repair does at that driver::

    [DEBUG RSZ-repair_net] max cap violation 0.004 > 0.002
    [DEBUG RSZ-repair_net] split length=0.0
    [DEBUG RSZ-repair_net] wire wire sky130_fd_sc_hd__clkbuf_1 (1453.6 776.3)
    [DEBUG RSZ-repair_net] l=8.6 post buffer slew=0.218
    [DEBUG RSZ-repair_net] max cap violation 0.004 > 0.002
    ...

With half the limit, the driver may carry 0.002 pF, less than its single load and wire.
Each clkbuf_1 that the repair puts in front of the load sees the same, so the repair
inserts buffers at one spot without end. Every buffer adds a level to the timing graph,
and the recursive levelization runs out of stack. The loop is made by the repair, at a
capacitance margin that no cell can meet, and not by the design. At 20% margins the
clock-tree stage's repair has ended normally in every run.

The work-round is the electrical repair stage on the routed database (see
``closure_run1.rst``). It reads the extracted wires in a fresh process, at 20% margins.
On route run 4's database, without margins, it finds exactly the 31 nets of the table.
At 20% margins it found 230 nets, resized 203 cells, added 21 repeaters and 6 hold buffers,
and ended without a crash.
