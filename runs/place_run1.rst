Placement run 1
===============

The first run of the whole flow took the RTL of 21:37 (LANES = 4, the first-round lane,
commit c8d0b30 plus the final peak search) from ORFS synthesis through our own stages to
detailed placement, on 6 threads in 24 min 50 s. It decided the lane count and showed where
the placer puts the units.

Synthesis counted 79,699 cells, of which the four lanes take 43,656 (about 10,900 each) and
the delay unit 11,791. With the adder map empty, ABC builds every full adder from NAND and
XOR gates, so the count is about twice the plan's 37,000 while the standard-cell area,
477,754 um2 with scan flops, is close to the plan's 0.45 mm2. The count with three lanes is
about 68,800, nearest 37,000, so LANES was set to 3.

From the report of the placed design at ss_100C_1v60 (placement parasitics, ideal clocks,
5% derate, 0.4 ns uncertainty, 10% on the SRAM views)::

    worst slack max 1.341
    worst slack min 0.141
    wns max 0.000
    tns max 0.000
    Design area 2585927 um^2 47% utilization.

The worst setup path was the phasor loop of lane 0 (``step[6]`` to ``phasor[14]``, arrival
11.108 ns against 12.450 ns). No slew, capacitance or fanout violation was reported.

The early sign-off run on this database failed in two places. The sdc check found ports
without a driver or load in the limits (resets, test ports, and every functional port in
shift mode), which the configuration now gives. The tap check found 26 tie cells of the SRAMs'
port-1 pins more than 15 um from a tap. They sat in the 30 um stand-off strips, which the 20
um halo cuts to 10 um rows, and rows under 14 um get no taps. The stand-off is now 40 um.

The picture of this run (by ``flow/image.py``) showed the lanes south of the pair-bank quad,
pulled towards the pins, with the canyon holding only the pair builder and the pair-bank read
registers. The next run fences the correlator and its lanes into the canyon.

Not checked in this run: global routing and congestion, the clock tree, hold after the tree,
the shift mode's timing after placement.
