Dedza-SRP specification
=======================

Dedza-SRP finds up to four talkers around a ceiling microphone array. Every 16 ms frame it
takes the spectra of eight microphones from the neighbouring audio DSP, forms the
phase-transform cross-spectrum of all 28 microphone pairs, scores 512 coarse look
directions by steered response power, refines the four strongest local maxima with 64
directions each, and reports four talker slots. It is one flat sky130hd block (top module
``srp``) with eight SRAM macros, clocked at 75 MHz.

What is seen at the ports and registers is in the interface document. This document fixes
the arithmetic bit for bit, the units and their connections, the memories, the clocks and
the floorplan.

Data flow
---------

A frame is 1,024 complex values (eight microphones, bins 4 to 131). The intake checks the
word order, turns each value into an 8-bit phase with a pipelined CORDIC and writes it into
one of two frame buffers (the phase banks). When a buffer is complete and the correlator is
free, the pair builder reads the eight phases of each bin, forms the 28 phase differences,
converts each into an 8-bit unit phasor and writes the four pair banks.

The correlator scores directions in batches of ``LANES`` directions, one per lane. A batch
takes 3,584 cycles. In every cycle the pair banks broadcast one pair-bin to all lanes, and
each lane multiplies it by its steering phasor, accumulates the real part, and steps the
phasor to the next bin. At every pair boundary the lane reloads the start phasor of the next
pair. The delay unit computes each lane's start and step phasors from the direction and the
programmed microphone coordinates, with CORDIC rotations and no sine table, and sends them
over one shared bus one pair ahead.

The peak search writes the coarse powers into the coarse power bank, scans it for the four
strongest local maxima, and has the correlator refine each with a fine grid around it. The
fine powers go into the fine power bank, and the best fine direction of each peak goes to
the talker unit, which updates four slots and sends one report.

Arithmetic
----------

Every value is an integer. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), ``mod`` gives a result of the sign of the divisor, and "wrap to n bits" keeps the
low n bits as a two's complement number. Angles are 16-bit turns: 65,536 is a full turn.

CORDIC angle constants
~~~~~~~~~~~~~~~~~~~~~~

Both CORDICs use ``A[i] = round(atan(2^-i) * 65536 / (2 pi))`` for i = 0 to 13:

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Intake phase
~~~~~~~~~~~~

A word gives ``I = spec_data[31:16]`` and ``Q = spec_data[15:0]`` (signed). The intake runs a
vectoring CORDIC with 18-bit signed ``x`` and ``y`` and a 16-bit angle ``z``:

1. ``x = I``, ``y = Q``, ``z = 0``. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 32768``.
2. For i = 0 to 13: if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``,
   else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``. ``z`` is kept modulo 65,536.
3. The phase is ``((z + 128) >> 8) mod 256``.

``x`` stays below 2^17 because the input magnitude is at most 46,341 and the CORDIC gain is
1.647, so 18 bits never overflow. A word of (0, 0) takes the ``y >= 0`` branch in every
step and gives phase 71.

Pair phasor
~~~~~~~~~~~

Pairs are numbered in the order (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7), so pair 0 is
(0,1) and pair 27 is (6,7). For pair (i, j) and bin index n = 0 to 127 (bin 4 + n), the
phase difference is ``d = (phase_i - phase_j) mod 256``.

The pair builder turns ``d`` into an 8-bit phasor ``(b_I, b_Q)`` with the quarter-wave
table ``T[k] = round(127 * sin(2 pi k / 256))`` for k = 0 to 64. With ``q = d >> 6`` and
``r = d mod 64``:

.. list-table::
   :header-rows: 1

   * - q
     - b_I
     - b_Q
   * - 0
     - T[64 - r]
     - T[r]
   * - 1
     - -T[r]
     - T[64 - r]
   * - 2
     - -T[64 - r]
     - -T[r]
   * - 3
     - T[r]
     - -T[64 - r]

Pair bank b (0 to 3) holds pairs 7b to 7b + 6. Pair p is stored at word
``(p mod 7) * 64 + (n >> 1)`` of bank ``p / 7``, bin n in bits 15:0 when n is even and
in bits 31:16 when n is odd, with ``b_I`` in the upper byte of each half.

Direction grid
~~~~~~~~~~~~~~

A direction has an elevation ``theta`` measured from straight below the array (0) towards
the horizon (16,384) and an azimuth ``phi``. The coarse grid has E elevations and A
azimuths; each coarse direction is refined by a fine grid of Fe by Fa points.

.. list-table::
   :header-rows: 1

   * - grid
     - E
     - A
     - Fe
     - Fa
     - coarse directions
     - fine directions per peak
   * - full (``GRID`` = 0)
     - 16
     - 32
     - 8
     - 8
     - 512
     - 64
   * - test (``GRID`` = 1)
     - 4
     - 8
     - 2
     - 4
     - 32
     - 8

