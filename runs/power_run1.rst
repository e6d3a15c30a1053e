Power round 1: breakdown and plan
=================================

Release 1.1 (route run 9) draws 106.847 mW on the sustained workload at tt_025C_1v80, in
both revisions within 0.05 mW. The chip's budget asks for 96.0 mW, 10% less, with the same
function, outline, macros, pins and limits. This record takes the figures apart, finds
where the power goes and plans the measures in the order in which they are tried.

Breakdown
---------

The groups are the sign-off command's, on route run 9's final database of the base
revision with its extracted parasitics and the workload's activity (1,875,830 clk_core
cycles, two full-grid frames). Every SRAM instance is counted at its Liberty power plus the
5 mW that the specification adds for each macro.

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - clock
     - 16.139
   * - sequential
     - 14.765
   * - combinational
     - 6.579
   * - macro (Liberty 29.364, plus 8 x 5.0)
     - 69.364
   * - total
     - 106.847
   * - of it internal / switching / leakage
     - 53.552 / 13.176 / 0.118

By unit and cell class, from ``power/instances.tsv`` of the same run, summed by
``scripts/power/breakdown.py`` (the 40 mW allowance for the macros is left out):

.. list-table::
   :header-rows: 1

   * - unit
     - all
     - SRAM
     - clock buffers
     - clock gates
     - flops
     - logic
   * - pair banks (four macros, wrappers)
     - 17.433
     - 16.664
     - 0.071
     - 0.000
     - 0.429
     - 0.268
   * - clock tree and top level
     - 16.241
     - 0.000
     - 15.042
     - 0.000
     - 0.000
     - 1.199
   * - ``u_peak`` (two macros)
     - 8.945
     - 7.047
     - 0.001
     - 0.000
     - 1.891
     - 0.006
   * - ``u_intake`` (two macros)
     - 8.048
     - 5.653
     - 0.000
     - 0.000
     - 2.391
     - 0.005
   * - lanes 0, 1, 2
     - 2.757, 2.785, 2.882
     - 0.000
     - 0.097, 0.081, 0.074
     - 0.008, 0.008, 0.009
     - 0.975, 0.979, 0.988
     - 1.677, 1.718, 1.813
   * - ``u_delay``
     - 2.357
     - 0.000
     - 0.000
     - 0.000
     - 2.068
     - 0.289
   * - ``u_regs``
     - 2.144
     - 0.000
     - 0.000
     - 0.000
     - 2.141
     - 0.003
   * - ``u_pair_builder``
     - 1.414
     - 0.000
     - 0.000
     - 0.000
     - 1.412
     - 0.002
   * - correlator control
     - 0.829
     - 0.000
     - 0.021
     - 0.000
     - 0.481
     - 0.327
   * - ``u_talker``, ``u_report``, ``u_reg_port``, frame control, resets
     - 1.012
     - 0.000
     - 0.000
     - 0.000
     - 1.011
     - 0.000
   * - all cells
     - 66.847
     - 29.364
     - 15.387
     - 0.025
     - 14.765
     - 7.307

Clock buffers are counted at the unit whose gated branch they serve and otherwise at the
top level, and their power includes the clock wires and clock pins that they drive. Of the
15.387 mW, the 366 leaf buffers draw 10.078 mW, the 68 upper tree buffers 2.980 mW, the
trim and skew buffers of the electrical repair 0.881 mW and the 16 SRAM clock buffers
0.447 mW. The remaining 1.001 mW is the builder's 190 dummy loads (0.464 mW), the copies
and feeds behind the macros (0.286 mW), the five delay buffers and the register-port chain
at the clock roots (0.172 mW), and clock-buffer cells that repair used on data nets.

The SRAMs' port 1 clocks
~~~~~~~~~~~~~~~~~~~~~~~~

