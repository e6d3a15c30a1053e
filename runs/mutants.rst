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

Bench weaknesses closed
-----------------------

Four weaknesses were found on the way. Every test case used a narrow microphone array, so
most patterns of the lanes' Booth digits were reached only by the mirror frame, whose check
compares four pairs of powers. Reads drove ``reg_wdata`` to 0 except in one sweep. The older
loop of core resets during register requests met a request in flight only about one time
in five. The workload run checked the reports, not the power maps. Each now has a check:

* the ``wide`` case (three test-grid frames on arrays 2 m to 5 m across, each with its own
  configuration) runs at the end of the window run, with both maps read after every frame;
* every read drives a random ``reg_wdata``, and the regs run reads all 256 addresses twice
  with every writable register set and ``APPLY`` pending, then checks that nothing changed;
* the reset_core run sweeps a core reset in steps of about 1 ns from just after ``reg_req``
  rises to 282 ns after the accepting ``clk_reg`` edge, over a ``MIC_2`` write, a ``TRACK``
  read and an ``ID`` read (900 resets), and checks each outcome against the acknowledge;
* the workload run reads the 512 coarse and 256 fine words of its last frame through the
  window and compares them with the model.

The sweep's outcome rule follows from the interface document. An acknowledge on a
``clk_reg`` edge before the reset ends can only follow an access performed before the reset,
so the write must read back the reset value and the read return the value from before. A
done flag already in the port's synchronizer reaches the port within two ``clk_reg`` cycles
(40 ns, half the minimum reset), so an acknowledge after the reset follows an access
performed again after it, and the write must land and the read return the reset value.
``ID`` must read the same either way. Note that the interface document's table of resets
says that such a request is acknowledged after the core reset ends, while its section on
reset lengths has a done flag reach the port during the reset, which the RTL does (119 of
the 900 resets in the probe below started with the flag already in the port's
synchronizer). The sweep therefore checks the outcome and not the time of the acknowledge.

Each check was seen to fail on a copy of the RTL with one fault put in by hand, in the
build folder. The bench of 04e1556 passed on all five copies that it was run on.

.. list-table::
   :header-rows: 1

   * - check
     - fault put in
     - bench now
     - bench of 04e1556
   * - ``wide`` case
     - lane 1's I step digit 4 never sets its ``two`` flag
     - window fails, 2,263 errors in the reports and maps of the wide case
     - 10 runs pass
   * - random ``reg_wdata``
     - ``apply_set`` from ``perform`` instead of ``write``, so a ``CONTROL`` read with data
       bit 1 sets ``APPLY``
     - regs fails (1 error), config fails (2)
     - 10 runs pass
   * - reads change nothing
     - ``mic_write`` from ``perform``, so a ``MIC`` read writes its data
     - regs fails, 18 errors
     - not run
   * - core reset sweep
     - ``cross_rdata`` cleared by the core reset
     - reset_core fails, 79 errors (reads acknowledged during the reset return 0)
     - 10 runs pass
   * - sweep span
     - the bench's sweep cut to 100 steps
     - reset_core fails, the sweep does not reach the end of the handshake
     -
   * - workload maps
     - coarse window address bit 8 dropped
     - workload fails, 256 errors
     - 10 runs pass
   * - workload maps
     - fine window address bit 7 dropped
     - workload fails, 128 errors
     - 10 runs pass

The digit count of ``model/make_cases.py`` stops with "SELF-CHECK MISS: wide: 117 step digit
patterns at 3 lanes occur in fewer than two frames" when the wide case's arrays are replaced
by the 60 mm circle of the other cases.

Digit coverage
~~~~~~~~~~~~~~

The bench cannot see the digits, so ``model/make_cases.py`` counts them from the model, with
direction d of a pass scored by lane d mod ``LANES``. Over every step phasor that the delay
unit can produce, the six digits of each part take 41 bit patterns, so three lanes have 246
patterns of the I and Q steps. The table counts those met in at least two frames whose maps
or reports the bench checks.

.. list-table::
   :header-rows: 1

   * - cases
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - all cases before (the mirror frame adds 82 patterns in its single frame)
     - 135 of 246
     - 180 of 328
     - 225 of 410
     - 270 of 492
   * - ``wide`` alone
     - 246 of 246 (243 in all three frames)
     - 328 of 328
     - 410 of 410
     - 492 of 492

Crossing positions
~~~~~~~~~~~~~~~~~~

