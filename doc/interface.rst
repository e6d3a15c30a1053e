Dedza-SRP interface
===================

This document specifies everything that is seen at the ports and registers of ``srp``.
A testbench can be written from it alone, together with the arithmetic in the
specification (section "Arithmetic"), which fixes every output bit.

The block has two revisions. Revision A is the design frozen at RTL freeze, and revision B
adds the low-cut function (``CONTROL`` bit 2) as the one functional ECO. Everything here
holds for both revisions, except where a revision is named.

Ports
-----

All ports are on the south edge, in the pin order given in the specification
(section "Floorplan").

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous assertion
   * - ``spec_valid``
     - in
     - 1
     - clk_core
     - spectrum word offered
   * - ``spec_ready``
     - out
     - 1
     - clk_core
     - spectrum word accepted when both are high at a rising edge
   * - ``spec_data``
     - in
     - 32
     - clk_core
     - I in bits 31:16, Q in bits 15:0, both two's complement
   * - ``spec_mic``
     - in
     - 3
     - clk_core
     - microphone index of the word
   * - ``spec_bin``
     - in
     - 8
     - clk_core
     - FFT bin of the word, 4 to 131
   * - ``spec_last``
     - in
     - 1
     - clk_core
     - marks the last word of a frame
   * - ``rpt_valid``
     - out
     - 1
     - clk_core
     - report word offered
   * - ``rpt_ready``
     - in
     - 1
     - clk_core
     - report word taken when both are high at a rising edge
   * - ``rpt_data``
     - out
     - 32
     - clk_core
     - report word
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation; 1 bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional operation; 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs, chain 7 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. In the RTL
the scan outputs are driven low; the chains are stitched in the layout.

Timing at the ports
-------------------

Budgets are counted from the mean arrival of the clock at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
     - driver and load
   * - spectrum input
     - clk_core
     - 5.3 ns
     - 6.0 ns (``spec_ready``)
     - buf_2, 20 fF
   * - talker report
     - clk_core
     - 5.3 ns (``rpt_ready``)
     - 6.0 ns
     - buf_2, 20 fF
   * - register port
     - clk_reg
     - 10 ns
     - 10 ns
     - buf_2, 50 fF
   * - scan
     - shift (20 MHz)
     - 20 ns
     - 20 ns
     - buf_2, 20 fF

Spectrum input
--------------

A frame is 1,024 words, sent microphone by microphone and, within a microphone, bin by bin.
Word ``k`` (0 to 1023) carries microphone ``k / 128`` and bin ``4 + k % 128``, and only word
1023 has ``spec_last`` set. Words may come with any number of idle cycles between them. A
word that has not been accepted may be withdrawn or changed.

The intake holds an expected word index. A word is accepted when ``spec_valid`` and
``spec_ready`` are both high. It matches when ``spec_mic``, ``spec_bin`` and ``spec_last``
are those of the expected index. A matching word advances the index, and a matching word
1023 completes the frame. A word that does not match ends the frame in progress, as follows.

.. list-table::
   :header-rows: 1

   * - state
     - accepted word
     - outcome
   * - expecting word 0
     - word 0
     - a frame starts
   * - expecting word 0
     - any other word
     - drop counter +1, hunt
   * - expecting word k > 0
     - word k
     - the frame continues (completes at k = 1023)
   * - expecting word k > 0
     - word 0
     - drop counter +1, a new frame starts with this word
   * - expecting word k > 0
     - any other word
     - drop counter +1, hunt
   * - hunt
     - word 0
     - a frame starts
   * - hunt
     - any other word
     - discarded, not counted

"Word 0" means microphone 0, bin 4, ``spec_last`` low. Missing, repeated and out-of-range
words and an early or late ``spec_last`` are therefore all caught. ``DROP_COUNT`` counts a
drop within 2 ``clk_core`` cycles of accepting the word that causes it. After a core reset
the intake expects word 0, so the rest of a frame that was cut by the reset is dropped and
counted once.

The intake writes phases into two frame buffers in turn. ``spec_ready`` is high when the
core is out of reset and the buffer that the next word goes into is free. It is low while
both buffers hold complete frames that the correlator has not yet read. A dropped frame
leaves its buffer free. No complete frame is ever dropped.