The largest single item is the macros' own power. The kit's Liberty views charge each
clock pin a fixed energy on every transition, whatever the chip select says: 13.808 pJ a
transition for the 512x32 macro and 9.389 and 9.589 pJ for the 1024x8 and 256x32 macros,
on ``clk0`` under every combination of ``csb0`` and ``web0`` and on ``clk1`` under both
values of ``csb1``. The wrappers use port 0 only and hold ``csb1`` high, but they drive
``clk1`` from ``clk``, as they drive ``clk0``. So half of the macros' 29.364 mW is the clock
of a port that never reads (the rest of the 29.364 mW is 0.117 mW of leakage and 0.023 mW
of switching on the macros' pins):

.. list-table::
   :header-rows: 1

   * - macros
     - ``clk0`` (mW)
     - ``clk1`` (mW)
   * - four pair banks and the coarse power bank (512x32)
     - 5 x 2.071
     - 5 x 2.071
   * - two phase banks (1024x8)
     - 2 x 1.408
     - 2 x 1.408
   * - fine power bank (256x32)
     - 1.438
     - 1.438
   * - all eight
     - 14.612
     - 14.612

The eight SRAM clock buffers that feed ``clk1`` (``sram_clkbuf_2`` to ``sram_clkbuf_16``,
even numbers) add 0.286 mW.

How often the macros are selected on port 0, from the workload's activity on ``csb0``:

.. list-table::
   :header-rows: 1

   * - macros
     - cycles with ``csb0`` low
   * - pair banks
     - 12.3%
   * - phase banks
     - 0.11%
   * - coarse power bank
     - 0.55%
   * - fine power bank
     - 0.04%

Register banks and waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops draw 14.765 mW and their leaf buffers 10.078 mW, almost all of it at the clock edge.
``scripts/power/bank_activity.sh`` measures on the RTL, over the workload case in the case
harness (1,855,122 clk_core edges; the sign-off bench runs 1,875,830 cycles of the same
case), the share of edges on which each register bank loads and the share of cycles that
each unit waits. A bank is one register variable of the RTL. It loads on an edge when its
value after the edge differs from its value before it. Each unit's waiting is read from its
own state (idle state, empty pipeline, no bin broadcast).

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - loading
     - waiting
     - flops in banks that hold on 90% of the unit's running edges
   * - intake
     - 861
     - 0.10%
     - 99.83%
     - 76
   * - pair builder
     - 466
     - 0.07%
     - 99.89%
     - 148
   * - delay unit
     - 673
     - 5.37%
     - 84.79%
     - 169
   * - correlator control
     - 130
     - 19.16%
     - 0.69%
     - 105
   * - each lane
     - 280
     - 42.88%
     - 0.70%
     - 153
   * - pair bank wrappers
     - 132
     - 12.78%
     - 0.65%
     - 0
   * - peak search
     - 616
     - 0.06%
     - 99.39%
     - 466
   * - talker
     - 165
     - 0.00%
     - 100.00%
     - 158
   * - report
     - 52
     - 0.00%
     - 100.00%
     - 0
   * - frame control
     - 17
     - 0.00%
     - 0.07%
     - 17
   * - register file
     - 610
     - 0.00%
     - 99.99%
     - 607
   * - all clk_core registers
     - 4,564
     - 9.63%
     -
     - 2,205

The lanes receive a bin on 921,088 of the 926,917 cycles of a frame (99.37%). They wait
1,043 cycles while the pair banks are built, 4,649 during the scan of the coarse bank and a
few dozen at pass starts. The correlator, the lanes and the pair banks therefore run all the
time, while the intake, pair builder, peak search, talker, report and register file wait on
more than 99% of the edges and still clock 2,770 flops on every one of them. Of the lanes'
280 flops, 146 hold on more than 98% of the edges (``power``, ``next_start``, ``next_step``,
the CORDIC constants and the step digits), and only the 24-bit ``phasor`` sits behind the
lane's clock gate, which is open on 99.3% of the edges.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving
     - cost in timing, clock tree and scan
   * - A. Stop the port-1 clock of every macro: ``clk1`` tied high in the three wrappers,
       beside ``csb1``
     - 14.61 mW of macro power and 0.29 mW of SRAM clock buffers, 14.90 mW in all
     - No functional path changes, since port 1 never reads. The clock-tree stage takes 8
       SRAM clock pins off the clock instead of 16 and builds 8 SRAM clock buffers, so the
       leaf nets that fed the other 8 lose a clkbuf_16 input and its wire, which moves their
       leaves by a few tens of picoseconds. The timer sees ``clk1`` as a constant pin with no
       clock (``check_setup`` lists the eight pins as unclocked). No flop changes, so the scan
       chains stay as they are.
   * - B. Gate ``clk0`` of the macros with ``srp_clock_gate``, enabled by the wrapper's ``en``
     - 6.31 mW for the phase and power banks (idle on more than 99% of cycles) and 7.27 mW
       for the pair banks (idle on 87.7%), 13.6 mW in all
     - A gate in each SRAM clock path. Between the SRAM clock buffer and the pin, an
       sdlclkp adds 0.27 to 0.29 ns at ss, which breaks the 0.4 ns SRAM target from the
       present 0.151 ns, so the gate must replace the buffer (an sdlclkp_4 in place of the
       clkbuf_16, 0.077 ns later at ss). The gate's enable needs 0.40 ns of setup at ss, 0.3 ns
       more than the macro's ``csb0``. The clock-tree stage today moves every gate onto the
       net of the shallowest phasor gate, so it must find the phasor gates by name. The gate
       is open in scan shift.
   * - C. Clock gates on register banks that hold on most edges, through ``srp_clock_gate``,
       open in scan shift: first a unit enable for the intake, pair builder, peak search,
       talker, report and register file, then the lanes' held banks
     - The six waiting units draw 8.6 mW in their flops and a share of the leaf buffers. A
       gate that is closed on 99% of the edges saves most of it, about 7 to 10 mW
     - Each gate makes a new gated branch, which the clock check must judge against the
       ungated registers like the phasor branches (0.2 ns), while the skew at ss has 0.025 ns
       left. Each gate needs a net of its own at the level of the leaves that it replaces,
       instead of the phasor gates' net. Enables add paths to the gates.
   * - D. Hold a unit's operands while it waits (the lanes' multiplier inputs between
       broadcasts)
     - at most about 0.1 mW, since the lanes wait on 0.7% of the cycles and the phasor is
       already gated
     - Adds a mux or enable on the loop path of each lane. Dropped.
   * - E. Size down cells on paths with slack, within the +0.5 ns floor at ss
     - part of 7.3 mW of logic and buffers
     - A flow change in the repair steps. Every path's slack shrinks towards the floor, so
       the paths into the lanes' term registers, where revision B puts a gate and must keep
       1.5 ns, are left out.
   * - F. Leaves held to 20 registers within 60 um, fewer or smaller clock buffers
     - part of 15.4 mW of clock buffers
     - Changes the tree that the clock check has thin margins on (0.025 ns of skew, 6 ps on
       lane 0's branch at ss).

Measure A at first tied ``clk1`` low. The kit's SPICE netlist shows why that is wrong: the
port's control logic takes ``csb1`` into a flop clocked by ``clk1``, and its wordline enable
is the inverted clock ANDed with that flop. With ``clk1`` held low and no edge ever, a macro
whose flop powers up selected keeps one port-1 wordline and the sense enable on for good,
and a port-0 write into that row can fail. With ``clk1`` held high the inverted clock is low,
so the wordline and sense enables stay off whatever the flop holds. No simulation in the
project sees this, because the macro's model leaves the port-1 select unknown and never
reads without a ``clk1`` edge. ``clk1`` is therefore tied high.

The saving of A and B rests on the kit's typical-only SRAM view, whose clock energy does not
depend on the select. In the macro's netlist an unselected port gates its wordlines,
precharge, sense and replica off, and its clock drives only the clock driver, a few gates
and the port's input flops. A transistor-level reading of the port-1 clock driver (ngspice
on the kit's netlist at tt, outside the project) gave 0.8 to 1.2 pJ a transition, so on
silicon A may save nearer 1 to 2 mW than 14.6. The specification's power figure is the
sign-off model's, so A is counted in full, and the estimate is marked as such.

Plan
~~~~

Measure A comes first. It removes power that does no work, changes no flop or data path, and
costs the clock tree only the 8 SRAM clock buffers that it no longer needs. With A alone the
sign-off model gives 106.847 - 14.90 = 91.9 mW, 4.1 mW under the target.

A is judged at global route with the project's own power estimate
(``scripts/power/estimate.sh``: the workload simulated on the stage's netlist, estimated
parasitics), beside the stage's setup, hold, clock check and utilization. The estimate is
first run on route run 9's global-route database and compared with route run 9's sign-off
figure, which gives the gap between the estimate at that stage and the sign-off power,
including what the later repair rounds add. The pilot (route run 10) starts with A alone
when A's estimate, corrected by that gap, is at or under 94.0 mW, the clock check at global
route meets its three targets, or misses only where the electrical repair rounds are built
to act (a leaf or SRAM clock buffer that is early, which gets one or two clkbuf_2 on the
extracted route), and setup at ss is at least +0.5 ns. The other measures are
then not tried, because each costs margin on the clock tree or on timing that A does not
touch.

If the estimate misses, or the pilot's sign-off figure is over 96.0 mW, B follows, then C
for the waiting units, then E, and F last, each judged at global route in the same way
before the next is added.

Checks for an RTL change: lockstep with the first passing RTL (ef742d0) on every output in
every cycle of the sustained workload with ``LOW_CUT`` clear, revision B's case with
``LOW_CUT`` set, the full bench, coverage and mutants, and revision B's patches applied to
the changed RTL. The pilot then runs revision B's ECO on its own base database and signs off
both revisions, power included.

Measure A
---------

The RTL change (commit 407076e) passed its checks before any layout run: lockstep with
ef742d0 over the workload (1,855,123 cycles, every output), revision B's patches and its
low-cut case (``LANES PASS`` on the low-cut and two-talker cases), and
``signoff run --only lock,design,bench,coverage,mutants`` in both revisions, with the same
three mutant survivors as release 1.1 (``runs/mutants.rst``). Revision B's RTL on top of
it, with ``LOW_CUT`` clear, was compared later, during the release run, with ``make
eco-lockstep`` against ef742d0 and against 407076e itself, and both passed over the workload
(``LOCKSTEP PASS core_cycles 1855123 report_words 10``).

The CI flow check (``make ci-flow``) was not run on 407076e before the pilots, and it failed
there: its ``check_setup`` step allowed no line at all, and the timer now lists the eight
``clk1`` pins as unclocked (``Warning: There are 8 unclocked register/latch pins.``). The
check now accepts that warning for a macro ``clk1`` on a tie-high output only, and still
fails on any other line (own-checks record, CI flow check). The flow's stages do not read it.

.. list-table::
   :header-rows: 1

   * - database
     - own estimate (mW)
     - sign-off (mW)
   * - route run 9, final, extracted typical parasitics
     - 106.836
     - 106.847
   * - route run 9, global route, estimated parasitics
     - 108.488
     - 106.847 (at the end of that run)
   * - route run 10, global route, estimated parasitics
     - 93.546
     - 92.037 (at the end of that run)

At global route, beside the stage's other figures (setup and hold on the stage's estimates,
clock check on the global-route estimates at ss):

