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

The port-1 rule of the same check, added for release 1.2, read route run 9's final
database, where ``clk1`` still hangs on the SRAM clock buffers::

    FAIL u_correlator/u_pair_bank0/u_sram/clk1 is not tied high (driven by sram_clkbuf_2/X)
    ...
    FAIL u_peak/u_fine_power/u_sram/clk1 is not tied high (driven by sram_clkbuf_16/X)
    check_floorplan: 8 failures

Power estimate
--------------

``scripts/power/estimate.sh`` given a parasitics file that does not exist stops at once with
``POWER FAIL parasitics .../6_final_typ.spef not found``. Its power step, given the first
10 MB of a 19 MB SAIF, stops with ``[ERROR STA-0169]`` and ``POWER FAIL SAIF ... not read``.

CI flow check
-------------

``flow/checks.tcl`` fails on any line of OpenSTA's ``check_setup`` report, except the
unclocked-pin warning for an SRAM ``clk1`` that sits on a tie-high output. Two wrong
databases were made from a global-placement database of 1cf6fed. In the first, one scan flop's
clock pin was moved onto the tie-high net of ``u_pair_bank0``'s ``clk1``::

    FAIL check_setup in func: unclocked pin u_correlator/bin_data[0]$_DFFE_PP_/CLK is not a macro clk1 on a tie-high cell
    FAIL check_setup in func: 7 other lines in .../check_setup_func.txt, first: Warning: There are 6 unconstrained endpoints.
    checks (func): 2 failures

In the second, ``u_pair_bank0``'s ``clk1`` was moved onto the net of its ``addr0[0]``::

    FAIL check_setup in func: unclocked pin u_correlator/u_pair_bank0/u_sram/clk1 is not a macro clk1 on a tie-high cell
    checks (func): 1 failures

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

Four-state reset check
----------------------

``scripts/reset_xcheck.sh`` elaborates the RTL with Yosys into plain Verilog (Icarus 13 stops
with an internal assertion on a bit-select of a packed struct member in ``srp_lane``) and
simulates it in Icarus with the behavioural SRAM models of ``tests/models``. Both resets are
held for the 80 ns minimum from power-up X, and every clock edge after release is checked
for 600 core cycles and 18 register accesses. On the RTL::

    601 clk_core cycles after reset, 2002 edge checks, 18 register accesses
    RESET XCHECK PASS (2002 checks, 0 unknown, 0 mismatches)

On a copy of the RTL in which ``rpt_valid`` lost its reset::

    MISMATCH at 80.000 ns: rpt_valid not low at the end of the core reset
    UNKNOWN at 84.104 ns: rpt_valid = x
    RESET XCHECK FAIL (2002 checks, 1201 unknown, 2 mismatches)

The same copy with ``spec_ready`` or ``reg_ack`` unreset failed too (5 and 6 unknown edges),
as did a wrong ID value, a stuck ``reg_ack``, an initial value in the RTL, a missing source
file and a missing Yosys. The check covers both resets together from power-up only, not
either reset alone or a reset in traffic, and it samples outputs at clock edges.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` traces every chain from ``scan_out`` back to ``scan_in`` in the
written netlist (``scripts/scan_chains.py``), then shifts three patterns of (longest chain +
32) bits through all eight chains at once in Icarus, with the kit's cell models at zero delay
and empty SRAM stubs, and checks each output bit for bit from the chain's length on.

Its first run, on the netlist after the clock tree, failed on all eight chains::

    chain 0: 682 flops, 682 shift cycles, 11 buffers, 0 inversions, TRACE FAIL: net scan_out[0] has 2 drivers: _2_/X, assign from \scan_out[0]11715
    chain 0 length 682 FAIL, 1419 of 2142 bits wrong, 1419 unknown, first at cycle 683 (expected 1, got x)
    SCAN SHIFT FAIL: netlist trace, 0 of 8 chains shift correctly

Stitching moved each ``scan_out`` port from the RTL's tie onto its chain, but left the tie's
output buffer and net, which kept the port's name, so the written netlist drove the port
twice. Stitching now removes the tie's buffer and net. A copy of that netlist with the tie
buffers cut passed::

    chained flops: 4855 of 4855 scan flops
    simulation PASS: 8 chains, 2824 shift cycles

and a copy in which one flop's SCD of chain 3 was moved to a functional net failed::

    TRACE FAIL: 301 scan flops are on no complete chain
    chain 3 length 381 FAIL, 1224 of 2443 bits wrong, 372 unknown, first at cycle 381 (expected 0, got x)
    SCAN SHIFT FAIL: netlist trace, 7 of 8 chains shift correctly

A scan enable moved to ``spec_valid`` on one flop of chain 5 failed in simulation alone. The
simulation has no delays, so it checks connections and order, not shift timing, which the
``shift`` mode's timing covers. Two flops swapped within one chain would pass.

Clock tree check
----------------

``scripts/check_clocks.tcl`` reads a database at one corner (with a SPEF of that corner, or
placement parasitics) and reports the clock arrival at every register by clock and by gated
branch, and each SRAM clock pin against the registers that feed and read it. On a copy of the
tree database in which ``u_peak/u_fine_power/u_sram/clk0`` was moved to the clk_core root net::

    FAIL clk_core insertion delay 4.562 ns, over 4.5 ns
    FAIL u_peak/u_fine_power/u_sram/clk0 arrives -3.299 ns from the mean of its registers, over 0.4 ns
    check_clocks: 7 failures

Copies with a clock gate's output cut, the clk_reg port cut, an SRAM's read data cut, a flop
clocked by both clocks, and a SPEF without one leaf net failed as well. Its first run on the
tree also found a fault of the tree stage: a repair buffer on an SRAM address net had been
taken for a clock leaf, and one SRAM's port-1 clock hung on it. Leaves are now recognized by
register clock pins.

Revision B
----------

``make eco-rtl`` stopped on a copy of the project whose ``rtl/srp_lane.sv`` had two lines
added at its top, and on one with a space added to a context line of the patch::

    eco/low_cut.patch applies only with offset or fuzz
    1 out of 2 hunks FAILED
    eco/low_cut.patch does not apply

The model's self-test failed with the scalar lane cutting one bin too many (``n <=`` for
``n <``) and with revision B's register file dropping bit 2::

    FAIL low cut: got 4159131, expected 3893861
    FAIL LOW_CUT shadow, revision B: got 0, expected 1

The self-test and ``model/make_cases.py --revision B`` failed with the vector path cutting no
bin::

    FAIL low cut, vector path: got 4443192, expected 3893861
    SELF-CHECK MISS: low_cut segment 0 frame 0: the report does not show the low cut
    SELF-CHECK MISS: scalar path: coarse_powers differ in frame 0

The case run and the lockstep run of revision B failed on wrong RTL as the run record of the
revision B RTL shows.
