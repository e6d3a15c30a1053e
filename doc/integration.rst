Dedza-SRP integration notes
===========================

``srp`` is a hard block of about 2.94 mm by 1.85 mm with every pin on its south edge, next
to the audio DSP. This note is for the chip team that places it. The ports, registers and
reset behaviour are specified in the interface document.

Clocks and resets
-----------------

``clk_core`` runs at 75 MHz and ``clk_reg`` at 50 MHz, with no phase relation. Both resets
are asserted asynchronously and released inside the block through a two-stage synchronizer
of their own clock, so they may come straight from the chip's reset controller. Each must be
held low for at least 80 ns with both clocks running. The register port accepts no request
until both domains are out of reset, and a request raised earlier simply waits.

In scan shift both clock ports carry the 20 MHz tester clock, ``scan_en`` and ``test_mode``
are high, and the eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chain 7 holds the
clk_reg flops and chains 0 to 6 the clk_core flops. ``test_mode`` passes the reset pins
straight to the flops, so the tester controls reset during scan.

Pins
----

All 179 pins are on the south edge, on met2 at a 3.68 um pitch, grouped under the units that
serve them. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
   * - spectrum input
     - ``spec_data[0]`` to ``spec_data[31]``, ``spec_bin[0]`` to ``spec_bin[7]``,
       ``spec_mic[0]`` to ``spec_mic[2]``, ``spec_last``, ``spec_valid``, ``spec_ready``
   * - core clock and reset
     - ``rst_core_n``, ``clk_core``
   * - register port
     - ``reg_addr[0]`` to ``reg_addr[7]``, ``reg_we``, ``reg_req``, ``reg_wdata[0]`` to
       ``reg_wdata[31]``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_ack``, ``clk_reg``,
       ``rst_reg_n``
   * - report output
     - ``rpt_data[0]`` to ``rpt_data[31]``, ``rpt_valid``, ``rpt_ready``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``

The order and the edge are frozen, and revision B keeps them. ``scan_en`` and ``test_mode``
must be held low in functional use.

Bringing the block up
---------------------

After reset the host writes ``MIC_0`` to ``MIC_7``, ``TRACK`` and ``CONTROL`` (grid), and then
``CONTROL`` again with ``APPLY`` set. The next frame that starts uses the new values. Until
then the block works with all coordinates at zero, which scores every direction alike.

The DSP may send frames at any time. ``spec_ready`` falls only when two complete frames wait,
which with a report sink that keeps up never happens at one frame per 16 ms. Each frame gives
one report of five words. A sink that loses track restarts at the next word with position 0.

Timing at the boundary
----------------------

The block's budgets are counted from the mean arrival of its own clock at its registers,
so the chip's clock tree should deliver ``clk_core`` and ``clk_reg`` to the pins with the
latency that the block's timing views assume. Inputs are driven by a buf_2 equivalent. The
spectrum and report interfaces allow 5.3 ns of input delay and 6.0 ns of output delay with
20 fF of load, the register port 10 ns each way with 50 fF.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, on 67 horizontal met5 straps
each, 3.2 um wide at a 27.2 um pitch, which run across the whole core and end at its east and
west edges. The chip's grid must join every strap at both ends, because no metal above met5
can reach the straps in between. The block's static drop was judged with exactly that feed
(134 points a net, at the strap ends) with the workload's power (92.0 mW in route run 12),
and came to 0.16% of the supply. The SRAMs are counted at 5 mW each, so the power and drop
figures are estimates.

From release 1.2 the macros' port-1 clocks are held high, which takes 14.6 mW off the
workload power in the sign-off model (106.8 mW in release 1.1). The kit's SRAM views charge
every clock transition whatever the select, and that saving rests on them. The macro's netlist suggests that an unselected port
draws far less on silicon, so the chip's budget should not count on the whole 14.6 mW.

Views
-----

``make views`` builds the hand-off views from the project's own files into
``build/flow/views``: the routed GDS, an abstract LEF, a Liberty timing model at
ss_100C_1v60 and at ff_n40C_1v95 (each written in a session with only that corner loaded),
the netlist, SPEF at the min, nom and max extraction corners, and the SDC of both modes. The
Liberty models come from the functional SDC without its ``set_driving_cell`` lines, so that
the clock port's driver is not counted into every arc. The SRAM macros have only a typical
Liberty view, so every figure through them is an estimate.

.. list-table::
   :header-rows: 1

   * - view
     - made from
     - use
   * - ``srp.lef``
     - the routed database, pins and obstructions on met1 to met4, supply straps on met5
     - placement and routing of the chip
   * - ``srp_slow.lib``, ``srp_typical.lib``, ``srp_fast.lib``
     - the final netlist with extracted max, nom and min parasitics at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
     - the chip's setup (slow), power and typical checks, and hold (fast)
   * - ``srp_func.sdc``, ``srp_shift.sdc``
     - the block's constraints
     - the modes' clocks and port budgets, for the chip's own budgeting
   * - ``6_final.v``, ``6_final_*.spef``, ``6_final.gds``
     - the final database
     - flat timing and the chip's GDS merge

The LEF, Liberty and SDC files of both revisions are committed under ``views/base`` and
``views/eco``, and the sign-off command checks that they equal the ones built.

Both clock trees are long: at the slow corner the registers are clocked about 3.46 ns after
the ``clk_core`` pin, and a chain of clock buffers holds ``clk_reg`` within 0.15 ns of that
latency so that one tester clock can drive both pins in scan shift. The timing views carry these
latencies.

Figures of the final layout
---------------------------

These come from route run 12, the run that built both revisions from one checkout in one
``make signoff`` (release 1.2). No pin exceeds the 0.75 ns slew limit in either revision, and
both clock trees meet their targets. Figures through the SRAMs (their clock-to-output and
setup, the power that they draw, and the insertion delay to their clock pins) rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - revision B
   * - setup slack, ss_100C_1v60, functional mode
     - +2.019 ns
     - +2.018 ns
   * - hold slack, ff_n40C_1v95, both modes
     - +0.069 ns
     - +0.070 ns
   * - clock insertion at the registers, ss (clk_core, clk_reg mean)
     - 3.46 ns, 3.33 ns
     - 3.46 ns, 3.34 ns
   * - clk_core skew at the registers, ss and ff
     - 0.328 ns, 0.119 ns
     - 0.326 ns, 0.119 ns
   * - static IR drop, strap-end feed
     - 0.160% (2.88 mV)
     - 0.160% (2.88 mV)
   * - power on the workload run (estimate)
     - 92.0 mW
     - 92.1 mW
   * - pins
     - 179 on the south edge, in the order above
     - the same

Revision B
----------

Revision B adds the ``LOW_CUT`` bit (``CONTROL`` bit 2), which software sets to keep bins 4
to 7 (below 250 Hz) out of every direction's score. It is shadowed like the other
configuration and takes effect at the first frame that starts after ``APPLY``. Software that
never sets the bit sees revision A's behaviour exactly, except that ``CONTROL`` bit 2 reads
back what was written instead of 0. The ``ID`` register is the same in both revisions, so
software tells them apart by writing ``LOW_CUT`` and reading ``CONTROL`` back. Pins, clocks,
timing views and the outline are unchanged.