.. list-table::
   :header-rows: 1

   * - figure
     - route run 9
     - route run 10 (A)
   * - own power estimate
     - 108.488 mW
     - 93.546 mW
   * - setup at ss / hold at ff
     - +1.459 / +0.071 ns
     - +1.331 / +0.069 ns
   * - clk_core skew at ss / ff
     - 0.463 / 0.137 ns
     - 0.281 / 0.117 ns
   * - gated branches at ss, worst
     - +0.272 ns
     - +0.104 ns
   * - SRAM clk0 against its registers, worst
     - -0.369 ns
     - -0.531 ns (pair bank 1)
   * - utilization after the tree, overflow
     - 47%, 0
     - 47%, 0

On the final database the estimate is within 0.02% of the sign-off figure, with 100% of the
pins annotated from its own simulation of the workload. At global route it reads 1.64 mW
high, mostly in switching power on the estimated wires, which outweighs the
cells that the repair rounds add later. Route run 10 (``runs/route_run10.rst``) is the
pilot with A alone. Its estimate at global route, 93.546 mW, corrects to 91.9 mW. Its
sign-off power is 92.037 mW in the base revision, so B to F were not
tried.

The estimate on route run 9's global-route database came from an earlier state of the
script, whose SRAM views still held their clock-to-output arcs. OpenSTA does not carry
activity through such an arc, so the logic that only the SRAMs' read data drive had none,
and that version read 0.21 mW low in the combinational group on the final database. The
final database's 106.836 mW comes from the script as committed, and route run 10's power
step ran after that change. An estimate takes about 40 minutes, most of it in Verilator's SAIF writer.

Release 1.2
-----------

Measure A alone met the budget. Route run 11, the pilot, and route run 12, the release run
of f46f174, both gave 92.037 mW in the base revision and 92.080 mW in revision B against
96.0 mW, with SIGNOFF PASS under the release bars in both revisions in route run 12
(``runs/route_run12.rst``). Measures B to F were not tried.
