Revision B RTL
==============

Revision B is the frozen RTL with ``eco/low_cut.patch`` applied. ``make eco-rtl`` copies the
sources to ``build/eco/src`` and applies the patch there, failing when it needs an offset or
fuzz, and ``make eco-synth`` runs the project's synthesis on that copy into
``build/eco/flow``. Both were run at ``NUM_CORES`` = 4. The base synthesis, run again at the
same thread count, gives the counts of the specification's size table.

Where the gate goes
-------------------

The first patch zeroed the term at the input of the accumulate adder, with ``term_cut``
decoded from issue bins 5 to 8. In the synthesized netlist the path from the issue counter
through ``term_cut`` and the 32-bit adder to ``sum`` became each lane's worst accumulate
path, 1.5 ns longer than the base's term-to-sum path. The gate now sits in front of the term
register, one cycle earlier (issue bins 4 to 7). ``term_cut`` then has a short path of its
own, and the copy-to-term path gains one gate at its end.

OpenSTA at ss_100C_1v60 on the synthesized netlists, with the functional constraints, ideal
clocks, no wire load and plain flops. The figures are far above those of the loop record,
which adds a wire allowance and scan flops, so only the differences count.

.. list-table::
   :header-rows: 1

   * - path, worst lane (slack in ns)
     - base
     - gate at the adder
     - gate at the term register
   * - copy to term
     - 6.980
     - not timed
     - 6.903
   * - term to sum and power
     - 6.970
     - 5.487, through ``term_cut``
     - 6.884
   * - through ``term_cut``
     - no such net
     - 5.487
     - 9.394

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - synthesis
     - base
     - revision B
     - change
   * - ORFS, all cells with the eight macros
     - 59,734
     - 59,691
     - -43
   * - ORFS, flops
     - 4,855
     - 4,857
     - +2
   * - ORFS, ``srp_lane`` (three)
     - 24,078
     - 24,219
     - +141
   * - ORFS, ``srp_regs``
     - 3,011
     - 2,789
     - -222
   * - ORFS, ``srp_correlator`` control
     - 1,010
     - 972
     - -38
   * - ORFS, modules the patch does not touch
     - 31,635
     - 31,711
     - +76
   * - Yosys ``synth -noabc``, generic gates and flops
     - 40,732
     - 40,741
     - +9

ABC maps every module afresh, so the ORFS counts move by up to a few hundred cells in
modules that the patch does not touch (the peak search gained 73). They cannot size the
change. The generic synthesis keeps the structure, and its difference is the patch: two
flops with their enables in ``srp_regs`` (two gates), five gates of decode in
``srp_correlator``, and in every lane the 21 term flops turned into flops with a synchronous
clear, which the kit maps as one gate in front of a plain flop. That is about 70 gates and
two flops, before the buffers that spread ``term_cut`` over the three lanes.

Simulation
----------

``make eco-case-run`` builds ``tests/harness/srp_case_tb.sv`` on the patched copy and runs
segment 0 of the model's ``low_cut`` case (``LOW_CUT`` set from the first frame) and the
base ``talkers2`` case::

    build/eco/cases/low_cut.log:LANES PASS core_cycles 242375 report_words 15
    build/eco/cases/talkers2.log:LANES PASS core_cycles 242375 report_words 15

The harness compares the report words, so the powers count through the peaks, offsets and
levels. The same case failed on the frozen RTL (6 mismatched words) and on copies whose
window stood one issue bin early (6) or late (4).

``make eco-lockstep`` runs ``scripts/lockstep.sh`` in the patched copy against the frozen RTL
of ``HEAD``, every output in every cycle of the ``workload`` case with ``LOW_CUT`` clear::

    LOCKSTEP PASS core_cycles 1855179 report_words 10

A copy whose ``term_cut`` ignored ``cfg_low_cut`` failed at core cycle 928,131.

The sign-off bench (``signoff run signoff/srp.toml --only design,bench`` from inside the
patched copy) passes design and 13 of 14 bench items, with ``bench_frame_cycles`` at 926,940
as in the base. The ``regs`` run fails its four checks that bit 2 of ``CONTROL`` is
reserved, which revision B changes::

    ERROR at 8793.931 ns: CONTROL (0x01) reads 00000007, expected 00000003
    ERROR at 11673.931 ns: CONTROL (0x01) reads 00000005, expected 00000001
    ERROR at 12633.931 ns: CONTROL after writing LOW_CUT alone (0x01) reads 00000004, expected 00000000
    ERROR at 12953.931 ns: CONTROL after writing GRID and LOW_CUT (0x01) reads 00000005, expected 00000001

The other nine runs pass on the patched RTL, among them ``window``, which reads every power
of the ``window`` case. The base tree passes all 14 items.

Not checked
-----------

- The bench runs of revision B: the register checks for ``LOW_CUT``, the power banks of a
  frame with the bit set, and segment 1 of the ``low_cut`` case, whose configuration changes
  between frames and which the case harness cannot run.
- Coverage and mutants of the patched RTL, gate-level simulation, equivalence and the
  physical ECO with its timing after placement and routing.