With ``Se = 16384 / E`` and ``Sa = 65536 / A``, coarse direction ``c = e * A + a`` lies at

* ``theta = (2e + 1) * Se / 2`` and ``phi = a * Sa``.

Fine offset ``o = oe * Fa + oa`` of coarse direction ``c`` lies at

* ``theta = (2e + 1) * Se / 2 + (2 oe + 1 - Fe) * Se / (2 Fe)``,
* ``phi = (a * Sa + (2 oa + 1 - Fa) * Sa / (2 Fa)) mod 65536``.

Every ``theta`` lies strictly between 0 and 16,384, so the grid never folds over.

Rotation CORDIC
~~~~~~~~~~~~~~~

The delay unit uses one rotation function ``rot(t)`` of a 16-bit angle, which returns
``(c, s)``, close to ``16384 * (cos, sin)``. It uses 18-bit signed ``x`` and ``y`` and a
signed angle ``z``:

1. ``q = t >> 14`` and ``z = t mod 16384``. The start vector is (9949, 0), (0, 9949),
   (-9949, 0) or (0, -9949) for q = 0, 1, 2 or 3.
2. For i = 0 to 13: if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``,
   else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``.
3. ``(c, s) = (x, y)``.

9949 is ``round(16384 / 1.64676)``, which removes the CORDIC gain.

Delay unit
~~~~~~~~~~

Microphone m has coordinates ``X_m`` and ``Y_m`` (``MIC_m``, signed 16 bits). The unit is
``c / (Df * 65536)``, with ``Df`` = 31.25 Hz the bin spacing and ``c`` the speed of sound,
about 0.1675 mm at 343 m/s. The array is taken as planar, so only X and Y count. For a
direction ``(theta, phi)``:

1. ``(c_t, s_t) = rot(theta)`` and ``(c_p, s_p) = rot(phi)``.
2. ``u_x = (s_t * c_p + 8192) >>> 14`` and ``u_y = (s_t * s_p + 8192) >>> 14``.
3. For pair (i, j): ``D = ((X_j - X_i) * u_x + (Y_j - Y_i) * u_y + 8192) >>> 14``, and
   ``P = D mod 65536``.
4. The step phasor is ``rnd4(rot(P))`` and the start phasor is
   ``rnd4(rot((4 P) mod 65536))``, where ``rnd4(c, s) = ((c + 8) >>> 4, (s + 8) >>> 4)``
   wrapped to 12 bits.

Phasors are 12-bit signed with 1,024 as unity. The start phasor belongs to bin 4.

Lane
~~~~

A lane holds one direction for a batch. For every pair p = 0 to 27 and bin index
n = 0 to 127 it runs:

1. ``W = start`` of pair p at n = 0, else ``W = cmul(W, step)`` of the previous bin.
2. ``acc = acc + b_I * W_I - b_Q * W_Q``, wrapped to 32 bits.

with ``cmul((a, b), (c, d)) = ((a c - b d + 512) >>> 10, (a d + b c + 512) >>> 10)``,
each part wrapped to 12 bits. ``acc`` starts at 0 for each batch, and its final value is the
direction's power, a signed 32-bit number. The steering phasor for bin 4 + n is therefore
close to ``exp(j 2 pi (4 + n) P / 65536)``, and the pair term is largest when the direction
matches the talker's.

Local maxima
~~~~~~~~~~~~

Direction ``u`` beats direction ``v`` when ``power(u) > power(v)``, or when the powers are
equal and ``u < v`` (index order). The neighbours of coarse direction (e, a) are every
(e', a') with ``|e' - e| <= 1``, ``0 <= e' < E`` and ``a' = (a + k) mod A`` for k in
{-1, 0, 1}, other than (e, a) itself. In the row nearest straight below (e = 0) every
direction of that row is also a neighbour, because those directions lie within one
elevation step of each other. A local maximum is a direction that beats all its neighbours.

The peak search chooses four peaks, strongest first: the local maxima that beat all other
local maxima, in order. When there are fewer than four local maxima, the remaining places are
filled with the strongest other directions, in order, and marked as fills. A grid always has
at least one local maximum (the strongest direction), and fills come after every local
maximum.

Refinement
~~~~~~~~~~

Refined index ``f = r * F + o`` (F = Fe * Fa) scores offset o of peak r. The fine power bank
holds the power of f at word f. The refined direction of peak r is the offset whose power
beats that of every other offset of the same peak, by the rule above with the offset as
index. The refined peak carries its coarse index, offset, fine power and fill mark.

Talker slots
~~~~~~~~~~~~

