Placement runs 2 and 4: correlator fence
========================================

Runs 1 and 3 left the canyon between the pair-bank rows almost empty and put the lanes
south of the quad, so we tried to fence the correlator, its lanes and the pair-bank read
registers into the canyon (an exclusive ``dbRegion`` with a group of the 25,659
``u_correlator`` cells), on the RTL of commit 953b65b. Neither attempt is in the committed
flow.

Run 2 stopped at the start of global placement::

    [INFO GPL-0015] Region area:                325953.571 um^2
    [INFO GPL-0017] Fixed instances area:       264586.259 um^2
    [INFO GPL-0018] Movable instances area:     171004.692 um^2
    [ERROR GPL-0301] Utilization 278.658 % exceeds 100%.

The fixed area stayed at 264,586 um2 when the fence was shrunk to the rows between the
halos, and it matches the total area of the ten soft blockages (the quad's gap beside both
rows and the stand-off strips), so the placer counts every blockage inside every region.
An inclusive region gave the same.

Run 4 removed the soft blockages before global placement and grew the canyon from 32.5 um to
45 um per lane, so that the fenced cells filled 54% of the free area. Global placement then
finished, but the lanes spread along the 1,446 um of the canyon, and the accumulate path of
lane 1 failed by 9.5 ns::

    u_correlator/gen_lane[1].u_lane/sum[23]$_DFFE_PP_/D   12.41   21.94   -9.52 (VIOLATED)

Detailed placement then stopped with 400 DPL-0035 lines (repair buffers of the fenced cells
with no legal site) and DPL-0036.

The fix we see is a fence for each lane, a slice of the canyon about 480 um wide, so that
every lane is one compact cluster as the architecture plans, with the repair buffers added to
their lane's group before legalization. That is open. Placement run 3, without a fence,
meets timing and is the current result.