The reset_core run (seed 1) prints::

    core reset sweep, MIC_2 write: performed before the reset 242 times, after it 58 times
    core reset sweep: clk_core cycles -1 to 13 of the handshake (reg_ack falls 120.00 ns
      after the accepting edge), each met at least 11 times by every kind

To see the positions inside the crossing, a probe copy of the bench in the build folder (not
committed, because the bench must not reach into the design) recorded the crossing's flops
at each of the 900 reset assertions. Every state that a request passes through was met.

.. list-table::
   :header-rows: 1

   * - state of the request when the core reset starts
     - resets
   * - ``reg_req`` high, not yet accepted
     - 54
   * - ``cross_req`` high, not yet in the core's synchronizer
     - 13
   * - in the first stage of the core's synchronizer
     - 41
   * - seen by the core, performed in this cycle
     - 43
   * - ``cross_done`` high, not yet in the port's synchronizer
     - 23
   * - ``cross_done`` in the first stage of the port's synchronizer
     - 60
   * - done seen by the port, acknowledge at the next edge
     - 59
   * - ``reg_ack`` high, ``cross_req`` low but still seen by the core
     - 7 + 43 + 2 (the last with ``reg_req`` low)
   * - core sees ``cross_req`` low, ``cross_done`` still high
     - 10 + 39 (``reg_req`` high, then low)
   * - ``cross_done`` low, port still sees it high, ``reg_ack`` high
     - 17
   * - ``reg_ack`` low, port still sees ``cross_done`` high
     - 62
   * - handshake over
     - 427

Run times
~~~~~~~~~

Each run measured alone, the smallest of three serial runs in CPU seconds, on the shared
machine at a load of 7 to 10. The sign-off bench check of a6edfac passed (14 of 14 items) and
reported 37.6 s of RTL simulation, against 29.3 s for 04e1556 an hour earlier at a lower load.

.. list-table::
   :header-rows: 1

   * - run
     - 04e1556 (s)
     - a6edfac (s)
     - added
   * - workload
     - 10.15
     - 10.35
     - maps of frame 1, 20,772 cycles
   * - talkers
     - 4.35
     - 4.42
     -
   * - window
     - 3.71
     - 5.12
     - wide case, 249,992 cycles
   * - config
     - 1.78
     - 1.73
     -
   * - malformed
     - 2.17
     - 2.20
     -
   * - backpressure
     - 2.05
     - 2.18
     -
   * - reset_core, seed 1
     - 1.12
     - 1.36
     - sweep, 44,182 cycles
   * - reset_reg, seed 2
     - 1.29
     - 1.38
     -
   * - reset_both, seed 3
     - 0.49
     - 0.50
     -
   * - regs
     - 0.03
     - 0.07
     - 512 reads, 6,415 cycles
   * - total
     - 27.14
     - 29.31
     -

Mutation check
~~~~~~~~~~~~~~

``signoff run signoff/srp.toml --only design,bench,mutants,coverage -j 4`` on a6edfac passed.

.. list-table::
   :header-rows: 1

   * - item
     - 175af22
     - a6edfac
   * - mutants over all modules
     - 27 of 30
     - 29 of 30 (3 proved equivalent and 1 set aside, all redrawn)
   * - mutants in control logic
     - 18 of 20
     - 18 of 20 (1 proved equivalent, redrawn)
   * - lines
     -
     - 99.29% (1,252 of 1,261)
   * - branches
     -
     - 98.90% (539 of 545)

The survivors are the three that stay in the table above (``coarse_done`` in the clear of
``list_max``, ``state == TALK_MISS`` for ``report_frame`` and ``stage_valid`` never reset).
The reset_core run catches ``cross_we`` inverted and the window run ``next_step[18]``
inverted. With the coverage and mutant runs beside it, the bench check reported 38.5 s of
RTL simulation.

What remains
~~~~~~~~~~~~

The lane-count check (``LANES`` 3, 5 and 6) runs only cases with one configuration, and the
wide case needs three, so its digit coverage at 4 to 6 lanes is a model count that no
simulation at those lane counts has checked. Only the last workload frame's maps are read,
because the next frame overwrites the banks while the run keeps its pace, and no window read
is checked during a full-grid frame. The sweep runs with the datapath idle and at the clock
phase of seed 1, while the older loop keeps frame traffic. The workload run now ends with
20,772 cycles of register reads, about 1.1% of its length, which the power estimate averages
in.
