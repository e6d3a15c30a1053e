Revision B bench
================

The bench of revision B is ``eco/low_cut_bench.patch``, which ``make eco-rtl`` applies to the
copy in ``build/eco/src`` after ``eco/low_cut.patch``. It changes ``tb/srp_tb.sv``, adds two
runs to the bench of ``design.json`` (12 in all, the command's limit) and describes their use
of the ``low_cut`` case in ``tests/cases/README.rst``. The frozen tree is unchanged.
``make eco-bench`` and ``make eco-mutants`` run the sign-off commands below in the copy.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - clk_core cycles
     - time (s)
   * - ``regs``
     - ``CONTROL`` bit 2 reads back as written (the four checks that expected it reserved
       now expect ``LOW_CUT``), is cleared by a write of 0x1, and reads 0 after a core
       reset that follows a write of 0x7
     - 7,343
     - 0.07
   * - ``low_cut``
     - segment 0 of ``low_cut`` (three frames with ``LOW_CUT`` set, hum in bins 4 to 7),
       one frame at a time: reports, every coarse and fine power through the window, window
       reads during the frames, ``LOADED_FRAME`` and the counters. Then ``CONTROL`` = 0x5,
       a core reset, ``CONTROL`` = 0, and a frame with no configuration written, whose
       first six coarse powers must be those of the reset shadows with ``LOW_CUT`` clear
     - 262,967
     - 1.78
   * - ``low_cut_apply``
     - segment 1 of ``low_cut`` as one stream, each report held until the frame's 64 powers
       are read. ``LOW_CUT`` and ``APPLY`` written in frame 0 (a second write with ``APPLY``
       keeps it pending) take effect at frame 1. In frame 1, ``APPLY`` with ``LOW_CUT``
       clear is cancelled by a ``CONTROL`` write without ``APPLY``, so frame 2 keeps the
       low cut while bit 2 reads 0. ``APPLY`` in frame 2 clears it for frame 3.
       ``CONTROL`` and ``LOADED_FRAME`` are read in every frame
     - 329,543
     - 1.95

Every report word and power is compared bit for bit with the files that the model wrote
(``model/make_cases.py --revision B``). The reset check reuses frame 0 of the ``ties`` case,
because with every microphone at the origin each direction of either grid gets the same
phasors. The model gives 0x1adb2000 for that frame and 0x1a010400 with the low cut.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - tree and command
     - design
     - bench
     - RTL simulation
     - wall time
   * - frozen tree, ``--only design,bench``
     - 14 of 14
     - 14 of 14 (10 runs)
     - 28.2 s
     - 2 min 24 s
   * - patched copy, ``--only design,bench -j 4``
     - 14 of 14
     - 16 of 16 (12 runs)
     - 35.0 s
     - 3 min 57 s
   * - patched copy, ``--only design,bench,mutants -j 4``
     - 14 of 14
     - 16 of 16
     - as above
     - 13 min 17 s

``bench_frame_cycles`` is 926,945 in both trees. The slowest run is ``workload`` (10.9 s).
The two new runs add 3.7 s, so the 12 runs take 35.0 s of the 40 s that the command allows
for all of them together.

Mutants
-------

The sign-off mutant check passes on the patched copy::

    PASS  mutants      2 of 2 items passed, 796 s
    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The three survivors are those of the base (the ``list_max`` clear, ``report_frame`` and
``stage_valid``, see the record of the mutant survivors of route run 1). None of the 50
drawn mutants falls in the low-cut logic, so we built 16 mutants of the patched RTL by hand
in the build folder and ran the three runs above on each. Every one fails at least one run.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``regs``
     - ``low_cut``
     - ``low_cut_apply``
   * - ``srp_regs``: ``low_cut`` never written (stuck at 0)
     - fail (5)
     - fail
     - fail
   * - ``srp_regs``: ``low_cut`` written from bit 0
     - fail (6)
     - pass
     - fail
   * - ``srp_regs``: ``low_cut`` never reset
     - fail (1)
     - fail (1)
     - pass
   * - ``srp_regs``: read-back bit 2 stuck at 0
     - fail (5)
     - fail (1)
     - fail (3)
   * - ``srp_regs``: read-back shows ``cfg_low_cut``
     - fail (5)
     - pass
     - fail (5)
   * - ``srp_regs``: ``cfg_low_cut`` stuck at 0
     - pass
     - fail
     - fail
   * - ``srp_regs``: ``cfg_low_cut`` loaded in every cycle, without ``APPLY``
     - pass
     - pass
     - fail
   * - ``srp_regs``: ``cfg_low_cut`` never reset
     - pass
     - fail (6)
     - pass
   * - ``srp_correlator``: ``term_cut`` stuck at 0
     - pass
     - fail
     - fail
   * - ``srp_correlator``: ``term_cut`` without ``cfg_low_cut``
     - pass
     - fail (6)
     - fail
   * - ``srp_correlator``: window at issue bins 0 to 3 (5'd1 to 5'd0)
     - pass
     - fail
     - fail
   * - ``srp_correlator``: window at issue bins 12 to 15 (5'd1 to 5'd3)
     - pass
     - fail
     - fail
   * - ``srp_correlator``: window decoded from ``issue_bin[5:2]``
     - pass
     - fail
     - fail
   * - ``srp_lane``: ``term`` not gated
     - pass
     - fail
     - fail
   * - ``srp_lane``: ``term`` takes 1 in place of 0
     - pass
     - fail
     - fail
   * - ``srp_lane``: gate inverted
     - pass
     - fail
     - fail

Figures in brackets are error counts where they are small. The others fail on nearly every
power and report. Two mutants show only in the frame with the reset shadows::

    ERROR at 3504333.931 ns: coarse power 0 with the reset shadows (0x08) reads 1a010400, expected 1adb2000

The window decoded from ``issue_bin[5:2]`` also cuts bins 68 to 71, and the term of 1 moves
coarse power 0 of frame 0 from 05246e4c to 05246ebc. On the frozen RTL the patched bench
fails all three runs (``regs`` with 5 errors, the others on every power of a frame with the
low cut), and the base ``regs`` run fails its four reserved-bit checks on the patched RTL,
as in the run record of the revision B RTL.

Not checked
-----------

- The peak directions do not move in the ``low_cut`` case. The phase transform weighs the
  hum's four bins like every other bin, so the low cut lowers each peak level by about 210
  and changes every power, but no peak or slot direction. No case was written in which it
  does.
- A frame with ``LOW_CUT`` set on the full grid. The full-grid frame of the ``low_cut`` run
  has the bit clear and is read only for its first six coarse powers, 12,000 cycles after
  its last word.
- A ``CONTROL`` write with ``LOW_CUT`` in the cycle of a frame start, coverage of the
  patched RTL, and the gate-level runs of the sign-off bench.
- The hand mutants were run on the three runs above only, not on all 12.

Merged onto the current bench
-----------------------------

The base bench gained the wide-array case, random write data on reads, the reset sweep and
the full maps after this patch was written, so the patch was merged onto that bench (a
three-way merge, no conflict). ``make eco-bench`` on the merged patch, commit e61b137:
design 14 of 14, bench 16 of 16. Its mutants were not run again.
