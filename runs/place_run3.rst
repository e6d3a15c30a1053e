Placement run 3
===============

Run 3 took the RTL of commit 953b65b (``LANES`` = 3, phasor loop round 1) through the same
stages as run 1, with the stand-offs at 40 um. Run 2 was the first attempt at a correlator
fence in this RTL and is recorded with run 4.

Synthesis gave 59,734 cells (24,078 in the three lanes). The floorplan came out at
2921.9 um by 1830.6 um of core, 44.4% by OpenROAD's count and 45.0% by the specification's
(standard cells with scan flops and macros over the core). The stitching gave seven clk_core
chains of 682 flops and one clk_reg chain of 81.

From the report of the placed design at ss_100C_1v60::

    Design area 2485746 um^2 46% utilization.
    worst slack max 2.270
    worst slack min 0.145
    wns max 0.000
    tns max 0.000

The worst clk_core path now starts at an input (``spec_bin[4]`` to ``u_intake/drop_seen``,
+2.27 ns); the phasor loop no longer leads the list after round 1. The early sign-off run on
this database passed lock, constrained, sdc, exceptions and placement (taps), which had
failed on run 1.

The picture still shows the lanes south of the quad and the canyon almost empty, as in run 1.

Global routing of this database (``flow/groute.tcl``, layer adjustments 0.45, 0.35, 0.1 and
0.1 on met1 to met4) finished in 47 s with no overflow on any layer, so the quad's gap and
canyon (DR2) carry their wires at three lanes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            568901        116882           20.55%             0 /  0 /  0
    met2            564705         86955           15.40%             0 /  0 /  0
    met3            601741         63148           10.49%             0 /  0 /  0
    met4            380717          9537            2.51%             0 /  0 /  0
    Total          2116064        276522           13.07%             0 /  0 /  0
    groute: 0 congestion markers, 0 of them in the quad (gap and canyon)

This is before the clock tree, and with the lanes south of the quad rather than in the
canyon, so the canyon carries less than the plan expects.

Not checked: the clock tree, detailed routing, shift-mode timing after placement.
