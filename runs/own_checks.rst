Own checks seen failing
=======================

Each check that the project writes was run once on a deliberately wrong input, to show that
it can fail. The wrong inputs lived in the build folder and are not committed.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` read a copy of the placed DEF of placement run 1 in which
bank 2 was turned to R0 and the first two pins were swapped::

    utilization 45.62% (logic 512723 um2, macros 2019951 um2, core 5551255 um2), aspect 1.599
    FAIL u_correlator/u_pair_bank2/u_sram is R0, planned MX
    FAIL pin order differs from the frozen order at position 0: spec_data[1] where spec_data[0] belongs
    scan chain lengths: 696 696 696 695 696 696 696 81
    check_floorplan: 2 failures

Lane-count check
----------------

``scripts/lanes_check.sh`` builds ``tests/harness/srp_case_tb.sv`` at a given ``LANES``. Its
model at ``LANES`` = 6 was run against a copy of the ``talkers2`` case with one expected
report word changed (3050d1a2 to 3050d1af)::

    LANES MISMATCH report word 1 is 3050d1a2, model gives 3050d1af
    LANES FAIL mismatches 1 over core_cycles 134927

Lockstep comparison
-------------------

``scripts/lockstep.sh`` was run with a copy of the round-1 lane whose sign correction was
wrong (12'h559 for 12'h558). It failed with eight mismatches (see the loop record of
round 1). The same harness, without ``LOCKSTEP``, is the lane-count check above.

Model and cases
---------------

``model/make_cases.py`` failed its scalar-against-vector check when the model's rounding
constant was changed from 512 to 511, and its talker check when the talkers were turned by
180 degrees. ``make cases`` also fails when a committed case differs from the regenerated
one (``git diff --exit-code``).