A peak's level is ``clamp(power >>> 16, 0, 8191)``. Each slot s = 0 to 3 holds active, coarse,
offset, level and a miss count. ``THRESHOLD`` and ``HOLD`` come from the ``TRACK`` shadow.
After each frame the slots change in three steps, each taking the state left by the one
before:

1. Match. For each refined peak r = 0 to 3 that is not a fill and whose level is at least
   ``THRESHOLD``: the lowest-numbered slot that was active at the frame start, is not matched
   yet, and whose coarse direction is the peak's or one of its neighbours (local maxima rule)
   takes the peak's coarse, offset and level, and its miss count becomes 0. A peak that
   finds no slot is new.
2. New. Each new peak, in order, takes the lowest-numbered slot that was inactive at the
   frame start and is still free. It becomes active with the peak's fields and miss count 0.
   A new peak that finds no slot is not reported.
3. Miss. Every slot that was active at the frame start and was not matched increments its
   miss count (saturating at 15). When the count exceeds ``HOLD`` the slot becomes inactive.

The report of the frame shows the slots after step 3.

A slot keeps its fields across a ``GRID`` change. Its coarse index is compared as an index
of the frame's grid, and an index outside that grid is no neighbour.

Frame schedule and throughput
-----------------------------

A full-grid frame scores 768 directions, 2,752,512 lane-cycles. With four lanes that is 192
batches of 3,584 cycles, 688,128 cycles, plus about 1,100 cycles of pair building, a scan of
at most 4,608 coarse-bank reads and a few hundred cycles of pipeline fill at each pass
start. The frame period is 1,200,000 cycles (16 ms at 75 MHz). Three lanes need about
925,000 cycles and six about 465,000. The throughput figure ``frame_cycles`` is measured by
the testbench's workload run as the clk_core cycles between the last report words of two
consecutive full-grid frames, with the source offering each frame as soon as ``spec_ready``
allows.

The test grid scores 64 directions (16 batches at four lanes, about 58,000 cycles) and
serves only to shorten simulation.

The intake fills one frame buffer while the correlator works on the other, so a frame's
intake overlaps the previous frame's scoring. Pair building needs the pair banks, which the
correlator reads until its last fine batch, so pair building follows the previous frame's
scoring. A frame starts only when the report buffer is empty and no finished frame waits for it.
A frame starts within 20 clk_core cycles after its last word has been accepted and the
previous frame's report has been taken, and its frame buffer is free again within 1,100
cycles of the start.

The broadcast stalls in one case: at a pair boundary where some valid lane has not yet
received its next start and step phasors. This happens at the start of each pass, while the
delay unit computes the first pair, and never inside a pass, because the delay unit is one
pair ahead and needs at most 60 cycles a pair. Results leave the lanes within ``LANES``
cycles of a batch end, long before the next batch ends, so the peak search never holds the
broadcast. The fine pass waits for the scan, and a frame waits for report space.

The report timing is that of the first passing RTL (commit ef742d0), and every later RTL
must match it on every output in every cycle of the workload run (``make lockstep``). Two
latencies set it. The delay unit sends the last phasor of a pass's first pair 37 cycles
after ``pass_start`` at three lanes (49 at six), through its six-stage rotation CORDIC
twice. The peak search sorts each candidate into its top-4 list one entry a cycle, with the
power compare made a cycle ahead, so ``peaks_valid`` rises 6 cycles after the last
candidate is loaded.

Units and connections
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - does
   * - reset synchronizers
     - ``srp_reset_sync``
     - each
     - asynchronous assertion, two-stage release, bypassed by ``test_mode``
   * - register port
     - ``srp_reg_port``
     - clk_reg
     - four-phase handshake, request level to the core, read data capture
   * - register file
     - ``srp_regs``
     - clk_core
     - request synchronizer, registers, shadows, apply, status, window requests
   * - intake
     - ``srp_intake``
     - clk_core
     - word order check, CORDIC, phase bank writes, drop counter
   * - pair builder
     - ``srp_pair_builder``
     - clk_core
     - phase differences, phasor table, pair bank writes
   * - delay unit
     - ``srp_delay_unit``
     - clk_core
     - direction angles, rotation CORDIC, projections, phasor bus
   * - correlator
     - ``srp_correlator``
     - clk_core
     - pass and batch sequencing, pair bank reads, broadcast, lane valid mask, result
       readout
   * - lane
     - ``srp_lane``
     - clk_core
     - phasor loop and accumulator
   * - peak search
     - ``srp_peak_search``
     - clk_core
     - power bank writes, local-maxima scan, refinement best, memory window
   * - talker slots
     - ``srp_talker``
     - clk_core
     - slot update
   * - report
     - ``srp_report``
     - clk_core
     - report buffer and ``rpt_*`` port
   * - frame control
     - ``srp_frame_ctrl``
     - clk_core
     - frame start, shadow load strobe, frame numbers
   * - memory wrappers
     - ``srp_sram_512x32``, ``srp_sram_1024x8``, ``srp_sram_256x32``
     - clk_core
     - port 0 of one macro, port 1 tied off, read data register at the macro
   * - clock gate
     - ``srp_clock_gate``
     - each
     - the kit's ``sdlclkp`` with ``scan_en`` on its test enable
   * - synchronizer
     - ``srp_sync``
     - each
     - two-stage synchronizer of one bit

