Placement run 5
===============

Run 5 placed the RTL of commit e11b8e1, which gives the reports of the first passing RTL
(commit ef742d0) in the same cycles again. The RTL before it missed the lockstep comparison
with ef742d0 on the workload::

    LOCKSTEP MISMATCH at 12375313000 (clk_reg, core cycle 928102): current 4000000000000000000 reference 6000078000000000000
    LOCKSTEP FAIL mismatches 71 over core_cycles 1855179

Cause
-----

Every mismatch is on ``rpt_valid`` and ``rpt_data``. The report words are the same, but
they come late, and we traced the internal events of both copies to see where the delay
starts (core cycles of the workload run):

.. list-table::
   :header-rows: 1

   * - event
     - ef742d0
     - RTL of 953b65b
     - late by
   * - first coarse power written
     - 5,867
     - 5,879
     - 12
   * - ``coarse_done``, frame 1
     - 615,148
     - 615,160
     - 12
   * - ``peaks_valid``, frame 1
     - 619,796
     - 619,812
     - 16
   * - first report word, frame 1
     - 928,103
     - 928,131
     - 28
   * - ``peaks_valid``, frame 2
     - 1,546,713
     - 1,546,757
     - 44
   * - first report word, frame 2
     - 1,855,020
     - 1,855,076
     - 56

Two changes of commit c8d0b30 add up to this. The delay unit's CORDIC went from six stages
of two iterations to twelve of one, and the first phasors of a pass go through it twice
(the direction angles, then the start and step rotations), so each pass starts 12 cycles
later. The peak search's walk through its top-4 list went from one entry a cycle to a
compare cycle and a swap cycle per entry, so ``peaks_valid`` follows the last candidate 4
cycles later. A frame has two passes and one scan, 28 cycles, and the next frame waits for
the previous fine pass. Either unit of c8d0b30 alone in ef742d0 gives 64 (delay unit) or 31
(peak search) mismatches, and its talker change gives none.

c8d0b30 made both changes because the paths were over the slow-corner budget in the
synthesis of that time. The settings in ``flow/config.mk``, with ABC building the adders,
came later (commit 8ddb3c0). With them, timed at ss_100C_1v60 on the synthesized netlist
without wires, the one-cycle insert of ef742d0 has 7.40 ns of slack (8.36 ns split), and the
delay unit of ef742d0 6.26 ns at its worst path (7.27 ns with twelve stages).

Fix
---

The peak search walks one entry a cycle again, and the wide power and index compare stays a
registered bit ahead of the swap. While the walk is idle, the center is compared with entry
0, so the result is ready in the candidate's first step. During the walk the candidate is
compared with the entry after the current one. A candidate that has just swapped is the
entry above, which beats the current entry because the list is sorted, so it takes the swap
without a compare. The assertion ``walk_over_before_load`` checks the timing it relies on,
that the walk ends before the next candidate loads. A copy whose walk never ended failed it.

The delay unit is the one of ef742d0 again. ``pass_start`` to the first full set of phasors
is 37 cycles at three lanes, 12 fewer than before, and the last candidate's load to
``peaks_valid`` is 6 cycles, 4 fewer.

Results
-------

``scripts/lockstep.sh ef742d0``::

    LOCKSTEP PASS core_cycles 1855123 report_words 10

The same lockstep build agrees in every cycle on the other eight cases of ``tests/cases``.
Two of them (config and ties) also report words that differ from the model, in both copies
alike, because the case harness loads only configuration A. The bench (``signoff run --only
design,bench``) passed 14 of 14 items in each stage with ``bench_frame_cycles`` at 926,917.
``make xcheck``, ``make cases`` and ``make lanes`` passed, and Verilator with assertions
enabled found no failure on the workload.

Both RTLs were placed with ``make place NUM_CORES=4``, the old one rebuilt from commit
04e1556 (RTL of 953b65b) with the same flow. Slack is the setup slack at ss_100C_1v60 with
placement parasitics and ideal clocks, and hold at ff_n40C_1v95::

    Design area 2484327 um^2 47% utilization.
    worst slack max 2.585
    worst slack min 0.139

.. list-table::
   :header-rows: 1

   * - paths (slack in ns)
     - before
     - after
   * - block, setup
     - +2.270
     - +2.585
   * - block, hold
     - +0.145
     - +0.139
   * - starting or ending in ``u_peak``
     - +3.146, coarse bank output to its read register
     - +2.981, the same path
   * - ``u_peak`` without its two power banks
     - +4.205, ``fine_select`` to ``best_power``
     - +3.298, the same path
   * - ``u_peak`` insertion registers
     - +5.127, ``insert_step`` to ``swap_due``
     - +5.124, ``insert_step`` to ``cand_beats``
   * - starting or ending in ``u_delay``
     - +4.023, ``issue_count`` to ``rotation_angle``
     - +3.158, the same path
   * - ``u_delay`` CORDIC stages
     - +5.675
     - +3.320
   * - cells after synthesis, ``u_delay`` and ``u_peak``
     - 11,515 and 3,600
     - 11,983 and 3,906

The insertion keeps its slack. The two ``u_peak`` paths that lost slack are unchanged in the
RTL, and they moved with the resynthesis and buffering of the module. The six-stage CORDIC
costs the delay unit 0.87 ns of its worst path but stays 0.57 ns above the block's worst,
and the standard-cell area of the delay unit falls from 69,700 to 66,400 um2 with six
fewer stages of registers.

Not checked
-----------

- Clock tree, routing, extraction and the whole sign-off run on this RTL. The routed figures
  in the README belong to the RTL of 953b65b.
- The floorplan follows the synthesized area, so this RTL gives a die of 2941.24 um by
  1849.60 um (382,651 um2 of cells), not the 2942.16 um by 1852.32 um of the frozen RTL.
- Gate-level simulation and equivalence of the new netlist.