Talker report
-------------

One report of five words is sent for every processed frame, in frame order. Every word
carries its position in the report in bits 31:29. The receiver starts a new report at a
word with position 0 and discards an incomplete one, so a core reset in the middle of a
report never shifts later reports.

Header word (position 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - position
     - 0
   * - 28:16
     - frame
     - number of the processed frame modulo 8,192, counted from 0 after a core reset; a
       dropped frame takes no number
   * - 15:12
     - active
     - bit s set when slot s is active after this frame
   * - 11:8
     - fill
     - bit r set when refined peak r was a fill and not a local maximum
   * - 7:0
     - reserved
     - 0

Slot word (positions 1 to 4, slot s = position - 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - position
     - s + 1
   * - 28
     - active
     - slot is active
   * - 27:19
     - coarse
     - coarse direction index of the slot's talker
   * - 18:13
     - offset
     - fine offset within that coarse direction
   * - 12:0
     - level
     - power level of the refined direction

An inactive slot reports all of bits 28:0 as they were when it was last active, with bit 28
low (all zero if it has never been active). The direction encoding and the level are defined
in the specification (sections "Direction grid" and "Talker slots").

``rpt_valid`` is low while the core is in reset. A report's words may come with idle cycles
between them. A word stays on ``rpt_data`` with
``rpt_valid`` high until it is taken. The report buffer holds one report. A frame starts
only when the report buffer is empty and no finished frame waits for it. Back-pressure
therefore reaches ``spec_ready`` once both frame buffers are full, and no frame is lost
while ``rpt_ready`` is held low.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with
``reg_addr``, ``reg_we`` and ``reg_wdata`` stable, the block raises ``reg_ack`` (with
``reg_rdata`` for a read), the host drops ``reg_req``, and the block drops ``reg_ack``.
The host holds address, data and direction stable until it has seen ``reg_ack`` high.
It must not raise ``reg_req`` again before ``reg_ack`` has fallen.

A request is accepted while ``reg_req`` is high, ``reg_ack`` is low and both domains are out
of reset. The request is a level, so a request raised while the core is in reset waits and
is served once the core is ready. An accepted request is performed once in the core and then
acknowledged. Counted from the ``clk_reg`` edge that first sees ``reg_req`` high to the edge
that first sees ``reg_ack`` high, the latency is 5 to 8 cycles, and up to 11 for a
``WINDOW_DATA`` read, which waits for the power bank port. A request that waits for a reset
is acknowledged at most 8 cycles, or 11 for a ``WINDOW_DATA`` read, after the fifth
``clk_reg`` edge after the later release. ``reg_ack`` falls at the first ``clk_reg`` edge that
sees ``reg_req`` low.

Registers
---------

Word addresses. Unlisted addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5352_5001
     - fixed identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``GRID`` (shadowed): 0 full grid, 1 test grid; bit 1 ``APPLY``: write 1 to request a
       shadow load, reads 1 while pending; bit 2 ``LOW_CUT``: in revision A reserved, reads 0,
       writes ignored; in revision B shadowed, 1 leaves bins 4 to 7 out of every power (see
       "Low cut")
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``MAP_READY``: the power banks hold the complete map of frame ``MAP_FRAME``;
       bit 1 ``BUSY``: from the frame start until the last word of its report is taken;
       bits 3:2 ``BUFFER_FULL``: bit 2 + b is set while frame buffer b holds a complete
       frame; bits 28:16 ``MAP_FRAME``, numbered as in the report header
   * - 0x03
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0: reports written to the report buffer since the core reset
   * - 0x04
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 15:0: frames dropped by the intake, saturating at 0xFFFF
   * - 0x05
     - ``LOADED_FRAME``
     - RO
     - 0
     - bits 12:0: number of the first frame that used the current shadow values, numbered
       as in the report header
   * - 0x06
     - ``TRACK``
     - RW
     - 0
     - shadowed; bits 12:0 ``THRESHOLD`` level; bits 19:16 ``HOLD`` frames
   * - 0x07
     - ``WINDOW_ADDR``
     - RW
     - 0
     - bit 9 bank (0 coarse, 1 fine); bits 8:0 word address; in the fine bank bit 8 is
       ignored
   * - 0x08
     - ``WINDOW_DATA``
     - RO
     - bank content
     - the power bank word at ``WINDOW_ADDR``, read when the request is performed
   * - 0x10 to 0x17
     - ``MIC_0`` to ``MIC_7``
     - RW
     - 0
     - shadowed; bits 15:0 X, bits 31:16 Y, two's complement, unit defined in the
       specification (section "Arithmetic")

Reads of shadowed registers return the written values, not the shadows. Unused bits read
as 0.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

The datapath uses shadow copies of ``GRID``, ``LOW_CUT`` (revision B), ``TRACK`` and
``MIC_0`` to ``MIC_7``. A frame
start loads all shadows from the registers when ``APPLY`` is pending, clears ``APPLY`` and
sets ``LOADED_FRAME`` to that frame's number. A frame start is the cycle in which the block
begins to process a complete frame buffer; every result of that frame uses the shadows as
they are after it.

A write to ``CONTROL``, ``TRACK`` or any ``MIC_n`` clears a pending ``APPLY``, except a
write to ``CONTROL`` with bit 1 set, which sets it. Writes to other registers leave it
alone. A host therefore writes the whole configuration and then ``CONTROL`` with ``APPLY``
set, and a frame never mixes two configurations. When a write and a frame start meet in one
cycle, the load takes the values from before the write, and a write that sets ``APPLY`` in
that cycle leaves it pending for the next frame.

Low cut
~~~~~~~

Ceiling air handling puts most of its noise below 250 Hz, in bins 4 to 7. In revision B a
frame whose ``LOW_CUT`` shadow is 1 leaves these four bins out of every lane's sum. In
revision A the bit is reserved, and a frame is always scored over all bins.

.. list-table::
   :header-rows: 1

   * - property
     - revision A
     - revision B
   * - write of ``CONTROL`` bit 2
     - ignored
     - stored in the live bit ``LOW_CUT``
   * - read of ``CONTROL`` bit 2
     - 0
     - the live bit, not the shadow
   * - shadow
     - none
     - loaded from the live bit at a frame start with ``APPLY`` pending, together with the
       other shadows
   * - reset value of the live bit and the shadow
     - no bit
     - 0, after a core reset as well

The shadow is not visible at any register. A host learns which frame first used it from
``LOADED_FRAME``, as for the other shadows. ``GRID`` and ``LOW_CUT`` are written together by
every write of ``CONTROL``, and the apply rules above hold unchanged, so a write of
``CONTROL`` without bit 1 cancels a pending ``APPLY``. The host therefore changes
``LOW_CUT`` with one write of ``CONTROL`` that also sets ``APPLY``. For example, a host on
the full grid that wants the low cut from the next frame writes ``CONTROL`` = 0x6. It reads
0x6 until the next frame start loads the shadows and 0x4 after it, and ``LOADED_FRAME`` then
holds that frame's number.

A frame uses one value of the shadow for its coarse and its fine pass. With the shadow at 1,
a frame differs from one with the shadow at 0 only in its powers:

* The spectrum port and the intake are unchanged. All 1,024 words of a frame are sent and
  checked, and the drop rules hold as before.
* Every lane still steps its phasor through bins 4 to 7 of each pair, so bins 8 to 131 get
  exactly the phasors and terms that they get with the shadow at 0. Only the terms of bins
  4 to 7 are not added. Every coarse and fine power is therefore the sum over bins 8 to 131
  of all 28 pairs, as given in the specification (section "Revision B").
* The power banks, which the memory window shows, hold these powers. The local maxima, the
  refinement, the fills, the talker slots and the report words follow from them by the
  unchanged rules, and the report has no field that shows ``LOW_CUT``.
* The frame takes the same number of cycles, and ``spec_ready``, ``rpt_valid``, ``STATUS``
  and the window waits behave as with the shadow at 0.

With the shadow at 0, revision B gives the same outputs as revision A in every cycle, apart
from the read-back of ``CONTROL`` bit 2. ``ID`` reads the same value in both revisions. A
host that must know the revision writes ``LOW_CUT`` as part of a configuration and reads
``CONTROL`` back.

Memory window
~~~~~~~~~~~~~

The host reads the coarse power bank (512 words, direction index order) and the fine power
bank (256 words, refined index order) through ``WINDOW_ADDR`` and ``WINDOW_DATA``. Each
word is a 32-bit two's complement power as defined in the specification. The test grid
uses the first 32 words of each bank.

The window shares the banks' only port with the datapath. The datapath has priority, but the
local-maxima scan yields one cycle to a waiting window read, so a read waits at most 8
``clk_core`` cycles for the port. The value returned is the bank's content in the cycle of
the read. ``MAP_READY`` is set in the cycle the last fine power of a frame is written and
cleared in the cycle the first coarse power of the next frame is written. A host that reads
the map checks ``MAP_READY`` and ``MAP_FRAME`` before and after it. The check does not
detect a core reset, which restarts frame numbers at 0 and returns ``WINDOW_ADDR`` to 0, so
a host discards a map read during which the core may have been reset.

Resets
------

Each clock domain has its own reset pin. Assertion is asynchronous. Release is taken through
a two-stage synchronizer of the domain's own clock. ``spec_ready`` rises within 4
``clk_core`` cycles after ``rst_core_n`` rises. No flop in one domain is reset by the other
domain's reset pin, so a reset of one domain never disturbs a flop of the running domain in
the middle of a cycle. The crossings are level handshakes whose far side sees the reset
through its synchronizers.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_core_n`` asserted
     - the datapath, frame buffers, talker slots, report buffer, counters, registers and
       shadows return to their reset values; ``spec_ready`` and ``rpt_valid`` fall; a report
       in progress is cut; the register port keeps its state and ``reg_ack``
   * - ``rst_core_n`` asserted during a register request
     - the request is acknowledged once. If the core performed it just before the reset, its
       done flag may already be in the acknowledge synchronizer and reach the port during the
       reset (see "Minimum reset lengths"). Otherwise it is performed and acknowledged after
       the core reset ends. A write leaves either its value or the reset value (when it was
       performed before the reset, which then cleared it), and a read returns the value from
       before or after the reset
   * - ``rst_reg_n`` asserted
     - ``reg_ack`` falls and the port returns to idle; the core keeps running
   * - ``rst_reg_n`` asserted during a register request
     - the request is performed completely or not at all; it is not acknowledged if the host
       drops ``reg_req`` during the reset, and is served again as a new request if the host
       holds it
   * - both asserted together
     - the whole block returns to its reset state

A request is therefore never performed twice with different outcomes, never split, and
never left without an acknowledge while ``reg_req`` stays high and both resets are
released.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must be held low for at least 80 ns (6 ``clk_core`` cycles) and
``rst_reg_n`` for at least 80 ns (4 ``clk_reg`` cycles), with both clocks running. The
figures come from the crossings that each reset must settle.

* ``rst_reg_n``: the core sees the request level fall through its two-stage synchronizer
  and clears its done flag within 4 ``clk_core`` cycles (53 ns). The acknowledge
  synchronizer in ``clk_reg`` must sample that cleared flag before the port accepts a new
  request, which holds when the reset plus its 2-cycle release (40 ns) exceeds 53 ns.
  80 ns leaves margin.
* ``rst_core_n``: a done flag that was already in the acknowledge synchronizer when the
  reset came must reach the port, and its read data be captured, before the core can
  perform the request again. That takes 2 ``clk_reg`` cycles (40 ns). The core needs the
  reset length plus 2 ``clk_core`` cycles of release plus 1 cycle to perform, which is more
  than 40 ns for any length of 14 ns or above. 80 ns also clears every pipeline.

The first access after a reset may come in the first ``clk_reg`` cycle after the reset pin
rises. It is held until both domains are ready and then served.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - window read and datapath access to a power bank
     - the datapath goes first; the read waits at most 8 ``clk_core`` cycles and returns the
       content in its own cycle
   * - configuration write and frame start in one cycle
     - the shadows take the old values, as described under "Configuration and apply"
   * - report buffer full and a frame finishing
     - the frame's results wait; the next frame does not start
   * - ``spec_ready`` low and a word offered
     - the word is not accepted; the source may hold, withdraw or change it
   * - register request and core reset
     - as in "Resets"