Memory wrappers
~~~~~~~~~~~~~~~

Every wrapper has the same ports: ``clk``, ``en``, ``we``, ``addr``, ``wdata``, ``rdata``.
A request in cycle t is taken by the macro at the end of cycle t. The macro drives its read
data after the falling edge of cycle t + 1, the wrapper's read register takes it at the end
of that cycle, and ``rdata`` is valid in cycle t + 2 and holds until the next read. The read
register sits in a row along the macro's data pins, because the macro's output may drive
only 27.6 fF. Port 1 is tied inactive, with ``csb1`` and ``clk1`` high (see "Power").

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

All signals are in clk_core unless noted. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``srp_intake``
     - ``srp_frame_ctrl``
     - ``buffer_full[1:0]``: frame buffer b holds a complete frame
   * - ``srp_frame_ctrl``
     - ``srp_pair_builder``
     - ``build_start`` (pulse), ``build_buffer``: which frame buffer to read
   * - ``srp_pair_builder``
     - ``srp_intake``
     - ``phase_rd_en``, ``phase_rd_buffer``, ``phase_rd_addr[9:0]``; returns
       ``phase_rd_data[7:0]`` two cycles later; ``buffer_release[1:0]`` (pulse) frees a buffer
   * - ``srp_pair_builder``
     - ``srp_correlator``
     - ``pair_wr_en[3:0]``, ``pair_wr_addr[8:0]``, ``pair_wr_data[127:0]`` (bank b in bits
       32b + 31 to 32b); the correlator owns the pair banks and passes these writes through
       while it is idle
   * - ``srp_pair_builder``
     - ``srp_frame_ctrl``, ``srp_correlator``
     - ``build_done`` (pulse); the correlator starts its coarse pass on it
   * - ``srp_frame_ctrl``
     - ``srp_regs``, ``srp_peak_search``, ``srp_talker``
     - ``frame_start`` (pulse, in the cycle of ``build_start``; the frame start of the
       interface document), ``frame_number[12:0]`` (number of the frame in process, valid from
       ``frame_start`` until its report is stored), ``busy``
   * - ``srp_correlator``
     - ``srp_frame_ctrl``
     - ``corr_busy``: the pair banks are in use from ``frame_start`` to the last fine result
   * - ``srp_correlator``
     - ``srp_delay_unit``
     - ``pass_start`` (pulse), ``pass_fine``; ``next_free``: every lane's next-phasor
       registers are empty
   * - ``srp_delay_unit``
     - ``srp_correlator``, lanes
     - ``phasor_valid``, ``phasor_lane[2:0]``, ``phasor_step`` (0 start, 1 step),
       ``phasor_data[23:0]`` (I in bits 23:12, Q in bits 11:0); one word per cycle at most,
       2 x ``LANES`` words for each pair, all lanes, after ``next_free`` rises
   * - ``srp_correlator``
     - ``srp_lane`` x ``LANES``
     - ``bin_valid``, ``bin_data[15:0]`` (b_I in bits 15:8), ``batch_first``, ``batch_last``,
       ``load_next`` (reload with the pair's last bin), and ``bin_ahead`` and ``load_ahead``, the
       same strobes one cycle early, which drive the lane's clock gate enable and Booth digit
       clear; each lane returns ``power[31:0]``
   * - ``srp_correlator``
     - ``srp_peak_search``
     - ``result_valid``, ``result_fine``, ``result_index[8:0]`` (coarse c or refined f),
       ``result_power[31:0]``; ``coarse_done`` (pulse after the last coarse result)
   * - ``srp_peak_search``
     - ``srp_correlator``, ``srp_delay_unit``
     - ``peaks_valid`` (level, from the end of the scan until ``frame_start``),
       ``peak_coarse[35:0]`` (peak r in bits 9r + 8 to 9r)
   * - ``srp_peak_search``
     - ``srp_talker``
     - ``refined_valid``, ``refined_ready``, ``refined_coarse[35:0]``,
       ``refined_offset[23:0]``, ``refined_power[127:0]``, ``refined_fill[3:0]``
   * - ``srp_talker``
     - ``srp_report``
     - ``report_valid``, ``report_ready``, ``report_words[159:0]`` (word w in bits 32w + 31 to
       32w)
   * - ``srp_report``, ``srp_talker``
     - ``srp_frame_ctrl``
     - ``results_free``: the talker unit holds no frame and the report buffer is empty, so a
       new frame can start
   * - ``srp_intake``, ``srp_peak_search``, ``srp_report``
     - ``srp_regs``
     - ``drop_count[15:0]``, ``map_ready``, ``map_frame[12:0]``, ``report_count[15:0]``
       (reports stored in the report buffer since the core reset)
   * - ``srp_regs``
     - datapath
     - ``cfg_grid``, ``cfg_mic_x[127:0]``, ``cfg_mic_y[127:0]``, ``cfg_threshold[12:0]``,
       ``cfg_hold[3:0]`` (shadows)
   * - ``srp_regs``
     - ``srp_peak_search``
     - ``window_req`` (level), ``window_addr[9:0]``; returns ``window_ack`` (pulse) and
       ``window_data[31:0]``
   * - ``srp_reg_port`` (clk_reg)
     - ``srp_regs``
     - ``cross_req`` (level), ``cross_we``, ``cross_addr[7:0]``, ``cross_wdata[31:0]`` (held
       in clk_reg registers without reset)
   * - ``srp_regs``
     - ``srp_reg_port`` (clk_reg)
     - ``cross_done`` (level), ``cross_rdata[31:0]`` (held in clk_core registers without
       reset), ``core_ready`` (level)

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The crossing is a level handshake. ``srp_reg_port`` accepts a request when ``reg_req`` is
high, ``reg_ack`` is low, the synchronized ``core_ready`` is high and the synchronized
``cross_done`` is low. It copies address, data and direction into its holding registers and
raises ``cross_req``. ``srp_regs`` synchronizes ``cross_req``; when it is high and
``cross_done`` is low, it performs the access in one cycle, loads ``cross_rdata`` and raises
``cross_done`` in the next. When ``srp_reg_port`` sees ``cross_done`` high it captures
``cross_rdata`` into the ``reg_rdata`` register, drops ``cross_req`` and raises ``reg_ack``.
``srp_regs`` drops ``cross_done`` when it sees ``cross_req`` low. ``reg_ack`` falls when
``reg_req`` is low, and a new request needs ``cross_done`` low again.

Each flop is reset only by its own domain's reset, so the outcomes of the interface
document follow. A core reset clears ``cross_done``; a request still raised is then performed
again after the reset, which is harmless because no access has a side effect beyond its own
register. A port reset drops ``cross_req``; the core sees the drop through its synchronizer,
so the access happens in full or not at all.

Both data crossings (holding registers into the core, ``cross_rdata`` into ``clk_reg``) are
qualified by a synchronized level and bounded by a maximum delay of one ``clk_core`` period.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - macro
     - contents
   * - ``u_pair_bank0`` to ``u_pair_bank3``
     - ``srp_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - pair phasors, 448 of 512 words used
   * - ``u_phase_bank0``, ``u_phase_bank1``
     - ``srp_sram_1024x8``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - phases of one frame each
   * - ``u_coarse_power``
     - ``srp_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - coarse powers
   * - ``u_fine_power``
     - ``srp_sram_256x32``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - fine powers

The macros have only a typical Liberty view, so every timing figure through them is an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - registers
   * - ``clk_core``
     - ``clk_core``
     - 13.333 ns
     - datapath, memories, register file
   * - ``clk_reg``
     - ``clk_reg``
     - 20 ns, asynchronous
     - register port
   * - shift
     - both clock ports
     - 50 ns
     - scan chains

The modes are ``func`` and ``shift``. Full scan replaces every flop in eight chains. Chains 0
to 6 hold clk_core flops, balanced within 10%, and chain 7 holds the clk_reg flops. Chains 0
to 6 each take a vertical stripe of the core, north through its west half and back south
through its east half, crossing bands 40 um high alternately east and west, so that a hop
rarely exceeds a band's width. No chain
ends on a synchronizer's first stage. Clock gates are the kit's ``sdlclkp`` behind
``srp_clock_gate``. Each lane's phasor register has its own gate, which holds the phasor
when no bin is broadcast, with ``scan_en`` on the test enable. With ``test_mode`` high the reset synchronizers pass the
reset pin straight through.

Clock tree
----------

The tree of ``clk_core`` starts at a clkbuf_16 beside the ``clk_core`` pin and ends in
leaves that the builder clusters to 20 registers within 60 um, built from clkbuf_4, clkbuf_8
and clkbuf_16 with balanced levels. The builder treats both figures as targets only. In route
run 8 one leaf held 21 registers and half the leaves spread their registers over more than
60 um (at most 208 um). The three gated phasor branches get as many levels as the
free ones, and the three phasor gates hang on one clock net at one tree level. The builder can
put one gate behind a balancing buffer (lane 1 in route run 3, whose registers were then
clocked 0.26 ns after the ungated ones), so the clock-tree stage moves every gate onto the net
of the shallowest one and repairs hold afterwards. The eight SRAM ``clk0`` pins are taken off the clock before the tree is built and
each is then driven by a clkbuf_16 of its own, placed at the nearest leaf of the register
tree and fed from that leaf's branch, so that an SRAM is clocked with the registers that
feed and read it. Registers that the builder leaves on a branch net move to the nearest
leaf of the same root. A root is the clock pin or the clock gate above a leaf, so an SRAM
clock buffer or a moved register never lands below a phasor gate.

No clock net goes round a macro to reach its sinks. A sink stands behind a macro when both
L-shaped paths from its driver's pin to its own pin cross the inside of one SRAM. After the
builder, the clock-tree stage takes every leaf net and every branch net that feeds leaves or
SRAM clock buffers, groups the sinks that stand behind a macro by macro and side, and moves
each group to a copy of its driver placed among them. The copies of one net hang on a feed
of their own, a copy of the driver one level up placed beside it, so that the detour loads
neither the driver's net nor the other sinks of the net above. The reason: the builder balances on straight wires, so a net that the router must take
round a pair bank (about 700 um round one side) clocks its far sinks late by an amount that
no estimate before routing shows. Route run 6 had such a branch south of ``u_pair_bank3``
feeding the channel north of it, and its leaves came 0.65 ns after the mean at the slow
corner. The copy and its feed sit at the levels of the buffers that they copy, so the levels
stay balanced. Hung on the net above instead, the copies put 0.46 pF of wire on it and 12
clock pins over the slew limit (route run 7). The root buffer at a clock pin is
never copied. A later split of a branch on the routed tree groups its leaves the same way,
and otherwise by their routed arrival, never by straight-line distance.

``clk_reg`` has a tree of its own from its pin, behind a chain of
clkbuf_2 stages that brings its registers' mean arrival to that of the clk_core registers,
because in shift mode one tester clock drives both pins. Timing is repaired after the tree
with the constraints read again and the clock propagated.

The tree is judged with the project's clock check twice before any detailed route: on
placement estimates after the tree stage and on global-route estimates after the
global-route stage. Estimated wires differ from the routed ones by about 0.08 ns at a leaf, so
the tree is trimmed on the extracted route. The block is routed in full once, in the
detailed-route stage. The first round of the electrical repair stage puts a clkbuf_2 ahead of
each clk_core leaf or SRAM clock buffer that clocks its sinks more than 0.12 ns before the
mean, where hold at the fast corner allows it, sizes the clk_reg chain again, gives a late
clock gate the four-times size, and splits an overloaded late branch. A branch whose every leaf is late is left whole,
because a copy would only move its lateness. The second round
trims again on its own extraction and repairs hold after the trim. Each round routes only
the nets that it changed, so the last clock edit comes after the last full route.

Targets, at ss_100C_1v60 and ff_n40C_1v95 with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - register skew within each clock (3% of the 13.333 ns period)
     - 0.4 ns
   * - mean arrival of a gated phasor branch against the ungated registers
     - 0.2 ns
   * - SRAM ``clk0`` against the mean of the registers that feed and read it
     - 0.4 ns
   * - insertion delay at any register
     - 4.5 ns

The sign-off command measures skew at the port registers; the project's clock check
measures the rest (see the runs records).

Power
-----

The block draws its power in the macros and the clock. The kit's SRAM views charge a fixed
energy on every transition of each clock pin, whether the port is selected or not:
13.808 pJ for the 512x32 macro and 9.389 and 9.589 pJ for the 1024x8 and 256x32 macros. At
75 MHz that is 2.071, 1.408 and 1.438 mW a clock pin, and the sign-off power adds 5 mW for
each macro. Port 1 never reads, so the wrappers hold ``clk1`` high. In release 1.1 it ran
with ``clk``, and the eight port-1 clocks drew 14.6 mW of the 106.8 mW on the workload run
(power round 1 record). The clock is held high, not low, because the port's select flop
keeps its power-up state without a clock edge, and its wordline enable is the inverted
clock ANDed with that flop. A low clock could leave one port-1 wordline on for good. These
figures are the sign-off model's. The macro's netlist suggests that an unselected port
draws far less on silicon than its view charges, so the real saving is smaller.

Of the rest, the clock tree and the flops take about 30 mW, almost all of it at the clock
edge, because only the lanes' phasor registers sit behind a clock gate. The lanes' logic
takes about 5 mW and every other unit's logic under 1 mW. The power budget is 96.0 mW on
the workload run, in both revisions.

Size
----

``LANES`` was set once, from the first synthesis (ORFS, sky130hd, commit c8d0b30 with the
final peak search). It counted 79,699 cells at four lanes: 36,039 outside the lanes and about
10,900 in each lane. Three lanes (about 68,800) come nearest the planned 37,000, so ``LANES``
is 3. The count is about twice the plan's because synthesis builds every adder from NAND and
XOR gates for speed at the slow corner, while the standard-cell area (0.48 mm2 with four
lanes) is close to the plan's 0.45 mm2. Three lanes need 926,917 cycles a frame in the
testbench's workload run, 77% of the frame period.

Synthesis of the current RTL (``LANES`` = 3, phasor loop round 1, placement run 5) gives
these counts:

.. list-table::
   :header-rows: 1

   * - module
     - cells
   * - ``srp_lane`` (three)
     - 24,142
   * - ``srp_delay_unit``
     - 11,983
   * - ``srp_intake``
     - 9,401
   * - ``srp_pair_builder``
     - 3,788
   * - ``srp_peak_search``
     - 3,906
   * - ``srp_regs``
     - 3,011
   * - ``srp_talker``
     - 1,434
   * - ``srp_correlator`` control
     - 1,010
   * - memory wrappers
     - 940
   * - ``srp_report``
     - 530
   * - ``srp_reg_port``
     - 326
   * - frame control, synchronizers, clock gates and top
     - 149
   * - total, with the eight macros
     - 60,620

Floorplan
---------

The core is sized for 45% starting utilization, counted as synthesized standard cells with
their scan flops plus the macros, over the core area, at an aspect of 1.6:1 with the long
side south. With 386,746 um2 of cells and 2,019,951 um2 of macros, the core is 2921.9 um by
1830.6 um and the die 2942.16 um by 1852.32 um (5,449,823 um2). The floorplan check measures
45.00% on the database after scan insertion, before placement. The RTL frozen again at
e11b8e1 has 382,651 um2 of cells, which gives 44.92% in the same outline.

The pair banks form a quad at the north centre, all four in R0 with their data edges south.
The lanes sit south of the quad, where the lower banks' data edges face them and the pair
builder and the correlator's read registers lie between. The upper banks' data edges face a
channel between the two rows, two halos plus 60 um of rows (100 um), like the channels of the
stacks, and the gap between the quad's columns is 80 um. The phase banks stand at the west
edge (MY, port-1 pins towards the edge) and the power banks at the east edge, each stack with
a channel of two halos plus 60 um of rows between its banks, so that every data edge faces
rows. Every macro has a 20 um halo, and a macro whose port-1 pins face the core boundary stands
40 um from it, which leaves rows of 20 um beyond the halo for taps and tie cells. Soft
blockages keep global placement out of the quad's gap and the stand-off strips.

An earlier plan had a canyon of 217.5 um between the bank rows for the lanes. The placer never
used it, and lanes forced into it (each mapped into a third of the canyon after global
placement) missed setup inside the lanes by up to 14.6 ns after the clock tree, because three
lanes of about 52,000 um2 each do not fit 185 um of rows at the density that their own paths
need. The canyon was therefore closed to a data channel, and its 117 um went to the rows
south of the quad.

All pins are on the south edge on met2 at a 3.68 um pitch, in this order from west to east:
``spec_data[0]`` to ``spec_data[31]``, ``spec_bin[0]`` to ``spec_bin[7]``, ``spec_mic[0]`` to
``spec_mic[2]``, ``spec_last``, ``spec_valid``, ``spec_ready``, ``rst_core_n``, ``clk_core``,
``reg_addr[0]`` to ``reg_addr[7]``, ``reg_we``, ``reg_req``, ``reg_wdata[0]`` to
``reg_wdata[31]``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_ack``, ``clk_reg``,
``rst_reg_n``, ``rpt_data[0]`` to ``rpt_data[31]``, ``rpt_valid``, ``rpt_ready``, ``test_mode``,
``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``. Each group is
centred under the unit that serves it.

The power grid has met1 rails, met4 straps of 1.6 um at a 27.14 um pitch over the logic and
met5 straps of 3.2 um at 27.2 um over the whole core, which also join each macro's met4
supply ring. Signals route on met1 to met4, so no signal crosses a macro.

The chip can feed the grid only at the ends of the met5 straps on the core's east and west
edges, because sky130 has no metal above met5. Each net has 67 straps, each fed at both ends.
At the workload's 109.5 mW (the SRAMs counted at 5 mW each), a rail carries about 61 mA, or
0.91 mA a strap. A 3.2 um strap across the 2,922 um core is about 913 squares, or 26 ohm at
0.029 ohm a square, and a strap fed at both ends under an even load drops I R / 8 at its
middle, 3.0 mV or 0.17% of 1.8 V. The 3% target would allow straps far narrower, but met5
carries no signal and wider straps cost nothing. The met4 straps are spaced so that every
cell lies within 13.6 um of one. The sign-off run of route run 3 with this feed measured
0.20% (3.6 mV) on each rail.

RTL freeze
----------

The outline was fixed at the first RTL freeze (content of commit 953b65b), and the limits
hold it with a die-area goal of 5,395,000 to 5,480,000 um2 and an aspect of 1.55 to 1.65. The
floorplan stage sets the core at 6,352 sites by 673 rows, whatever the netlist, and reports
the starting utilization that results.

The RTL changed once after that freeze, because the lockstep comparison with the first
passing RTL (ef742d0) failed on the report timing. The peak search's insert and the delay
unit's CORDIC were restored to that RTL's cycle timing (commits dba4bbf and e11b8e1), and the
RTL is frozen again at the content of e11b8e1. Later changes to the function come as the ECO
on the frozen layout.

The RTL changed a third time for power, in release 1.2. The memory wrappers hold each
macro's ``clk1`` high instead of driving it from ``clk``, which stops the clock of a port
that never reads (see "Power"). No register or output changes, and the lockstep comparison
with ef742d0 passes on every output in every cycle of the workload run.

Timing budget
-------------

At ss_100C_1v60 a clk_core path has (13.333 - 0.4) / 1.05 = 12.3 ns of cell and wire delay,
and a scan flop costs about 0.18 ns more than a plain one. The spectrum inputs arrive 5.3 ns
after the mean clock arrival, which leaves about 7.6 ns to the first register, and the report
outputs must leave 6.0 ns before the next edge. The register port has 10 ns each way at
20 ns. The crossings of the register port are bounded by one clk_core period (13.333 ns),
without a hold check, because each is qualified by a synchronized level that follows the
data by at least two cycles of the receiving clock (assertions in ``srp_reg_port`` and
``srp_regs`` hold the data stable while the level is raised).

Revision B
----------

Revision B is the frozen design with one functional change, the low-cut bit (``CONTROL``
bit 2, ``LOW_CUT``). What the host sees of it is in the interface document (section "Low
cut"). The RTL of revision B is the frozen RTL with ``eco/low_cut.patch`` applied, and the
layout is an ECO on the frozen database: the clock tree and the macros stay, at most 300
cells are added or moved, and the two new flops join existing clk_core leaves and scan
chains 0 to 6. In revision A the bit has no flop and reads as 0.

Arithmetic
~~~~~~~~~~

With the ``LOW_CUT`` shadow at 1, step 2 of the lane (section "Lane") is skipped for bin
indices n = 0 to 3, which are bins 4 to 7:

1. ``W = start`` of pair p at n = 0, else ``W = cmul(W, step)`` of the previous bin.
2. ``acc = acc + b_I * W_I - b_Q * W_Q``, wrapped to 32 bits, for n = 4 to 127 only.

Step 1 still runs for every n, so every term of n = 4 to 127 is the term of revision A, and
the power is the revision-A power less the terms of n = 0 to 3, wrapped to 32 bits. The
peak search, the refinement and the talker slots take these powers by their unchanged
rules. The reference model has the same option, and ``model/make_cases.py --revision B``
writes the revision-B case ``tests/cases/low_cut``, which revision A does not read.

Changes to the units
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
     - new flops
   * - ``srp_regs``
     - live bit ``low_cut``, written with ``CONTROL`` and read back as its bit 2; shadow
       ``cfg_low_cut``, loaded with the other shadows
     - 2
   * - ``srp``
     - ``cfg_low_cut`` from ``srp_regs`` to ``srp_correlator``
     - 0
   * - ``srp_correlator``
     - ``term_cut`` to every lane, high while ``cfg_low_cut`` is set and the issue counter
       stands at bin index 4 to 7
     - 0
   * - ``srp_lane``
     - the term register takes zero in place of the term while ``term_cut`` is high, so the
       accumulate add takes zero for those bins
     - 0

A lane takes the term of a bin into its term register four cycles after the correlator
issues that bin: two cycles of bank read, then the broadcast and copy registers. The issue
never pauses inside a pair, because the only stall is at a pair boundary. So while the issue
counter stands at bin index 4 to 7, every lane forms the term of bin index 0 to 3 of the
same pair. We decode ``term_cut`` from the counter for that reason, which needs no flop, and
any change to the depth of that pipeline must move the window with it.

The phasor loop, the step digits, the copy register, the clock gate enables, the sum and the
result readout are unchanged. The new logic is one gate in front of each of the 21 term
flops of every lane, the decode from the issue counter and two gates in the register file,
about 70 gates and the two flops. The gates in front of the term flops end the copy-to-term
path, which had 3.9 ns of slack at the worst lane in route run 3, against the 1.5 ns kept for
this change. ``term_cut`` reaches them from the issue counter through the decode and the
buffers that spread it over the lanes, a short path. The run record of the revision B RTL
gives the synthesis counts and timing.
