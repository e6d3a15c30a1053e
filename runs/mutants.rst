Mutant survivors of route run 1
===============================

The mutation check of the sign-off run of 175af22 passed (27 of 30 caught over all modules,
18 of 20 in control logic), with five survivors. Each was worked through against the
specification and the interface document. Two now fail the bench and three cannot be seen
in any legal use.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``srp_reg_port``: ``cross_we`` inverted
     - caught. The inverted register toggles every clk_reg cycle and holds the right value
       when the core samples it, unless a core reset keeps a request waiting. The reset_core
       run now starts a core reset from 12 ns before to 21 ns after the clk_reg edge that
       takes a write or a read, and checks that a request that cannot have passed the
       request synchronizer is performed after the reset (13 errors on the mutant at seed 1)
   * - ``srp_lane`` lane 2: ``next_step[18]`` inverted in the Booth digits
     - caught. The test cases place the microphones about 358 units apart, so the step
       phasors stay near unity and never use the digit. The window run now ends with a
       frame in which the microphones stand on the Y axis 1000 units apart. Azimuths 5 and
       7 of the test grid then share every pair's phasors but are scored by different
       lanes, and the bench requires equal coarse powers (the mutant gives ff5428c1 and
       ff062aa9 for directions 21 and 23)
   * - ``srp_peak_search``: ``coarse_done`` stuck at 0 in the clear of ``list_max``
     - equivalent. ``list_max`` can only differ in a cycle with both ``coarse_done`` and a
       candidate swap, and the swap needs the insert to be busy, which ends before the scan
       can finish a coarse pass
   * - ``srp_talker``: ``state == TALK_MISS`` inverted for ``report_frame``
     - equivalent. The frame number is only stored in TALK_REPORT, and it cannot change
       between the frame start and that store, because ``talker_free`` is low in between
   * - ``srp_intake``: ``stage_valid`` never reset
     - not observable. Its input comes from a register with an asynchronous reset, so it
       loads 0 at the first clk_core edge of any reset, and a reset lasts at least 6
       clk_core cycles with the clock running (interface, resets)

The three that stay were not built and run as mutated copies; they rest on the reasoning
above. With the two new checks the bench's 10 runs took 32.8 s of RTL simulation on a
loaded machine (26.8 s before, limit 40 s).

Weaknesses found on the way, not yet addressed: every test case uses a narrow microphone
array, so most of the phasor multipliers' digit logic is reached only by the frame above;
reads drive ``reg_wdata`` to 0 except in the new sweep; the older loop of core resets
during register requests catches a request in flight only about one time in five; and the
workload run checks the reports, not the full power maps.
