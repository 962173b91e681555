rotuman-tbc specification
=========================

rotuman-tbc takes eight free-running 720p camera streams, writes each one line-locked into its own
64 Mbit HyperRAM and reads all eight back on one output raster that is locked to the house
reference. On the way in every camera frame is conformed to exactly 720 lines by dropping or
repeating lines. On the way out every channel is held on the output raster by dropping or repeating
whole frames. Each channel is colour-corrected and leaves with one other channel on one of four
output ports, as channel-tagged lines. A host controls and observes everything through SPI
registers. The device is an LFE5U-85F, speed grade 7, CABGA554.

This document gives the behaviour of every unit and derives the sizes, rates and limits that
verification checks. Pins, byte formats and the register map are in ``doc/interface.rst``, balls and
banks in ``doc/pin_plan.rst``, the protocol models in ``doc/protocol_models.rst``, and
the clocks, crossings and reset tree in ``doc/clocks_resets.rst``. The review record is
``doc/design_review.rst``.

One channel passes through these units:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Clock
     - Function
   * - Camera port, pin side
     - cam_clk
     - DDR capture, 16-entry capture FIFO, heartbeat
   * - Camera port, core
     - mem_clk
     - timing codes, line numbers, CRC, counts, loss detection, timing log
   * - Input line queue
     - mem_clk
     - four line slots, line drop and repeat
   * - Frame store controller
     - mem_clk
     - buffer table, writer, claim service, read engine, scheduler, HyperRAM PHY
   * - Frame aligner
     - out_clk
     - chooses the camera frame of every output frame, latency report
   * - Output line queue
     - mem_clk to out_clk
     - four line slots filled ahead of the output raster
   * - Proc amp
     - out_clk
     - 3x3 YCbCr matrix, offsets, clipping
   * - Port formatter
     - out_clk
     - two channels per port, 8-bit DDR with forwarded clock

The genlock loop with the output timing generator (out_clk) and the host SPI block (ctrl_clk) are
shared by all channels.


Rates and raster
----------------

Camera raster
~~~~~~~~~~~~~

A camera sends one byte on each edge of its own 74.25 MHz clock, so one 16-bit word ({C, Y}, one
pixel) per clock. A line has 1280 active words (2560 bytes) and a frame has 750 lines, of which 720
are active (camera lines 26 to 745). The line length sets the frame rate:

.. list-table::
   :header-rows: 1

   * - Frame rate
     - Line (cam_clk)
     - Line time
     - Frame time
     - Horizontal blanking (cam_clk)
     - SAV at cam_clk
   * - 30 frames/s
     - 3300
     - 44.44 us
     - 33.33 ms
     - 2020
     - 2018
   * - 25 frames/s
     - 3960
     - 53.33 us
     - 40.00 ms
     - 2680
     - 2678

Check: 3300 x 750 x 30 = 3960 x 750 x 25 = 74.25 x 10^6. Every camera may run up to 1 % off its
nominal rate and wander, so the design is checked at 24.75 to 25.25 and 29.7 to 30.3 frames/s.

Data rates
~~~~~~~~~~

A frame is 720 x 2560 = 1,843,200 bytes. At 30 frames/s one direction of one channel moves
1,843,200 x 30 = 55.30 MB/s, and writing plus reading one channel moves 110.6 MB/s. With the camera
1 % fast the write side rises to 55.85 MB/s and the channel to 111.1 MB/s. The read side always runs
at the output rate of 30 frames/s.

Port capacity
~~~~~~~~~~~~~

An output port is 8-bit DDR at 74.25 MHz, 148.5 MB/s. It carries two channels of 2560 payload bytes
per line, 720 lines, 30 frames/s:

    2 x 2560 x 720 x 30 / 148.5 x 10^6 = 74.5 %

In one active output line of 6600 byte slots the layout of ``doc/interface.rst`` uses 16 bytes of
codes and fill plus two segments of 2580 bytes (5176 slots, 78.4 %). The payload alone is 5120 of
6600 slots in 720 of 750 lines, which is the 74.5 % above.

Memory bandwidth
~~~~~~~~~~~~~~~~

One 100 MHz HyperRAM is 200 MB/s raw. The budget of record assumes 70 % efficiency, 140 MB/s,
against a demand of 110.6 MB/s per channel (111.1 MB/s at +1 %), which is 79 % of the budget. The
burst arithmetic in `HyperRAM bursts`_ shows the efficiency actually reached is 92 %, so the memory
is about 61 % busy at the fastest camera. The 140 MB/s figure stays the budget and the burst figures
are recorded beside it.


Host SPI, registers, counters and interrupts
--------------------------------------------

The host block runs on ctrl_clk (50 MHz, straight from the oscillator), so SPI keeps working while
either PLL is unlocked.

SPI is mode 0 with SCK up to 10 MHz. SCK, CS# and MOSI pass through a two-flop synchronizer and
are sampled at 50 MHz. A transaction is a command byte (0x02 write, 0x0B read), a 16-bit byte
address, for a read one dummy byte, then 32-bit words, most significant byte first. Every further
word moves the address on by 4. MISO is driven only while CS# is low, through a tristate buffer
that is off while CS# is high.

MISO changes on the detected rising edge of SCK, not on the falling edge. A detected edge is 40 to
60 ns old (up to one sample, two synchronizer stages, one output register), plus the output delay,
which we assume to be at most 15 ns. Shifted on the falling edge, the bit would appear up to 75 ns
after it, which is later than the host's sampling edge 50 ns after the falling edge at 10 MHz.
Shifted on the rising edge, the next bit appears 40 to 75 ns after that edge, so the host sees at
least 25 ns of setup before its next rising edge and at least 40 ns of hold after the current one.
The first bit of each read word is placed at the last rising edge of the dummy byte or of the
previous word, so every word is fetched one word ahead.

The register map with every bit is in ``doc/interface.rst``. The rules that apply across it are:

- The channel event counters are 32 bits, run free and wrap. They are kept in the host block, in
  one block RAM on ctrl_clk: each event crosses from its domain as a pulse and moves a small
  arrival counter of its source (4 bits for the code counters, 2 bits for the others), and a
  scanner visits every counter word at least every 1.46 us (73 ctrl_clk cycles) and adds all
  arrivals since its last visit. Reads select the addressed word into its own register in one
  cycle, so the host needs no wide read multiplexer. A read therefore returns one coherent value, and the counters survive a reset of the memory
  domain. Values that live in other domains (latency, line period, frame counts of the aligner,
  genlock status) cross as a snapshot by handshake, and read 0 while their domain's PLL is
  unlocked. Every other value of more than one bit crosses as a gray code or through a handshake
  as well, so a read never returns a mix of an old and a new value. STATUS.REF_STATE, for
  example, crosses in a bundle of its own whenever the genlock state changes.
- Configuration for the output domain is held in shadow registers, crosses as one bundle whenever
  it is written, and is taken at a frame boundary: proc amp coefficients and offsets at the output
  frame start, guard and band lines and the channel enable at the aligner's decide, and
  CONTROL.OUTPUT_ENABLE at the output frame start (see `Output enable`_). The memory domain takes
  the channel enable, LN_ENABLE and
  the soft reset bits through two-flop synchronizers and applies them at once.
- IRQ_STATUS bits are set by events and cleared by writing 1. irq_n is asserted (low) while any bit
  that IRQ_ENABLE enables is set. Each channel has a latency bit (set at every output frame start
  with a new report), a loss bit and a rejoin bit. The shared bits are reference lost, reference
  acquired and PLL lock lost. The rejoin bit is set when the channel's capture leaves its reset
  after a loss, which also happens once after power-up and after a memory reset.
- The lock-lost bits in STATUS, one per PLL, are sticky and cleared by writing 1. Each records a
  loss of lock of its PLL since the last clear.
- A per-channel soft reset in CONTROL holds that channel's pin side, core and writer as if its
  camera were lost (see `Resets of one domain`_).

Event counter rates
~~~~~~~~~~~~~~~~~~~

Each counter event leaves its channel through a pacing register in mem_clk, which sends at most one
pulse per 8 cycles (80 ns) and keeps up to 7 events waiting. The pulse crosses to ctrl_clk and
steps the arrival counter of its source, which holds 15 arrivals (the two code counters, 16 states)
or 3 (every other source, 4 states) between two visits of the scanner. The scanner visits the 72
counter words one per cycle. A host read takes one cycle from it, and a read asks for a counter at
most once per SPI word (3.2 us), so a round takes at most 73 cycles, 1.46 us. An event is therefore
in the word within 0.1 us (pacing and synchronizer) + 1.46 us + 0.1 us (update) of its pulse, and
in every read that starts 2 us after it.

The table gives the most events that a camera keeping the line layout of ``doc/interface.rst`` can
put into one source within 1.46 us. Lines are at least 44.0 us long at full size and 4.0 us in the
CI raster (both at +1 %).

.. list-table::
   :header-rows: 1
   :widths: 22 54 8 8 8

   * - Counter
     - Fastest arrivals
     - Full size
     - CI
     - Capacity
   * - FRAMES_IN
     - one per frame start, at least a line apart
     - 1
     - 1
     - 3
   * - DROPPED_LINES
     - one per line start
     - 1
     - 1
     - 3
   * - REPEATED_LINES
     - one per line written again, each ACTIVE_WORDS / BURST_WORDS bursts (13.9 us, 1.85 us)
     - 1
     - 1
     - 3
   * - CODE_ERRORS, CODE_CORRECTIONS
     - two codes per line, an SAV and the EAV after it 2 x ACTIVE_WORDS byte slots apart (17.2 us, 1.07 us)
     - 1
     - 2
     - 15
   * - CRC_ERRORS
     - one per line
     - 1
     - 1
     - 3
   * - LOSSES
     - one per loss, and a loss needs the 13.8 us release of the last one
     - 1
     - 1
     - 3
   * - SUBSTITUTED_LINES
     - one per line fetched, a black line taking ACTIVE_WORDS mem_clk cycles (12.8 us, 0.8 us)
     - 1
     - 2
     - 3
   * - SHORT_LONG_FRAMES
     - short and long one per frame end each, on arrival counters of their own
     - 1
     - 1
     - 3 each

The worst burst is therefore an SAV and the EAV that ends its line, both corrected or both in
error, on every line of a frame. In the CI raster that puts two code events into one round, against
15. No counter of a stream that keeps the layout loses an event, and the pacing register never
holds more than one.

A stream that breaks the layout is not covered. A decoder that sends timing codes back to back,
down to one every two words (27 ns), fills the pacing register (one pulse per 80 ns against one
event per 27 ns) and then drops events, and the paced pulses alone can bring 19 arrivals into one
round against 15, which loses 16. SAV codes without video do the same to DROPPED_LINES. Neither loss
is flagged. The frames concerned are flagged in the timing log (codes in error or corrected,
missing codes, incomplete lines), so the host can see that their counts are not to be trusted.

The counters are read-only and have no preset. Every counter wraps modulo 2^32, and
SHORT_LONG_FRAMES adds 1 and 0x10000 to one 32-bit word, so its low half carries into the high
half. To test the wrap, the testbench sets the counter word in the block RAM in simulation to a
value near 2^32. It keeps the arrival bits of the word (bits 3:0 of a code counter, 1:0 of the
others and 33:32 of SHORT_LONG_FRAMES), because the scanner takes them as the arrivals already
added, and it writes while the scanner is on another channel.

Interrupt timing
~~~~~~~~~~~~~~~~

The table gives the time from each cause to irq_n low with the cause enabled. Pulses from the
memory and output domains take up to 0.1 us to reach IRQ_STATUS.

=============  ====================================================================  ==============
Cause          Event                                                                 irq_n low by
=============  ====================================================================  ==============
LATENCY        output frame start                                                    0.5 us
LOSS           last camera clock edge (2.82 us detection), or the soft reset write   3.5 us, 1 us
REJOIN         first camera clock edge, or the write that ends the soft reset        16 us
               (64 heartbeat toggles, 13.9 us at -1 %)
REF_ACQUIRED   first reference pulse (two accepted frame pulses)                     3.5 frames
REF_LOST       last reference line pulse                                             2 lines
PLL_LOCK_LOST  PLL lock falling                                                      0.5 us
=============  ====================================================================  ==============

Latency reads by the host
~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC learns each channel's latency from the LATENCY interrupt at every output frame start. A
read sequence of IRQ_STATUS (64 SCK periods), a W1C of the LATENCY bits (56), OUTPUT_FRAME (64) and
the eight LATENCY registers (8 x 64) takes 696 SCK periods at 10 MHz, 69.6 us, and 73.8 us with
tCSS and tCSH of each of the 11 transactions and tCSW between them (11 x 0.2 + 10 x 0.2 = 4.2 us). That is 0.2 % of a full-size frame and 61 % of
the 121.2 us frame of the CI raster, so in both every channel is read in every frame. The value
read is the one in the headers of the frame's lines, because LATENCY changes only at the frame start.
The latency_read case (``build/tb/ci/Vtb +case=latency_read +seed=1``, commit d26ffd1) does exactly
this in 12 consecutive frames and finishes at most 73.8 us after the frame start.


Camera port
-----------

Pin-side capture
~~~~~~~~~~~~~~~~

Each data pin has a DELAYG and an IDDRX1F clocked by the camera clock straight from its pad (fabric
routing, no global). The IDDRX1F presents the rising-edge byte and the falling-edge byte together,
and the pair is written as one word {rising byte, falling byte} into a 16-entry LUT-RAM FIFO with a
gray write pointer, read on mem_clk. Every hop from the IDDRX1F outputs into the FIFO's LUT RAM goes from
one edge of the camera clock to the other, which gives it half a clock period against the skew of
the fabric-routed clock. That skew reached 1.53 ns between an IDDRX1F and the FIFO in the second
routed build. The FIFO
drains at mem_clk, 100 MHz, against 74.25 MHz (+1 %) in, so it never holds more than a few words
and needs no full flag.
The core's line events reach the frame store through one register stage, which keeps the code
decode and the input line queue's frame logic in separate mem_clk cycles.

A heartbeat toggles every 16 cam_clk cycles, 215.5 ns nominal and 217.7 ns at -1 %. It has no reset,
so neither a loss nor a soft reset can stop it. Each DELAYG value is chosen from the routed clock
and data delays of its own pin.

Timing codes
~~~~~~~~~~~~

The core takes words from the FIFO and finds the byte phase of the timing codes. A code may start on
a falling-edge byte, in which case the core realigns the stream by one byte. The phase follows every
accepted preamble (FF 00 00).

The fourth byte XY is {1, F, V, H, P3, P2, P1, P0}, with P3 = V ^ H, P2 = F ^ H, P1 = F ^ V and
P0 = F ^ V ^ H. The interface is progressive, so a camera sends the four codes with F = 0:

.. list-table::
   :header-rows: 1

   * - V
     - H
     - XY
     - Use
   * - 0
     - 0
     - 0x80
     - SAV, active line
   * - 0
     - 1
     - 0x9D
     - EAV, active line
   * - 1
     - 0
     - 0xAB
     - SAV, blanking line
   * - 1
     - 1
     - 0xB6
     - EAV, blanking line

The receiver does not use F. A code is valid when bit 7 is 1 and the protection bits agree with F,
V and H, so there are eight valid codes, and a code with F = 1 is taken as the code with the same
V and H. The eight are at least four bits apart, so a received code at distance 1 from one of them
is corrected to it (counted in code_corrections), and a code at distance 2 or more is
uncorrectable (counted in code_errors). Of the 256 patterns of XY, 8 are exact, 64 are corrected
and 184 are errors.

Line-number and CRC words
~~~~~~~~~~~~~~~~~~~~~~~~~

The EAV is taken to be followed by two line-number words and two CRC words, as HD interfaces of this
kind send them. This is an assumption (``doc/interface.rst`` marks it so), and CH_CONTROL.LN_ENABLE
turns their use off. The line number L (11 bits) is sent as LN0 = {~L[6], L[6:0]} and LN1 = {1000,
L[10:7]}. The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final xor) over the active bytes of a line, then the 4 bytes of the EAV that ends it and its LN0
LN1. It is sent as CR0 = {~c[6], c[6:0]}, CR1 = {~c[13], c[13:7]}. A CRC mismatch is only counted
(CRC_ERRORS), and the line is still used. The CRC is checked only while LN_ENABLE is set.

Line numbering and counts
~~~~~~~~~~~~~~~~~~~~~~~~~

A camera frame starts at the SAV of the first line with V = 0 after a line with V = 1, and its time
is taken in mem_clk when the core sees that SAV. It ends at the EAV of the first line with V = 1
after active video. The stored line index is the camera line number minus 26 (0 to 719). In the
reduced test raster the first active line is 4 and the frame has 30 lines.

With LN_ENABLE set, a line's index is its line number minus 26. Without it, lines are counted from
the frame start. An active line whose SAV or EAV is lost is still counted: when no SAV is accepted
within 1.5 line periods of the previous one, the core declares that line missing in its own time
slot and reports it as a line without samples (line_complete = 0). A missing line therefore costs
the queue one repeat at the time the line would have arrived, never a backlog. After a release the
line period is measured afresh from two consecutive SAVs before any line can be declared missing,
so a period kept from before a loss is never used. A line whose ending
EAV is not found ends, incomplete, at the next SAV, and the line that SAV starts gets no number,
because its place is uncertain, so both are repeated from the line before. The core ends the open
line one cycle before it starts the next, so the queue never sees both in one cycle. With
LN_ENABLE set the LN word wins over the count, and a disagreement is flagged in the timing log. A line whose
index is not above the last one stored in the frame is dropped, with one exception. With LN_ENABLE
set, a line numbered as the first active line (index 0) that follows active lines of the open frame,
and whose CRC words match, starts a new frame, because the decoder has restarted its raster without
blanking. The CRC covers the LN words, so a bit error in them cannot start a frame: such a line is
dropped as before. The open frame is closed as a short frame (its tail repeats its last line), so
it can still be claimed as the newest complete frame. Closing it as PARTIAL instead was tried: the
aligner then had only the frame before it to claim, and a camera cut after 12 lines of the reduced
raster was repeated at 20,358 cycles of latency against the bound of 18,000. The cut frame is logged
and counted as short, with its line count in LINES_PER_FRAME, FRAMES_IN counts the new frame, and
the new frame's status goes out with event_line = 0. Without LN_ENABLE a restart cannot be seen, and
the lines after it are stored in the old frame until the next frame start. A restart line whose CRC
fails is dropped, and so are the restarted raster's lines whose indices are not above the last one
stored. Its later lines are above that index and are stored in the old frame, which then holds
lines of two camera frames without a flag. This needs a restart and a CRC error on the same line,
and it is listed as a known weakness.

line_period is the number of mem_clk cycles between the SAVs of the last two consecutive lines,
the latest value and never a filtered one. The core counts the active words of every line (12-bit
sample count). A line is complete when exactly 1280 words arrived and both of its codes were good or
corrected. A frame with fewer than 720 active lines counts as short, with more as long.

Loss detection
~~~~~~~~~~~~~~

The memory domain sees the heartbeat through a two-flop synchronizer and counts mem_clk cycles since
its last change. The camera is lost when the count passes LOSS_TIMEOUT = 256 cycles. The longest
normal toggle interval is 217.7 ns (22 cycles), so the timeout has a margin of more than ten. From
the camera's last clock edge the loss is declared within

    16 cam_clk (217.7 ns) + 3 synchronizer cycles (30 ns) + 257 cycles (2.57 us) = 2.82 us.

While lost, and for 64 further heartbeat toggles after the clock returns (13.8 us nominal,
13.9 us at -1 %), the pin side is held in reset. The core's lost output stays set until that
release.

Timing log
~~~~~~~~~~

Each channel keeps the last 64 camera frames in one DP16KD, as 72-bit records stored as two halves
of its 512x36 shape. A record holds the frame's start time (32-bit mem_clk count), its active line
count, the line period and the frame's error flags (codes corrected or uncorrectable, CRC, short,
long, loss). It is written in mem_clk and read in ctrl_clk through the window described in
``doc/interface.rst``. The write index crosses to ctrl_clk in gray code.

The start time is the mem_clk count in the cycle in which the core sees the SAV, after the capture
FIFO and its synchronizers. In the timing_log case of the CI raster (``build/tb/ci/Vtb
+case=timing_log +seed=1``, commit d26ffd1) it was 5.7 to 6.7 cycles after the SAV at the camera
pins, and the testbench accepts 0 to 30 cycles. The line period is that of the
last two SAVs of the frame, so it reads one cycle either side of the true period.


Input line queue
----------------

Size
~~~~

The queue holds four lines of 1280 words of 16 bits, 81,920 bits. A DP16KD holds 18 Kbit and can be
shaped 16Kx1, 8Kx2, 4Kx4, 2Kx9, 1Kx18 or 512x36. For a 16-bit word and a depth of 4 x 1280 = 5120:

.. list-table::
   :header-rows: 1

   * - Shape
     - Blocks for 16 bits
     - Blocks for 5120 words
     - Total
     - Bits used
   * - 16Kx1
     - 16
     - 1
     - 16
     - 28 %
   * - 8Kx2
     - 8
     - 1
     - 8
     - 56 %
   * - 4Kx4
     - 4
     - 2
     - 8
     - 56 %
   * - 2Kx9
     - 2
     - 3
     - 6
     - 74 %
   * - 1Kx18
     - 1
     - 5
     - 5
     - 89 %
   * - 512x36
     - 1
     - 10
     - 10
     - 44 %

The queue therefore uses five blocks as 1Kx18, one block per 1024 words. Slot s starts at word s x
1280, so a line may straddle two blocks. Rounding the slot stride up to 2048 would need 3 x 2048 +
1280 = 7424 words, at least eight blocks in any shape. The plan's six blocks as three 2Kx9 pairs
also fit, and six blocks per queue remain the budget, but five are what the 16-bit words and the
5120-word depth need. Each block's output is registered before the block select, so the read port
has two cycles of latency.

Rules
~~~~~

The queue is written by the core's samples and read by the writer. It hands the writer line
descriptors {slot, line index, frame start, repeated}.

- A line whose index is 720 or more is dropped and counted (DROPPED_LINES).
- A missing or incomplete line inside a frame is replaced by handing the slot of the previous line
  again for its index, and counted (REPEATED_LINES). No data is copied. The previous slot stays
  held until its last repeat is written. A missing first line has no previous line and is left
  unwritten, which the buffer table shows as a later first_line.
- The tail lines of a short frame are never written. The buffer table keeps the frame's last line.
- Frame open, frame end and loss close travel in the same descriptor queue, so the writer sees
  them in camera order.

Occupancy
~~~~~~~~~

The writer needs 1385 mem_clk cycles per line (five write bursts of 277) and at most
5 x (277 + 282) + 282 = 3077 (30.8 us) when it first waits for a read burst and then every write
burst alternates with one, against a camera line of at least 44.0 us. With one
repeat per missing line, issued in that line's own time slot, at most three slots are in use: the
line being filled, the line being written and a previous line held for a repeat. The fourth slot is
spare. A queue overrun is an error that is counted and asserted in the testbench.


Frame store
-----------

Memory map and buffer table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel's HyperRAM holds three frame buffers at word addresses 0, 1,048,576 and 2,097,152
(byte addresses 0, 2 MiB, 4 MiB). Line n of a buffer starts at word n x 1280 of the buffer. A frame
takes 1,843,200 of the 2,097,152 bytes of its buffer, and the top 2 MiB of the memory are unused.
Every burst of 512 bytes is 512-byte aligned and never crosses a 1 KiB row.

The frame store controller owns a table with one entry per buffer:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - state
     - 2
     - FREE, WRITING, COMPLETE, PARTIAL (closed by a loss)
   * - seq
     - 8
     - camera frame sequence number, compared modulo 256
   * - first_line
     - 10
     - first line of the frame held in the buffer
   * - last_line
     - 10
     - last line written
   * - lines_written
     - 11
     - lines written, 0 for none
   * - line_offset
     - 10
     - memory line of line n is n - line_offset (0 except for a provisionally numbered frame)
   * - provisional
     - 1
     - set while a provisionally numbered frame is written; such a buffer is never read

Writer
~~~~~~

At every camera frame start, and at a rejoin (see `Rejoin`_), the writer takes a new buffer with seq
one above the previous frame (a counter that starts at 0 after reset, so the first frame after a
memory reset has seq 1). It takes a FREE or stale buffer if there is one, else the one opened
longest ago, among the buffers that are neither claimed by the reader nor the read engine's
substitution source, the newest COMPLETE buffer other than the claimed one. The order of opening
ranks the buffers like their sequence numbers but never wraps. With three buffers one always
remains, whether or not the claimed buffer is itself the newest complete one. The pick waits while
the read engine is choosing the source of a line and while it fetches a line from the buffer that
the pick would take, so a substituted line in flight is never overwritten. The read engine starts
no new line while a pick waits, so the wait lasts one line fetch at most, which the input line
queue absorbs.

A frame whose seq is 64 or more behind the frame being opened is stale. It is marked so at that
open, counts as FREE for the pick, is never matched by a claim, never serves as the substitution
source or the newest complete frame, and is freed as soon as it is neither claimed nor being read.
A camera that drops out in every frame never completes a frame, so without this rule the held
frame would age without bound and the modulo-256 comparisons would invert after 128 frames.

The writer closes a frame as COMPLETE as soon as its line 719 has been written, and a short frame
when the frame-end descriptor reaches it, after its last line has been written. If the frame end
was lost, the next frame open closes it. A loss closes the frame being written as PARTIAL at the
last written line, and a frame without a written line is freed instead.

Closing at line 719, rather than at the next frame start as first planned, matters twice. The read
engine can read the last line of a chased frame as soon as it is written (see the read rules), and
a rejoining frame becomes usable as early as possible (see `Rejoin`_).

A memory reset empties the table and restarts the sequence numbers, so the first frame after it has
seq 1 while the aligner may still show, say, frame 57. The aligner takes any status whose seq is
neither the one it knows nor the next as a writer restart: it forgets its stamps and compares the
new frames with nothing, so it follows them from the first decide after the restart. The first
status after a memory reset is the loss status of seq 0, because the camera counts as lost until
its capture is released. Like every status with lost set it takes no stamp, so it cannot hold back
the start time of the first frame after it.

Claim and grant
~~~~~~~~~~~~~~~

The aligner never writes the table. It sends a claim {seq, hold} from out_clk by a request and
acknowledge handshake, and the controller answers in the acknowledge with a grant
{granted, seq, complete}. The controller serves a claim in the cycle it arrives, and every writer
operation (pick, close, line written) waits for a cycle without a claim, so a claim and a pick never
meet.

- A claim for a seq is granted when a buffer in state WRITING, COMPLETE or PARTIAL that is not
  stale holds that seq.
  That buffer becomes the claimed buffer and the old claim is released in the same cycle. Otherwise
  the claim is refused and the old claim stays. A refused claim is a repeat for the aligner.
- A hold claim names no frame. It is granted the newest COMPLETE buffer, which becomes the claimed
  buffer, and refused when there is none or it has turned stale. The claim stays on that buffer until
  the next claim, with one exception. A granted hold claim follows a provisionally numbered frame:
  it moves to that buffer in the cycle the buffer is closed as COMPLETE, so that the first frame to
  complete after a rejoin without line numbers replaces the held frame at once, even within an
  output frame. No other close moves a claim. Each line then carries the src_seq of the buffer it
  was read from, and lines of either frame are not flagged SUBSTITUTED. The frame flags, SHOWN_SEQ
  and the latency stay those of the frame claimed at go, and cur stays that frame for the next
  decide.
- After reset nothing is claimed and the read engine sends black lines.

A second event, go, is sent from the output domain at the start of output line 746, four lines
before the output frame start. It starts the read engine on line 0 of the claimed buffer. Between a
claim and go nothing is fetched for the new frame.

Read engine and line substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output line n (0 to 719) of claimed buffer f, with R the newest COMPLETE buffer other than f
that is not stale,
the read engine decides the source when the line's fetch starts:

- f COMPLETE or PARTIAL and first_line <= n <= last_line: line n of f.
- f COMPLETE and n > last_line: line last_line of f (tail of a short frame).
- n < first_line, or n > last_line with f PARTIAL: line n of R.
- f WRITING: line n of f when first_line <= n and n + GUARD_FETCH <= last_line. Otherwise line n
  of R. GUARD_FETCH = 1.
- R is judged by the same rules as a closed f. A line that R does not hold either, no R where one is
  needed, or nothing claimed: a black line of words 0x8010.

The WRITING test compares line indices, never a count of lines written: after a mid-frame rejoin
the count is smaller than the index, and a count would read lines not yet written. Memory line n of
f is read at n - line_offset. Each fetched line carries a tag {line number, substituted, source
seq} into the output line queue, and a black line names the claimed frame (or 0 when nothing is
claimed).

The guard test can never pass for line 719 of a WRITING frame. Before frames were closed at line
719 a chased frame stayed WRITING until the next camera frame start, so its line 719 came from the
previous frame whenever output line 719 was fetched before that start: for a phase under about 35
lines at 30 frames/s and under about 185 lines at 25 frames/s, which is most chased frames. Closed
at line 719 and read without the guard, the line is fetched from its own frame whenever the phase
is at least about 6 lines, which S always gives.

Scheduler
~~~~~~~~~

Each memory has one writer and one read engine, and each issues the five bursts of 256 words of a
line in address order. A write burst is pending while a line descriptor is being written, and a
read burst while the read engine fetches a line (the output line queue has a free slot and go was
seen). When both are pending the scheduler takes the one that did not go last, so bursts alternate
write, read, write, and a line of either kind is spread over ten bursts. A single pending burst goes
at once. After a memory reset the writer goes first.

HyperRAM bursts
~~~~~~~~~~~~~~~

The PHY drives DQ, RWDS and CS# from mem_clk. CK and CK# are one SSTL18D_I pair from an ODDRX1F on
mem_clk_90, so each CK edge sits in the middle of a DQ byte. CK is gated: the ODDRX1F inputs are
{enable, 0}, and CK idles low whenever CS# is high, as the HyperBus transaction start requires. The
enable crosses from mem_clk through a register on the falling edge of mem_clk_90
(``doc/clocks_resets.rst``). The configuration register is left at its default (initial latency 6,
fixed 2x latency), so no register write is made.

The command is 48 bits on three CK cycles, CA[47:40] first: CA[47] = 1 for a read, CA[46] = 0
(memory space), CA[45] = 1 (linear burst), CA[44:16] = word_address[31:3], CA[15:3] = 0,
CA[2:0] = word_address[2:0]. We take the device to start its latency count on the third command
clock, so with fixed 2x latency of 6 the first data word moves on CK cycle 3 + 12 = 15, counted
from the first command clock, which is 11 cycles after the command ends. This count is our reading
of the device datasheet and is marked as assumed until it is seen on a device; the HyperRAM model
of the testbench counts the same way and can move its start for diagnosis. In the PHY the first
data clock is CK cycle 2 + 2 x 6 = 14 counted from 0 (DATA_CK). (The first plan put data 12 cycles
after the command, one clock late, so every write would have been shifted by one word on a real
device.)

A burst in mem_clk cycles, from CS# falling:

.. list-table::
   :header-rows: 1

   * - Step
     - Write
     - Read
   * - CS# low, CK idle (CS# setup, tCSS)
     - 1
     - 1
   * - command clocks and latency, CK cycles 1 to 14
     - 14
     - 14
   * - data, 256 words
     - 256
     - 256
   * - flush clocks (read only)
     - 0
     - 2
   * - CS# low with CK stopped, while the read gate closes
     - 0
     - 2
   * - CS# low in all
     - 271
     - 275
   * - CS# high before the next burst (tCSHI, tRWR 40 ns)
     - 6
     - 7
   * - Burst period, back to back through the scheduler
     - 277
     - 282

CS# is low for at most 2.75 us, inside tCSM = 4 us (the datasheet figure for up to 85 C, marked as
assumed). Writes drive RWDS low (no mask) during data, and DQ from one cycle before the first data
word. The burst periods follow from the cycle counts of the PHY (command accept to done, 19 cycles
over the data for a write and 24 for a read) and two cycles of the scheduler between bursts. The
reference model uses the same figures.

Reads are captured on RWDS. The memory drives RWDS edge-aligned with DQ, tCKD 1 to 5.5 ns after CK.
RWDS reaches the capture registers on fabric routing (noglobal), and every DQ pin and RWDS have a
DELAYG. An IDDRX1F cannot be used: the I/O logic of a DQ pin already holds the ODDRX1F that drives
it on mem_clk, and the I/O logic of an ECP5 pin takes one clock only, so DQ is sampled by fabric
flip-flops beside the pins. The rising-edge byte is sampled on the rising edge of RWDS and moved to
a falling-edge register, the falling-edge byte is sampled on the falling edge, and the pair is
written into the FIFO on the next rising edge, so every hop alternates edges and tolerates the
skew of the fabric strobe. A pair captured on rising edge k and falling edge k is therefore written
at rising edge k + 1, and the first FIFO word of a burst is what the registers held before the
strobe started. RWDS toggles only while CK runs, so every read burst clocks 256 + 2 data cycles:
the FIFO receives 258 words, the PHY drops the first (stale) and the last (the first flush word),
and the second flush word stays in the registers as the stale word of the next read. The two extra
words are read from the next addresses of the linear burst. They cross a 1 KiB row only after the
last burst of a row, and the device must not stall RWDS there (assumed). The simulation model of
the capture keeps its output register, because a model without it delivers the last word without
the flush and hides this fault. A word still missing 14 cycles after the data window is replaced
by 0 and flagged as a read error, so the read engine never waits for ever.

The FIFO from the strobe to mem_clk is the PHY's own, eight entries of LUT RAM with gray pointers.
Its strobe side has no synchronizer and no full flag, because the read side takes a word every
mem_clk cycle and eight entries cover the synchronizer delay. The shared four-entry gray FIFO was
not usable here: its full flag counts the words still in flight in the synchronizer, so at one word
per cycle it reported full and dropped words. The read side resynchronizes to the write pointer at
the start of every read burst.

The read gate is opened in mem_clk during the latency count, two CK cycles before the first data
edge while RWDS is quiet, and closed after the last beat while CS# is still low with CK stopped. It
changes only while the strobe does not toggle, so the gate-to-FIFO path needs no synchronizer. This
timing exception is covered by a testbench assertion against the HyperRAM model across its tCKD
range.

After the memory domain leaves reset, the PHY holds RESET# low for 2 us (200 mem_clk) and waits
150 us (15,000 mem_clk, 300 in the reduced raster) before the first access.

Efficiency and busy fraction:

- write: 256 / 277 = 92.4 %, read: 256 / 282 = 90.8 %, together 91.6 %, or 183.2 MB/s of the
  200 MB/s raw, against the 140 MB/s budget;
- at +1 % the camera writes 30.3 x 720 lines x 1385 cycles = 30.2 % of the memory's time and the
  output reads 30 x 720 x 1410 = 30.5 %, so the memory is 60.7 % busy;
- the demand of 111.1 MB/s is 79 % of the 140 MB/s budget and 61 % of the 183.2 MB/s the bursts
  achieve.

Buffer ownership model
~~~~~~~~~~~~~~~~~~~~~~

The ownership protocol between writer, read engine and aligner (claims, grants, picks, closes, the
read engine's source choice, and the aligner's decide and re-check) is model-checked in Murphi by
two models, a message model of the four units at three buffers and two lines per frame, and a
cycle-by-cycle model of the aligner's decision pipeline against the buffer table. Sequence numbers
are kept as ages, so the modulo-256 compare is checked as well. ``doc/protocol_models.rst`` gives
both models, what they leave out, their results and the counterexamples found on the way (BO-1 to
BO-5, AP-1 to AP-3), and ``make model`` runs them outside CI.

The RTL has the fixes of all of them: BO-1 (a substituted line is read only where the substitute
holds it), BO-2 (the pick waits for a fetch from its candidate), BO-3 (the pick spares the
substitution source), BO-4 (a hold may show a frame one older than the frame before), BO-5 (the
stale limit of 64 frames), AP-1 (the re-check at go), AP-2 (one copy of the status per decision)
and AP-3 (a guard of 10 lines).


Output timing and genlock
-------------------------

Output raster
~~~~~~~~~~~~~

The output raster is 3300 out_clk cycles by 750 lines, 30 frames/s at 74.25 MHz. Lines 0 to 719 are
active. The output timing generator counts h (0 to 3299), v (0 to 749), a 16-bit frame number and a
free-running 32-bit cycle counter, now, which stamps every time in the output domain. Its events
are:

.. list-table::
   :header-rows: 1

   * - Event
     - Position
     - Use
   * - frame_start
     - v = 0, h = 0
     - new frame's flags, latency and coefficients take effect
   * - decide
     - v = 720, h = 0 (30 lines before frame_start)
     - aligners choose the next frame
   * - go
     - v = 746, h = 0 (4 lines before frame_start)
     - loss re-check, read engines start

Reference qualification and states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The house reference gives a line pulse and a frame pulse (reference A; reference B's pins are placed
for the next release). Both pass a two-flop synchronizer into out_clk. The pulse timing at the pins
is in ``doc/interface.rst``.

- A line pulse is accepted when it comes 3300 +- GENLOCK_WINDOW cycles (16 by default) after the
  previous detected line pulse, accepted or not. One that comes too early or too late (a runt or an
  extra pulse) is rejected, and so is a missing one, once, when its window has closed. Because the
  window re-arms on every detected pulse, a missing or runt pulse costs at most two rejections (it
  and the pulse after it), and the pulses after those are accepted again. The first pulse after the
  output reset is taken only as the point to judge the next one against.
- A frame pulse is accepted when it comes with an accepted line pulse, 750 accepted line pulses
  after the previous accepted frame pulse. The first one after the output reset or after any
  rejected pulse is taken as it is and restarts the count.
- The VCXO pull of +-50 ppm moves the spacing by at most 0.17 cycles, far inside the window.

Judging a pulse against the previous accepted one, as first specified, fails in two ways: after one
missing pulse every later pulse is two lines or more from the last accepted one and is rejected, so
HOLDOVER never ends, and from NONE at power-up there is no accepted pulse to judge the first one
against, so none is ever accepted.

The loop has four states, which GENLOCK_STATUS reports:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning and transitions
   * - NONE
     - After the output reset. Goes to ACQUIRING after two consecutive accepted frame pulses.
   * - ACQUIRING
     - Entered with a frame-position check and, if needed, a jam (below). The loop runs. Goes to
       LOCKED when the phase error at four consecutive frame pulses after the one at which
       ACQUIRING is entered is within +-16 cycles.
   * - LOCKED
     - The loop runs. Goes back to ACQUIRING, without a new check, when the phase error at a frame
       pulse is beyond +-64 cycles.
   * - HOLDOVER
     - Entered from ACQUIRING or LOCKED at the first rejected pulse (IRQ reference lost). Goes to
       ACQUIRING after two consecutive accepted frame pulses (IRQ reference acquired).

Holdover
~~~~~~~~

The DAC code changes only at accepted line pulses. At the first rejected pulse the integrator stops
and the DAC keeps the code that the last accepted pulse produced, the code from before the first
rejected pulse, so a runt or missing pulse is never measured as a phase error. The output raster
runs on from the held VCXO.

Acquisition and reacquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On entering ACQUIRING, from NONE after power-up or from HOLDOVER when the reference returns, the
phase error e (below) at that frame pulse is the output frame position against the reference.

- If ``|e| <= 32`` cycles, the loop starts (from its held integrator) and pulls e in.
- Otherwise the frame position is jammed to the reference, and the loop starts after the jam.

The jam never shortens or cuts an active frame. The output raster finishes its active frame and
waits at the end of its last active line, stretching that line with fill and then adding blanking
lines, until a target raster started at the reference position reaches the end of its own last
active line. The raster then continues at v = 720, h = 0, and decide is issued only at that point,
so every aligner chooses its frame after the extension with the usual 30 lines to the frame start.
The next frame start falls on the reference frame position. The extension lasts between 0 and one
frame (33.33 ms). It is flagged to the SoC by the reference-acquired interrupt, raised on entering
ACQUIRING just before the extension, and by a status bit in GENLOCK_STATUS while the raster waits.
The port stream itself only shows the longer blanking, because all six header flag bits are in use.

Because decide follows the extension, the aligner's prediction of the next frame start
(decide + 30 lines) stays exact, so the reader never starts earlier than the guard calculation
assumed, and the first frame after the jam obeys the same latency bound as any other frame.

Example: the reference is lost for an hour and the held VCXO is 1 ppm off, so the output is
3.6 ms (81 lines) away from the reference. When the reference returns, one vertical blanking is
extended by 3.6 ms or by 33.33 - 3.6 = 29.7 ms, depending on the direction, and the raster is on the
reference from the next frame start. Pulling 81 lines in through the VCXO would take 72 s at the
full 50 ppm, and far longer at a loop bandwidth that filters reference jitter.

PI loop
~~~~~~~

Let r count accepted line pulses since the last accepted frame pulse (0 at the frame pulse). At each
accepted line pulse the phase error, in out_clk cycles, is

    e = wrap(v x 3300 + h - r x 3300)

with v and h the output raster position in the detection cycle and wrap() bringing the value into
-1,237,500 to 1,237,499. A positive e means the output raster is ahead. A higher DAC code raises the
VCXO frequency. The VCXO is assumed to pull +-50 ppm over the 16-bit DAC range, 1.53 ppb per code,
which is 0.113 Hz per code at 74.25 MHz. One code moves the phase by
G = 3300 x 1.53 x 10^-9 = 5.04 x 10^-6 cycles per line.

Each accepted line pulse in ACQUIRING or LOCKED computes, with two multipliers,

    acc  = clamp(acc + KI x e, -2^(15 + I_SHIFT), 2^(15 + I_SHIFT) - 1)
    code = clamp(0x8000 - ((KP x e) >>> P_SHIFT) - (acc >>> I_SHIFT), 0, 0xFFFF)

where e enters the multipliers clamped to 18 bits (+-131,071 cycles), which matters only before a
jam. KP and KI are 8-bit unsigned, P_SHIFT is 4 bits and I_SHIFT 5 bits. They are fields of
GENLOCK_CONTROL, which resets to the values below, and each accepted line pulse uses the values of
its detection cycle. This specification sets the loop with KP = 157, P_SHIFT = 2, KI = 254 and I_SHIFT = 16, which
gives kp = 39.25 codes per cycle, ki = 3.88 x 10^-3 codes per cycle per line and an acc of
32 bits. The RTL holds acc in 48 bits, so the clamp of any I_SHIFT up to its field's 31 fits. At
the line rate fs = 22,500 Hz:

    wn^2 = G x ki x fs^2 = 9.88 (s^-2), wn = 3.14 rad/s (0.50 Hz)
    2 zeta wn = G x kp x fs = 4.44 (s^-1), zeta = 0.71

A VCXO offset of df cycles per second leaves a peak phase error of about 0.46 df / wn: 435 cycles
for 40 ppm (2970 cycles/s). The error oscillates inside the envelope df / (wn sqrt(1 - zeta^2))
exp(-zeta wn t), which starts at 1337 cycles and decays with zeta wn = 2.22 s^-1, so the error stays
within 16 cycles from 2.0 s on, and the loop is LOCKED four frames later, within about 2.1 s of the
start of ACQUIRING. Counting the decay from the peak of 435 cycles instead would give 1.7 s, which
is too short. A phase error of one cycle moves the DAC by 39 codes (0.06 ppm), so the quantization
of e leaves negligible jitter. Slower gains filter more reference jitter but lengthen the lock time
in proportion to 1 / wn. The DAC code starts at 0x8000 after the output reset and goes out over the
DAC's three-wire SPI (``doc/interface.rst``) once per accepted line pulse. The host can freeze the
loop or drive the DAC from DAC_MANUAL.

Gains on a reduced raster
~~~~~~~~~~~~~~~~~~~~~~~~~

The raster enters the loop through G, which grows with OUT_LINE_CLOCKS, and through the line
rate fs = 74.25 MHz / OUT_LINE_CLOCKS. The proportional path depends on G x fs, in which the line
length cancels, and the integral path on G x fs^2, which falls as the line grows longer:

    2 zeta wn = G x kp x fs = 1.53 x 10^-9 x 74.25 MHz x kp
    wn^2 = G x ki x fs^2 = 1.53 x 10^-9 x (74.25 MHz)^2 x ki / OUT_LINE_CLOCKS

A raster with other line lengths therefore keeps the production loop, with the same wn and zeta in
seconds, when KP and P_SHIFT stay and ki = KI / 2^I_SHIFT is scaled by OUT_LINE_CLOCKS / 3300. We
take I_SHIFT as 16 plus the number of doublings that bring 254 x OUT_LINE_CLOCKS / 3300 to 128 or
more, and KI as that value rounded. For the CI raster of 300 clocks, 254 x 300 / 3300 = 23.09
doubles three times to 184.7, so KI = 185 and I_SHIFT = 19, and GENLOCK_CONTROL = 0x13B99D25
(ki = 3.529 x 10^-4, 0.15 % above the exact scale). With G = 300 x 1.53 x 10^-9 = 4.58 x 10^-7
and fs = 247,500 Hz:

    2 zeta wn = 4.58 x 10^-7 x 39.25 x 247,500 = 4.45 (s^-1), against 4.44 at full size
    wn^2 = 4.58 x 10^-7 x 3.529 x 10^-4 x 247,500^2 = 9.90 (s^-2), against 9.88

The lock time stays in seconds and cannot be scaled to the raster's frames. The pull range is a
fixed +-50 ppm, so the VCXO moves the raster by at most 3712 cycles per second, 0.45 cycles in a
CI frame of 121.2 us, and even the largest proportional gain (KP = 255, P_SHIFT = 0) with the
scaled integral gain puts the loop's faster pole at about 28.6 s^-1, a time constant of 289 CI
frames. A CI case
therefore sees LOCKED, which is a phase criterion, within a few frames only when the error starts
small: after a jam, or from a start within a cycle or two, with the reference at most 25 ppm off,
which moves the error by at most 0.23 cycles a frame. The lock time from a frequency offset comes
from the model with the VCXO in the loop (``make model-test``, tests genlock_lock_time_production
and genlock_lock_time_reduced_scaled, commit fddfcfa). With the VCXO 40 ppm from the reference
and the raster in phase at the start, the production constants at full size are LOCKED for good
1.43 s after entering ACQUIRING, inside the 2.1 s above, with a peak error of 433 cycles against
the estimate of 435, and the CI raster with the scaled gains 1.31 s after, with a peak of 431.


Frame aligner
-------------

Writer status
~~~~~~~~~~~~~

Each channel's writer sends a status to its aligner by a request and acknowledge bundle:
{seq, line_period, lost, newest_complete_seq, newest_complete_valid, event_line}. It is sent when
the writer opens a frame, with event_line the stored line at which the frame opens (0 at a camera
frame start, the first line written at a mid-frame rejoin with line numbers), and when a loss is
declared, with the seq of the last frame announced (the frame being written, or the last one
closed when none is open). A provisionally numbered frame (see `Rejoin`_) sends no status when it
opens. It is announced at its COMPLETE close with event_line = 720 and itself as the newest complete
frame. One that is ended by the next frame start or by a loss before that close is freed instead,
and the next frame opened takes its seq, so the seqs that the aligner sees stay consecutive and a
missed provisional close never looks like a writer restart. Only the latest status crosses: a status that
finds the bundle busy waits, and a newer one replaces it. The lost field means "the writer has no
current frame". It rises when the loss is declared and falls only with the status of the first frame
opened after the rejoin, not when the clock returns.

The input queue builds the status of a provisional frame when it closes the frame, but the writer
may still have the frame's last line to write, up to one line write (3077 cycles, 30.8 us) later.
Every status is therefore held from the queue's close until the buffer table holds the frame as
COMPLETE, and a status built in the meantime (a loss) replaces the held one, as in a busy bundle. No
status names a frame complete before the table does, so a claim that names the frame always finds
it COMPLETE and placed. Sent at the queue's close, the status could reach the aligner while the
buffer was still provisional, and a re-run at go would be granted a buffer that the read engine may
not read (``doc/protocol_models.rst``, PR-1). A loss declared while the status is held reaches the
aligner up to one line write late, and the frame then arrives only with a loss status, which takes
no stamp, so it is shown by a hold claim until the next frame.

The aligner stamps the arrival with now and passes every status through a pipeline of two out_clk
cycles, so the decision logic sees a status two cycles after it arrives. In the first cycle the
aligner's one multiplier gives

    Lo = (line_period x 24330) >> 15

(mem_clk to out_clk cycles, 24330 / 32768 = 0.742493 against 0.7425, 9.9 ppm low), and in the
second it gives event_line x Lo. The frame's virtual start, the time at which its line 0 left the
camera or would have left it, is

    t_V = arrival - event_line x Lo   (modulo 2^32)

and the decisions take it no earlier than the start before it:

    t_W = arrival - min(event_line x Lo, arrival - previous stamp)

where the previous stamp is t_W of the last status with a new seq, and 0 after the output reset.
The difference arrival - previous stamp is taken modulo 2^32, and the limit applies only while it
is below 2^26, so a previous stamp more than 0.9 s old, or one taken before a writer restart late in
the 32-bit count, never holds a start time back. Within that window a decision start time never
falls before the previous one, and after the output reset it never wraps below 0. The latency
takes t_V. It wraps modulo 2^32 like now when it lies before the output release, so the
difference from a later output frame start stays exact. A status with lost set, the loss status or the first status after a writer restart, updates
lost and the other fields but takes no stamp. Nor does a status that arrives in the first 16
out_clk cycles after the channel's own output reset is released, because it may have waited in the
handshake through the reset and its arrival says nothing about its frame's start. Cycle 1 is the
first cycle with the channel's own reset low, and a status in cycle 17 is stamped. In a simulation
of the bundle over 20,000 random clock phases, a status caught in the bundle arrived in cycle 2 or
3, and one that waited behind it in cycle 6 or 7 (cycle 4 and 9 at most with a late synchronizer), so
16 cycles cover both.

For example, a camera at 30 frames/s (line_period 4444, Lo = 3299) rejoins with line numbers and
opens a frame at stored line 300. Its status arrives at now = 5,000,000, and the frame's virtual
start is 5,000,000 - 300 x 3299 = 4,010,300, the time at which line 0 of that frame would have
started. If the frame before started at 4,100,000, t_W is 4,100,000 and t_V stays 4,010,300. A
frame opened at stored line 12 whose status arrives 2,000 cycles after the output release has
t_V = 2,000 - 12 x 3299 = 2^32 - 37,588, and its latency at a frame start at now = 40,000 is
77,588.

The aligner keeps both start times of the last four sequence numbers. The latency of a frame whose
start time is unknown or at least 2^23 cycles (113 ms) old saturates at 2^23 - 1 and stays saturated
while the frame repeats, so a small value cannot come back when the 32-bit difference wraps after
57.8 s. The start times are also aged. At every output frame start one of the four is checked, and
it is marked unknown when the top eight bits of now and of the stamp differ by 2 or more. That
never happens before the stamp is 2^24 cycles (226 ms) old and always happens by 2^25 cycles
(452 ms), and with one slot of four checked per frame every stamp is marked by 0.59 s after its
frame start. A frame granted again after that, by a hold claim for example, reports the saturated
latency.

Decision rules
~~~~~~~~~~~~~~

At decide (time t_d, line 720 of the output raster, so T_next below is the next output frame
start) the aligner computes, in out_clk cycles,

    T_next = t_d + (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS
    phase(W) = T_next - t_W
    S = max(0, 719 x (Lo - 3300)) + GUARD_LINES x 3300
    BAND = BAND_LINES x 3300

with GUARD_LINES = 10 and BAND_LINES = 16 by default. W is the newest frame reported, C the newest
complete frame and cur the frame shown now. In the decide cycle the aligner takes one copy of its
status registers, and the later steps of the decision work only on that copy, so a status that
arrives while they run cannot mix into the choice. The choice, in order:

1. The status says lost, or no status has arrived since the output reset: claim hold, flag HOLD.
   The granted frame is counted like any other claim (see `Frame counts`_).
2. W is newer than cur (or cur is not valid), its start time is known, and either W = cur + 1 and
   phase(W) >= S, or W - cur > 1 and
   phase(W) >= max(S, (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS) + BAND: claim W. W - cur - 1
   frames are counted as dropped.
3. Otherwise, if C is valid, newer than cur and its start time is known: claim C. C - cur - 1
   frames are counted as dropped.
4. Otherwise, if cur is valid and a loss seen after go has ended before decide, claim hold and flag
   HOLD. Otherwise, if cur is valid, repeat cur (no claim) and flag REPEAT, together with HOLD if
   cur was shown with HOLD. If cur is not valid, claim hold and flag HOLD.

A refused claim of W or C is a repeat and keeps HOLD in the same way, and a refused hold claim is
flagged HOLD. HOLD therefore clears only with the first claim of a frame whose start time is known,
which after a loss that lasted over a decide is the rejoined frame. A frame is never shown without
HOLD while its latency is unknown. After a hold claim, cur is the frame that the grant names. A
status whose seq is neither W nor W + 1 marks a writer restart (a memory reset): the aligner drops
its stamps and treats cur as not valid at the next decide. A cur that is 64 or more behind W, modulo
256, is stale and also counts as not valid. This covers a W that seems to lag cur, because the
frame shown can never be newer than the writer's. A cur found not valid stays so until a claim is
granted, so a refused hold claim cannot bring an old cur back. With cur not valid, rule 2 tests
phase(W) >= S and rules 2 and 3 count no frames as dropped. With CH_CONTROL.ENABLE = 0 the aligner makes no claim,
ahead of rules 1 to 4, and repeats cur as rule 4 does (REPEAT, with HOLD if cur was shown with HOLD).
The first check at go does not run after a decision with ENABLE = 0.
Every frame whose latency has saturated is also flagged HOLD, so a camera that keeps its clock but
sends no usable frames is held rather than shown stale. LOST follows the losses of rules 1 and 4 at
decide, and with ENABLE = 0, which claims nothing, it is set where those rules would set it.

At go the aligner checks again, both ways:

- If the decision's own claim was not a hold (a claim of W or C, or a repeat) and a status with
  lost = 1 has been seen since decide, the decide cycle included, it claims hold before it sends
  go, and the frame is flagged HOLD and LOST. A camera that is lost and back again between decide
  and go is therefore held for one frame.
- If the decision was flagged HOLD (a hold claim, a repeat that keeps HOLD, or a frame whose
  latency has saturated), a status with lost = 0 has been seen since decide and the camera is not lost at go, it
  runs the choice again with the same rules and the same T_next (claim, grant, then go), once per
  decide, with cur still the frame shown now. HOLD and LOST clear if a claim of W or C is granted.
  A re-run that claims nothing, or whose claim is refused, leaves the decision's claim, grant,
  flags and counts as they were. A hold claim made by the first check
  does not arm the second, so a camera lost and back between decide and go stays held for the frame.

A status that reaches the aligner in the last two cycles before decide, or later, is too late for
the decision, and if it reports a loss or a rejoin the re-check sees it. The first check works on the losses seen since
decide. Comparing lost at go with lost at decide would miss a loss, a rejoin around decide and a
second loss before go (AP-1 in ``doc/protocol_models.rst``).

A loss seen after go and over by the next decide can have cut cur, and rule 4 would then repeat the
frame that it cut, so rule 4 claims hold instead. Rules 2 and 3 keep their place ahead of it. The
status has lost = 0 only from the first frame opened after the return, so W is a frame opened after
the return, and C is either such a frame or one closed COMPLETE before the loss. Neither can be the
frame that the loss cut, which is closed PARTIAL. One flag records the losses seen. Every status
with lost = 1 sets it, and it is cleared at decide, at a re-run and at every go, whether or not the
check claims hold, after the check has read it. It is cleared also at a go after a decision with
ENABLE = 0, where the check does not run, so a loss between such a decide and go reaches no rule. A
status applied in the same cycle sets it again. Rule 4 reads the flag at decide, so it sees only the
losses that came after the last go.

For example, a camera at 25 frames/s on the CI raster is lost in the twelfth line of frame 6 after
frame 6 was claimed and fetched, and returns in the vertical blanking, so frame 7 opens at its own
start with lost = 0. At the next decide W = 7 is short of S and C = 5 is older than cur = 6, so rule
4 claims hold, and the hold claim is granted frame 5, the held frame H. A camera at 30 frames/s with
line-number words that is lost after go in the vertical blanking after cur = 6 ended, and whose
frame 7 opens after the return at stored line 4, gives W = 7 = cur + 1 with phase(W) above S at the
next decide. Rule 2 claims frame 7, and that output frame has neither HOLD nor LOST. Without a valid
cur nothing can be repeated, and a writer restart makes cur not valid, so in both cases the rules
run as before.

GUARD_LINES and BAND_LINES are 7-bit fields (0 to 127). The decisions are made once per frame by a
short sequential datapath, so they need no multicycle constraint.

Safety is judged from the latest frame start and the latest line period, never a filtered value.
Hysteresis only delays moving to a newer frame that would drop one, and a repeat is never delayed.
phase(W) is at least 30 lines, because W started before decide, so a band added to S alone has no
effect whenever S + BAND is below 30 lines, which holds for every camera above about 29.75 frames/s.
With the band on S alone, a camera near 30 frames/s whose frame start jitters around decide sees
W - cur alternate between 2 and 0 and drops and repeats in turn. With a jitter of +-3000 cycles a
30 frames/s camera gave 11 drops and 12 repeats in 60 frames. The band is therefore added to
max(S, 30 lines). The same camera now settles one frame behind: whenever W - cur is 2, W fails the
banded test and C = cur + 1 is claimed, so each output frame moves on by exactly one camera frame.
A move by one frame still needs S only, so the guard is never weakened.

Frame counts
~~~~~~~~~~~~

The DROP and REPEAT flags and the two frame counters depend only on the frame that the next output
frame shows, g, against cur, never on the rule that chose g. A hold claim is counted exactly like a
claim of W or C, so DROPPED_FRAMES counts every camera frame that the shown frame passes over,
whether it was never complete, closed PARTIAL by a loss or simply overtaken. With d = g - cur
modulo 256:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Frame shown next
     - Flags
     - DROPPED_FRAMES
     - REPEATED_FRAMES
   * - d = 0: a repeat by rule 4, ENABLE = 0, a refused claim, or any claim granted cur
     - REPEAT
     - unchanged
     - + 1
   * - d = 1
     - neither
     - unchanged
     - unchanged
   * - 2 <= d < 64, by any claim, hold claims included
     - DROP
     - + (d - 1)
     - unchanged
   * - d >= 128, a frame older than cur (a hold granted W - 1 after W was lost, BO-4)
     - neither
     - unchanged
     - unchanged
   * - cur not valid (after an output reset, a writer restart or a stale cur), a refused claim
       included
     - neither
     - unchanged
     - unchanged

cur is the frame shown in the current output frame, the one claimed at go, so a hold claim that
followed a provisional close within the frame does not move it. When the re-check at go makes a
claim, its grant replaces the decide's in this count, and a re-run that repeats keeps the decide's
grant, because the frame store still holds it. The flags go into the header of every line of the
next output frame, and CH_STATUS (with SHOWN_SEQ) and both counters change with them, in the out_clk
cycle of frame_start. A d from 64 to 127 cannot occur, because g is never newer than W and a cur 64
or more behind W is not valid.

Between two output or memory resets, with no step back to an older frame and no claim made while
cur was stale, this gives a check that needs no knowledge of the rules: DROPPED_FRAMES plus the
number of output frames whose SHOWN_SEQ differs from the frame before equals the distance that
SHOWN_SEQ has moved, and REPEATED_FRAMES counts the output frames that show the camera frame of the
frame before. A stale cur breaks the sum, because a claim with cur not valid counts no drop. For
example, frame 40 is held while frames 41 to 105 all close PARTIAL. Frame 40 becomes stale when
104 opens (64 behind W), and 106 is then claimed with cur not valid. SHOWN_SEQ moves by 66 and the
shown frame changes once, but DROPPED_FRAMES does not move, so the check finds 1 against 66. A
check over such a stretch must leave out the claim that follows the stale cur.

For example, a channel shows camera frame 40 and its camera stops while frame 41 is being written,
so 41 is closed PARTIAL. The next decide finds the loss and claims hold, the newest complete frame
40 is granted, and the next output frame shows 40 with HOLD, LOST and REPEAT (REPEATED_FRAMES + 1).
The clock returns, without line-number words, and the provisional frame 42 closes COMPLETE in the
middle of an output frame. The hold claim follows it, so lines of 42 leave the port, but cur stays
40. The camera stops again before the next decide. That decide claims hold and is granted 42, the
newest complete frame. d = 42 - 40 = 2, so frame 41 is counted as dropped: at the following
frame_start SHOWN_SEQ becomes 42, the header flags are HOLD, DROP and LOST with REPEAT clear,
DROPPED_FRAMES grows by 1 and REPEATED_FRAMES is unchanged. With line-number words the same case
needs the rejoined frame 42 to close at its line 719 and the camera to be lost again before the
decide that would have claimed 42 by rule 2.

Safe phase and guard
~~~~~~~~~~~~~~~~~~~~

The reader must stay behind the writer at both ends of a frame that is still being written. Let
Lc be the true camera line in out_clk cycles. A line is in the table 1282 + 2285 cycles after its
SAV: 1282 cycles for the rest of its active video and 2285 cycles (30.8 us, see `Occupancy`_) for
the longest write of a line. The read engine reads line n of such a frame once line n + 1 is in the
table, at t_W + (n + 1) x Lc + 3567 cycles.

At the top of the frame the read engine fetches lines 0 to 3 from go, four lines before T_next,
and line 3 starts no earlier than three uncontested fetches later (3 x 1410 mem_clk cycles, 3141
out_clk cycles, 0.95 lines). It needs line 4 in the table, so for a camera at the output rate the
phase must be at least

    4 + 4 + 3567 / 3300 - 0.95 = 8.13 lines

``doc/protocol_models.rst`` gets 8.08 lines from a line write of 1.01 lines against the 1.08 lines
(3567 cycles) taken here. A guard of 8 lines is short of either, as the aligner pipeline model
showed (AP-3), and the default guard is therefore 10 lines. A decide always sees a phase of at least 30 lines, so at full size
this case arises only for a frame taken by the re-run at go: a camera that was lost and rejoins in
the vertical blanking opens a frame between decide and go, and if that frame is cur + 1 the re-run
takes it with a phase of S or more.

At the bottom of the frame, for a camera slower than the output, the read engine may fetch line n
(n >= 4) as soon as a queue slot is free, at T_next + (n - 4) x 3300 + 1292 at the earliest (the
slot of line n - 4 is free once channel A's segment has left). With phase(W) = S the margin at
n = 718 is

    (GUARD_LINES - 5) x 3300 + 10 - 2285 + 719 x (Lo - Lc) = 14,225 + 719 x (Lo - Lc) cycles

for the default guard. Lo can be low by at most 1.8 cycles per line (the truncation, one mem_clk
cycle of the line period measurement and the 9.9 ppm of the scale factor), 1294 cycles over 719
lines, and a camera clock that drifts by 100 ppm within one frame takes 240 cycles, so the margin
is at least 12,691 cycles, 3.8 output lines.

A guard below 9 lines can make a frame taken at go use substituted lines at its top. A guard of
6 lines leaves 3300 + 10 - 2285 - 1294 - 240 = -509 cycles at the bottom in the worst case, so a
guard below 7 lines can do the same at the bottom. Neither makes a chased frame use stale data,
because the read engine checks every line against the table.

.. list-table:: Safe phase and worst-case latency (GUARD_LINES 10, BAND_LINES 16)
   :header-rows: 1

   * - Camera
     - Lm
     - Lo
     - S
     - max(S, 30 lines) + BAND
     - Frame period
     - Worst latency
   * - 24.75 frames/s
     - 5387
     - 3999
     - 162.3 lines, 7.21 ms
     - 178.3 lines, 7.92 ms
     - 40.40 ms
     - 48.33 ms
   * - 25 frames/s
     - 5333
     - 3959
     - 153.6 lines, 6.83 ms
     - 169.6 lines, 7.54 ms
     - 40.00 ms
     - 47.54 ms
   * - 25.25 frames/s
     - 5281
     - 3921
     - 145.3 lines, 6.46 ms
     - 161.3 lines, 7.17 ms
     - 39.60 ms
     - 46.77 ms
   * - 29.7 frames/s
     - 4489
     - 3333
     - 17.2 lines, 0.76 ms
     - 46 lines, 2.04 ms
     - 33.67 ms
     - 35.71 ms
   * - 30 frames/s
     - 4444
     - 3299
     - 10 lines, 0.44 ms
     - 46 lines, 2.04 ms
     - 33.33 ms
     - 35.38 ms
   * - 30.3 frames/s
     - 4400
     - 3266
     - 10 lines, 0.44 ms
     - 46 lines, 2.04 ms
     - 33.00 ms
     - 35.05 ms

Worst-case latency
~~~~~~~~~~~~~~~~~~

The delay of the shown frame at its first line is T_next minus its start time. For W taken by rule 2
it is below Tc + (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS, the distance from decide to
T_next (30 lines at full size, 6 in the CI raster), because the next camera frame had not started by
decide (Tc is the camera frame period). For C taken by rule 3 it is phase(W) + Tc, with phase(W)
below S when W = cur + 1 and below the banded phase of rule 2 when W skips frames. A repeat is
covered by the same cases. So

    latency <= Tc + max(S, (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS) + BAND

For a camera slower than the output, line 0 has the longest delay. For a faster camera each later
line gains 3300 - Lc cycles, which at 30.3 frames/s is 719 x 32.7 = 23,490 cycles (0.32 ms) by
line 719. The in-line offsets and the stamp delay add at most 17.8 us (channel B, see below). The
table gives the result: 48.33 ms at the slowest 25 frames/s camera and 35.71 ms near 30 frames/s,
against the two output frames (66.67 ms) of the specification. The full-length run checks the bound
on every frame.

The guard of 10 lines adds two lines (0.09 ms) to the 25 frames/s rows against the 8 lines first
specified. Near 30 frames/s S stays below 30 lines, so max(S, 30 lines) is the 30 lines and the
figures there (35.38 ms at 30 frames/s, 35.71 ms at 29.7 frames/s) do not depend on the guard.

The bound also limits the host's settings. At 24.75 frames/s the room is
66.67 - 40.40 - 6.77 = 19.5 ms, or 438 lines, for GUARD_LINES + BAND_LINES (6.77 ms is the term
719 x (Lo - 3300) of S). Each field is limited to 0 to 127 (7 bits), so the worst setting gives
58.5 ms. Near 30 frames/s the worst setting gives 33.67 + 0.32 + 254 lines = 45.28 ms at
29.7 frames/s.

Latency report
~~~~~~~~~~~~~~

The latency of a shown frame is T_next - t_V(shown seq) + PIPE_OFFSET, with PIPE_OFFSET = 0, in
out_clk cycles. It goes into the header of every line of the frame (23 bits, saturating), the
channel's LATENCY register and its latency interrupt at frame_start.

The report is the delay between the camera's SAV of line 26 and the start of output line 0. For a
frame opened in mid-frame, after a rejoin or a reset, the SAV of line 26 is the virtual start t_V,
also when it lies before the output release or before the start of the frame before. The true delay of the first pixel of stored line n differs from the
report in three ways:

- the in-line offsets: the first payload byte is at byte 24 of the output line on channel A (12
  cycles) and at byte 2612 on channel B (1306 cycles), while the camera's first pixel follows its
  SAV by 2 cycles;
- the stamp delay from the camera pins to the status arrival (capture FIFO, core, handshake),
  about 0.2 us;
- the line slope n x (3300 - Lc), because camera and output lines differ in length.

    true delay(n) = report + K + n x (3300 - Lc),  K = about 0.2 us (channel A), 17.8 us (channel B)

Example at 25 frames/s (Lc = 3960): a report of 3,300,000 cycles (44.44 ms) means line 0 leaves
channel A 44.44 ms + K after it arrived, and line 719 leaves 719 x 660 = 474,540 cycles (6.39 ms)
sooner, 38.05 ms + K after it arrived. The report is the largest delay in the frame.

Example at 30.3 frames/s (Lc = 3267.3): a report of 2,400,000 cycles (32.32 ms) means line 0 leaves
after 32.32 ms + K and line 719 after 32.64 ms + K. The report understates the last line by
0.32 ms, the most it can at +1 %.


Output line queue
-----------------

The queue holds four lines of 1280 words in five DP16KD as 1Kx18 (the sizing of the input line
queue applies), written on mem_clk by the read engine and read on out_clk. Each line carries a
20-bit tag {go level, line number, substituted, source seq} in a four-entry LUT-RAM beside it.
Three-bit gray line pointers cross both ways, and a line becomes visible to the reader only when it
is fully written. Neither pointer is ever reset: a side in reset holds its pointer, so its partner
never sees a jump.

The lines in the queue outlive a reset of either side, so each one is marked with the go that
fetched it. The go toggle is never reset, and the read engine copies its level, as it crossed to
mem_clk, into the tag of every line of the frame that it starts at that go. The output side takes
lines whose level equals that of the last go it sent, and takes none after an output reset, or from
a memory reset until the end of the HyperRAM power-up wait after it, until it sends the next go.
The shared power-up flag crosses to out_clk through a two-flop synchronizer for this. A line of
another go at the head is dropped like a line left behind, so no line fetched before a reset is
ever sent. One bit is enough, because a line two gos old cannot be in the queue. The queue is in
order, a line of another go is dropped as soon as it reaches the head, not only at a request,
and every output frame asks for every line, so no line outlives the frame after its own go. The
read engine starts each go at a line boundary, so at most one line of the previous go is finished
after it. Each channel synchronizes the shared power-up flag on its own, so two channels can take
their first lines one go apart.

The read engine starts at go, four lines ahead, and then refills a slot as soon as the formatter has
sent a line. A fetch takes 5 x 282 = 1410 mem_clk cycles (14.1 us) alone, and at most
5 x (282 + 277) + 277 = 3072 (30.7 us) when it first waits for a write burst and then every read
burst alternates with one. The slot of line n is free from h = 1292 of line n on channel A and
h = 2586 on channel B, and line n + 4 is asked for at h = 0 and h = 1294 of its own line, so in both
cases line n + 4 is in the queue at least 4 - (1292 + 2281) / 3300 = 2.9 lines before it is due
(2281 out_clk cycles for the 3072 mem_clk cycles of the fetch).

The formatter asks for line v four cycles before each segment. The queue grants it only when line v
is completely written and at the head of the queue. Otherwise the formatter sends the segment with
black payload, src_seq 0 and the flags LATE and SUBSTITUTED, and the queue drops every line that
reaches its head with a number up to half a frame behind the line last asked for, the late line
included, while a line ahead of it waits. LATE is never expected in a passing run except in the
first output frame after an output reset, and after a memory reset until the first go sent after
the power-up wait.


Proc amp
--------

The proc amp works on each pixel pair {Cb, Y0}, {Cr, Y1}. Chroma is centred (cb = Cb - 128,
cr = Cr - 128). Coefficients are signed 12-bit with 10 fractional bits (-2.0 to +1.999, unity
0x400), offsets are signed 9-bit in code units. The luma rows share their chroma products, and the
chroma rows use the exact mean of Y0 and Y1, so a pair needs ten multipliers (products are written
side by side, cYY Y0 for cYY x Y0):

    Y0' = clip((cYY Y0 + cYCb cb + cYCr cr + 512 + oY 2^10) >>> 10)
    Y1' = clip((cYY Y1 + cYCb cb + cYCr cr + 512 + oY 2^10) >>> 10)
    Cb' = clip((cCbY (Y0 + Y1) + 2 (cCbCb cb + cCbCr cr) + 1024 + (oCb + 128) 2^11) >>> 11)
    Cr' = clip((cCrY (Y0 + Y1) + 2 (cCrCb cb + cCrCr cr) + 1024 + (oCr + 128) 2^11) >>> 11)

Luma is used as its code, so a luma gain pivots at code 0. The offsets are added before the
arithmetic shift, so each result is rounded once, half upwards. clip limits a result to 0x01 to
0xFE, so the payload never contains 0x00 or 0xFF. Identity coefficients with zero offsets are the
reset state, and the output then equals the input clipped to 0x01 to 0xFE. The latency is 6 out_clk
cycles from a pair's first word in to its first word out, and the formatter reads the queue 8 cycles
ahead (2 for the queue, 6 for the proc amp).

When new settings apply
~~~~~~~~~~~~~~~~~~~~~~~

A write to M00 to M22 or to an offset register travels to the output domain in the output settings
bundle, and each proc amp copies its twelve values in the frame_start cycle (v = 0, h = 0). The
values present in the output domain in that cycle are used for every line of the frame. Values that
arrive one cycle later wait for the next frame_start. The first word of a frame is read from its
queue at h = 4, after the copy, so no line is ever processed with a mix of two settings.

The arrival is a fixed chain of clock edges after the SCK rising edge that carries the word's last
bit (time T). The first ctrl_clk edge after T samples it (e1). The second synchronizer stage, the
edge detect, the register write and the bundle launch take four more edges, so the bundle leaves at
e1 + 80 ns. On the output side two synchronizer stages and the capture take three out_clk edges, and
the new values are present from the third of them on:

    earliest  0 + 80 + 0 + 2 x 13.47 = 106.9 ns after T
    latest    20 + 80 + 13.47 + 2 x 13.47 = 140.4 ns after T

Each synchronizer can take one cycle more to resolve in the device, which moves the latest arrival
to 140.4 + 20 + 13.47 = 173.9 ns. A write whose T is at least 174 ns before the start of the
frame_start cycle is therefore shown from that frame, and one whose T is less than 107 ns before it
is shown from the next frame. Between the two it depends on the clock phases, and a testbench that
sees the arrival cycle can place every change exactly. Each word of a multi-word write is a bundle
of its own, so a frame_start that falls inside such a write takes the words written before it and
leaves the rest for the next frame. To change all twelve values together, a host writes them early
in the frame, for example after the latency interrupt.


Port formatter
--------------

Port p carries channels 2p and 2p + 1. Each output line has 6600 byte slots, sent on out_clk with
the rising-edge byte first and the clock forwarded from out_fwd_clk (90 degrees) through an ODDRX1F.
In every line the port sends an EAV, then in active lines channel A's segment and channel B's
segment, each framed by its own SAV and EAV and carrying a 12-byte header, and fills the rest with
blanking codes. The byte layout, the header's 66-bit field and its check byte are defined in
``doc/interface.rst``. The header flags are LATE, SUBSTITUTED, HOLD, DROP, REPEAT and LOST. The last
active line may be stretched by a jam, and the formatter sends fill for every slot past 6600.

Output enable
~~~~~~~~~~~~~

CONTROL.OUTPUT_ENABLE switches all four ports between video and blanking. Each formatter registers
the bit in the cycle of frame_start (v = 0, h = 0) and keeps that value for the whole output frame,
lines 0 to 749 and any line added by a jam. In a frame taken with the bit at 0, every line is a
blanking line: the EAV FF 00 00 B6 at byte offsets 0 to 3 and fill at every other offset, with no
SAV, header or payload. Lines 720 to 749 are blanking lines either way, so a change is seen at the
ports from byte offset 3 of line 0 of the first frame that takes it, the last byte of the EAV of
line 0 (B6 of the blanking EAV in a disabled frame, 9D of the active EAV FF 00 00 9D otherwise). A
change can never cut a segment short or leave part of a frame on a port.

The formatter keeps asking its two queues for every line, reads each granted line and releases it
at the usual point, and only the bytes at the pins are replaced. The output line queues, the read
engines, the aligners and every register (flags, SHOWN_SEQ, LATENCY, DROPPED_FRAMES,
REPEATED_FRAMES, SUBSTITUTED_LINES) therefore run exactly as they would with the output enabled, and
the first frame after the bit returns to 1 is an ordinary frame, with no LATE segment. Had the
formatter stopped reading, the queues would still hold the four lines fetched at the go before the
disable when the output came back. Line 0 of the new frame would then be taken from the old frame,
and the lines after it would be LATE until the read engines had caught up.

The bit reaches the output domain with the bundle of output settings. Counting from the rising SCK
edge that clocks in the last bit of the CONTROL word, the bundle arrives within 0.5 us (a sync of
SCK, the register write, a wait of at most one transfer already in flight and the two-flop request
synchronizer, about 0.3 us in all). A write whose last bit is clocked in 1 us or more before an
output frame start therefore acts from that frame, and one clocked in after the frame start acts
from the next frame. A write in between acts from one of the two. CONTROL reads back the written
value at once, whichever frame the ports have reached.

For example, with the output enabled, the host clears the bit in the middle of channel B's segment
of line 300. Line 300 and lines 301 to 749 of that frame go out complete, and the next frame is
blanking from line 0. When the host sets the bit again 2 ms before a later frame start, that frame
shows segments from line 0, with the same headers and payload that the ports would have carried if
the bit had never been cleared.


Loss, hold and rejoin
---------------------

A lost channel shares nothing with the other seven except the host block and its output port, which
keeps sending the held frame. The other channels see no change in rate, timing or content.

Hold
~~~~

The loss is declared within 2.82 us of the camera's last clock edge. The loss close follows the
lines already queued, and the writer then closes the frame being written as PARTIAL. From then on
every line that the read engine fetches for this channel is a line written before the loss: lines of
the partial frame up to its last line, and the newest complete frame for the rest. The aligner hears
of the loss within a few out_clk cycles.

The first output frame shown entirely from the held frame, flagged HOLD, starts at the first frame
start whose go follows the declaration. If the loss is declared after decide but before go, the
re-check at go claims hold for the very next frame. If it is declared after go, the frame already
being fetched runs on with substituted lines, and the hold starts one frame later, unless the camera
is back by the next decide and rule 2 or 3 claims a frame opened after the return:

    2.82 us + 4 lines (0.18 ms) + 33.33 ms = 33.51 ms

This exceeds one frame time (33.33 ms) by up to 0.18 ms, for a loss in the last four lines before an
output frame start. No prefetch can avoid it, because the lines fetched before go already belong
to the frame being shown. The frame that runs on has left the port by 32.18 ms, so the line-level
limit of `Hold and rejoin limits`_ is met, and the whole-frame figure is kept as a figure.

Rejoin
~~~~~~

When the clock returns, the heartbeat runs again, the pin side leaves reset 64 toggles later
(13.9 us) and the core searches for timing codes. What follows depends on the line-number words.

With line-number words, the first line whose number is known and whose line period has been measured
(the line of the second SAV after the release) opens a new frame in mid-frame: the writer takes a
buffer with first_line set to that line, and the status announces it with event_line = first_line
and lost = 0. The aligner can take it at the next decide by rule 2, and lines above first_line are
substituted from the held frame. After a hold its seq skips the partial frame closed by the loss, so
rule 2 needs max(S, 30 lines) + BAND. After a loss seen after go and over by the next decide, the
new frame can be cur + 1, which needs S only. If the return falls in the vertical blanking, the next
frame start opens a whole frame.

Without line-number words the index of a line is not known until the frame ends, so lines are stored
provisionally and numbered backwards.

- If a line with V = 1 has been seen since the release, the next change from V = 1 to V = 0 is an
  ordinary frame start (event_line = 0, and lost falls with its status), and nothing is numbered
  backwards.
- Otherwise the first good EAV with V = 0 after the release opens a frame with provisional index
  q = 0, and every later line (missing ones repeated as usual) takes the next q. Numbering does not
  wait for a measured line period. Line q is stored at memory line q, and the input queue drops
  q >= 720. The opening frame start is not counted in FRAMES_IN.
- The frame ends at the first code after the EAV of the first line with V = 1, normally the SAV of
  the first blanking line, about 720 line periods after the SAV of line 0. The input queue closes
  the frame there, and its status is sent once the writer has closed the buffer as COMPLETE (see
  `Writer status`_). Counting the mem_clk cycle in which the core takes that code as cycle 0, the
  writer closes the buffer in cycle 7 when it has no line left to write and no claim intervenes, and
  the status request toggles at the end of cycle 10, five cycles later than for a frame opened at a
  SAV. A line still to write moves both later by up to 3077 cycles. The frame is placed as described
  in the next item, and the status announces it with event_line = 720 and lost = 0. A loss before that close frees the buffer and the next
  frame takes its seq. A frame start cannot end the frame first, because a frame start needs a
  line with V = 1, whose first good code already ends the frame, one line late at worst when the
  first blanking line's codes are lost.
- The frame is placed by the lines counted, never by the lines written. The count m has one line
  for every EAV with V = 0 (or lost EAV in its place) from the one that opened provisional line 0
  up to the frame end, whether or not the line's SAV came. It is the frame's line count in the
  timing log and LINES_PER_FRAME, with one exception. When the last line whose SAV came ended
  incomplete, m = that line's q + 1, because its ending EAV may be lost together with the SAV of
  the first blanking line, and the core then counts that blanking line as an active line. The m
  lines end at line 719, so provisional line q is line q + 720 - m, and line_offset = 720 - m, or
  0 when m >= 720. A frame that reaches provisional line 719 is closed there with line_offset = 0.
  At the close, first_line and last_line become the memory lines of the first and the last line
  written, each plus line_offset. Two faults together can still move the frame by one line: a
  last line that lost its SAV followed by a first blanking line that lost both codes (one line
  high), or a last line that lost its SAV after a line that ended incomplete (one line low).
- Lines that were counted but not written are not part of the frame. A lost first line leaves
  first_line above 720 - m, and output lines before first_line come from the substitute as usual.
  A lost last line leaves last_line below 719, and output lines after last_line are read from
  last_line, as in the tail of a short frame. A last line whose SAV was lost is never declared
  missing, because the EAV of the first blanking line (V = 1) disarms the missing-line timeout.
  That EAV comes 1.39 line periods after the SAV before it (4444 + 1724 mem_clk cycles at 30
  frames/s), before the limit of 1.5 line periods (6666 cycles). The provisional frame itself
  closes later, at the next code, normally the SAV of that blanking line 2.0 line periods (8888
  cycles) after the last SAV, so it is the EAV and not the close that must come in time.
- The hold claim follows the newest complete frame, so the read engine switches to the rejoined
  frame at its next line fetch, in the middle of an output frame if need be. The lines that the
  rejoined frame lacks then come from the frame that the output frame started with, and they are
  not flagged SUBSTITUTED, because that frame is the one the output frame shows. If the status arrives
  between decide and go, the re-check at go runs the choice again, so HOLD and LOST clear for the
  next output frame. The next decide claims the frame (or a newer one) as usual.

For example, a frame of 720 lines whose line 719 lost its SAV has m = 720 and line_offset = 0. Its
lines 0 to 718 keep their own indices, last_line is 718 and output line 719 repeats line 718. Taken
from the last line written instead, line_offset would be 1, and every line of the frame would be
shown one line low. A frame of 720 lines whose first two lines lost their SAVs has m = 720,
line_offset = 0, first_line = 2 and last_line = 719, and a frame of 700 counted lines has
line_offset = 20 with its line q at q + 20.

The rule is exact for a frame of 720 lines. In a short frame the provisional lines are placed too
low by the missing lines, and in a long frame lines past 720 are lost, for this one frame only. A
frame of 720 lines or more closes when its line 719 has been written, before its end, so its
start time is taken up to about 990 cycles (30 frames/s) or 1,650 cycles (25 frames/s) early and its
latency reads high by as much. A short frame of 600 lines is taken 120 lines early, and its latency
reads 5.3 ms (30 frames/s) or 6.5 ms (25 frames/s) high. In a frame of exactly 720 lines the close
comes after the frame's last line, up to 3.6 us (265 cycles) after its ideal point, and the status
waits for the writer's close, up to 30.8 us more. Each of these holds for the one provisional frame
only.
Without its first item, a release that misses the last active line of a frame would take the first
active line of the next frame as provisional line 0 and close that frame a whole frame late, 67.24
ms after the return at 29.7 frames/s. Without the re-check at go, a close announced between decide
and go leaves HOLD set for one more frame, 67.0 ms after the return.

The rejoin time runs from the first clock edge after the stop to the start of the first output frame
that shows a frame written after the return (HOLD clear; lines the frame lacks are substituted and
flagged). The worst cases, at the slowest camera of each rate:

.. list-table::
   :header-rows: 1

   * - Case
     - 30 frames/s (29.7)
     - 25 frames/s (24.75)
   * - With line-number words
     - 36.8 ms
     - 43.0 ms
   * - Without, numbered backwards (this specification)
     - 65.9 ms
     - 72.4 ms
   * - Without, waiting for the next frame start (for comparison)
     - 69.0 ms
     - 81.7 ms
   * - Without, first rejoined lines on the output (mid-frame switch)
     - 33.8 ms
     - 40.3 ms
   * - Limit (two output frames)
     - 66.67 ms
     - 66.67 ms

The arithmetic of each row:

- With line-number words the worst case is a return at the end of active video, so that the next
  camera frame start opens the rejoin frame up to 32 camera lines later (1.44 ms or 1.72 ms). Rule 2
  then needs a phase of max(S, 30 lines) + BAND (2.04 ms or 7.92 ms), and the first decide that
  finds it can come up to one output frame after that: 1.44 + 2.04 + 33.33 = 36.8 ms and
  1.72 + 7.92 + 33.33 = 43.0 ms. A mid-frame start is never worse, because its virtual start time is
  earlier.
- Without line-number words the worst case is a return just as the first active line begins. That
  line is lost, and the frame is numbered at its end, 720 camera lines later less the SAV position:
  32.30 ms at 29.7 frames/s, 38.75 ms at 24.75 frames/s. The last line is written 30.8 us later. The
  first whole output frame starts at the first go after that plus 4 lines, at most 33.33 + 0.18 ms
  later: 65.9 ms and 72.4 ms.
- Waiting for the next frame start instead, the frame starts one camera frame after the return,
  and rule 2 takes it after up to one output frame plus max(S, 30 lines) + BAND:
  33.67 + 2.04 + 33.33 = 69.0 ms and 40.40 + 7.92 + 33.33 = 81.7 ms.
- With the mid-frame switch the first rejoined line leaves within 34 output lines (1.51 ms) of the
  close: 32.30 + 1.51 = 33.8 ms and 38.75 + 1.51 = 40.3 ms.

With line-number words the first whole rejoined frame starts within two output frames at both
rates. Without them, numbering backwards does so at 30 frames/s with 0.8 ms to spare. At 25 frames/s
the first whole rejoined frame can start 72.4 ms after the return, although rejoined lines are on
the output after 40.3 ms. No design can do better on whole frames without line numbers: a line's
place is known at the frame end at the earliest, 38.75 ms after the return in this case, and the
next output frame start can be up to 33.33 ms after that, 72.1 ms in all. The requirement's limit is
judged line by line (next section), and that limit is met.

Hold and rejoin limits
~~~~~~~~~~~~~~~~~~~~~~

The requirement asks a lost channel to hold its last good frame within one frame time and to
rejoin within two frames of the clock's return. Read as whole output frames, the hold is out of
reach for any design: a clock that stops less than 2.82 us before an output frame start is declared
after it, so the first frame flagged HOLD can start 33.336 ms after the stop at best. We therefore
judge both limits at the port, line by line, with F = 33.33 ms the output frame time. A line leaves
its port at the SAV of its segment.

- Held lines. Every line of the channel that leaves later than F after the camera's last clock edge,
  and before the clock returns, is a line of the held frame H in an output frame flagged HOLD. H is
  the newest camera frame that ended (or was cut by a restart) before the stop, which is the
  newest COMPLETE buffer that the hold claim is granted. A frame cut in its last active line,
  whose last line is then repeated from the line before, counts as ended. Where H lacks a line,
  the line is the substitute that the read engine takes in its place, as in any frame: an H
  opened in mid-frame at line 300, for example, shows lines 0 to 299 from an older frame. From
  F after the stop or the return, whichever is later, until 2F after the return, every line is
  either a line of H or a line that the camera sent after the return.
- Rejoined lines. Every line that leaves later than 2F after the first clock edge of the return is
  a line that the camera sent after the return.

With CH_CONTROL.ENABLE = 0 the aligner repeats cur without a claim, so the times run from the writes
of ENABLE, a held line is any line that the camera sent before the write that cleared it, and
HOLD is not required.

Held lines. Every output frame that starts before the return and whose decide or go follows the
declaration claims hold and is read from H. The last frame that is not starts 4 lines after a go
that came before the declaration, so no later than the stop plus 2.82 us plus 4 lines. Its last line
leaves channel B's segment 719.4 lines after that frame start (the segment's SAV is at byte 2596 of
the line, 0.39 lines in). Every line of it has therefore left by

    2.82 us + (4 + 719.4) x 44.44 us = 32.15 ms

after the stop, 1.18 ms inside F, and every later line up to the return is in a HOLD frame read from
H. A loss declared while the status of a provisional frame is held for the writer's close reaches
the aligner up to one line write (30.8 us) later, so the worst case is

    2.82 us + 30.8 us + (4 + 719.4) x 44.44 us = 32.18 ms

after the stop, 1.15 ms inside F.

Rejoined lines. After the return, lines of H reach the port in three ways:

1. in output frames that still hold H, up to the first claim of a frame opened after the return
   (W1);
2. in the output frame running when a hold claim follows a provisional frame, up to the switch;
3. as substitutes for the lines that W1 lacks (those above a mid-frame start, or first lines that
   were lost), in every output frame that shows W1.

Once an output frame shows W2, the camera frame after W1, every line is a line sent after the
return. Let Lc be the camera line period, k the first line of W1 and
P = max(S, (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS) + BAND, the banded phase of rule 2.

- Case 1: W1 opens in mid-frame at most 13.9 us + 2 Lc after the return, or at the next frame
  start at most 32 Lc after it (1.72 ms at 24.75 frames/s, 1.44 ms at 29.7 frames/s), and rule 2
  claims it at the first decide with phase(W1) >= P. Its start time is never later than its open,
  so the holding frames end by W1's open + P + F: at most 1.72 + 7.92 + 33.33 = 43.0 ms at
  24.75 frames/s and 1.44 + 2.04 + 33.33 = 36.8 ms at 29.7 frames/s.
- Case 2: the switch comes within 34 output lines of the provisional close, at most 40.3 ms after
  the return (see the table above).
- Case 3: a decide that claims W1 while W2 has started finds phase(W2) below P, and a decide that
  repeats W1 finds it below S, so the last output frame that shows W1 starts before W2's start + P.
  W2 starts (750 - k) Lc after W1's open, so the last substitute of H leaves before

      13.9 us + (752 - k) x Lc + P + (k - 0.6) x 44.44 us

  after the return. The bound is largest for k = 1 at a slow camera and for k = 719 at a fast one:
  48.4 ms at 24.75 frames/s, 35.8 ms at 29.7 frames/s and 35.4 ms at 30.3 frames/s. A provisional
  frame ends at most one line later than a frame opened at the same line with line numbers, so
  the bound covers it.

Both limits are met at full size:

.. list-table::
   :header-rows: 1

   * - Limit
     - Worst case
     - Limit value
     - Whole-frame figure (kept for reference)
   * - Held lines
     - 32.18 ms (last line of a frame not held, loss declared behind a held status)
     - 33.33 ms
     - first frame flagged HOLD 33.51 ms
   * - Rejoined lines, 24.75 frames/s
     - 48.4 ms (last substitute from H)
     - 66.67 ms
     - first whole rejoined frame 43.0 ms with line numbers, 72.4 ms without
   * - Rejoined lines, 29.7 frames/s
     - 35.8 ms
     - 66.67 ms
     - 36.8 ms with line numbers, 65.9 ms without

The reduced raster of the testbench (30 lines of 4.04 us, 24 active, F = 121.2 us, decide 6 lines
and go 4 lines before the frame start) keeps the fixed times of the design, so the same arithmetic
gives other margins. Held lines: 0.70 + 4 + 23.33 = 28.0 lines (113.2 us) against 30 lines. For the
rejoin, the capture release (13.8 us) is 3.4 camera lines at 30 frames/s and 2.8 at 25 frames/s,
so a whole W1 opens up to 11.4 and 10.8 camera lines after the return (case 1), and S is 10 lines
and 14.5 lines, both above the 6 lines from decide to the frame start, so P = S + BAND. The band
does not scale: with its reset value of 16 lines, P is 26 lines (30 frames/s) and 30.5 lines
(25 frames/s), most of a reduced frame.

.. list-table::
   :header-rows: 1

   * - Reduced raster, output lines after the return
     - Case 1
     - Case 3
     - Limit (2F)
   * - 30 frames/s, BAND_LINES 16
     - 11.4 + 26 + 30 = 67.4
     - 3.4 + 31 + 26 + 0.3 = 60.7
     - 60
   * - 25 frames/s, BAND_LINES 16
     - 13.0 + 30.5 + 30 = 73.5
     - (2.8 + 31) x 1.2 + 30.5 + 0.3 = 71.4
     - 60
   * - 30 frames/s, BAND_LINES 1
     - 11.4 + 11 + 30 = 52.4
     - 3.4 + 31 + 11 + 0.3 = 45.7
     - 60
   * - 25 frames/s, BAND_LINES 1
     - 13.0 + 15.5 + 30 = 58.5
     - (2.8 + 31) x 1.2 + 15.5 + 0.3 = 56.4
     - 60

A case that places a return near the worst phase in the reduced raster therefore sets BAND_LINES to
1, the reset band scaled to the raster (16 x 30 / 750 = 0.64, rounded up). The testbench judges
every case against F and 2F of its own raster.

The latency bound of `Worst-case latency`_ exceeds two reduced frames in the same way. A 25 frames/s
camera has lines of 360 cycles (484.8 mem_clk cycles, taken as Lm = 484, so Lo = 359), a frame of
Tc = 30 x 360 = 10,800 cycles and S = 23 x (359 - 300) + 10 x 300 = 4357 cycles. At the reset band
the bound is

    10,800 + max(4357, 6 x 300) + 16 x 300 = 19,957 cycles = 66.5 lines

against 60 lines (18,000 cycles) for two frames. A measured Lm of 485 (Lo = 360) gives 66.6 lines,
and BAND_LINES 1 gives 15,457 cycles, 51.5 lines.


Resets of one domain
--------------------

Every domain has its own reset synchronizer (asynchronous assertion, synchronous release). The
memory and output resets then reach each channel through a register of its own, so a channel
enters and leaves reset one cycle after the logic that the channels share. The sources and the
release order are in ``doc/clocks_resets.rst``. Crossings behave the same way for every
single-domain reset:

- Handshake toggles (requests, acknowledges, pulse toggles) are never reset. They keep their
  configuration value, so a reset on one side neither creates nor loses an edge on the other.
- A side in reset stops taking part. A transfer caught in flight is delivered once the destination
  leaves reset, and a source in reset starts no transfer.
- A gray-pointer FIFO is never reset on one side alone while the other runs on: the surviving side
  holds its reader and synchronizers, takes the other side's pointer after that side's reset has set
  it, and only then runs again.
- No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Domain
     - Reset by
     - Effect on its neighbours
   * - Camera pin side (one channel)
     - loss, soft reset, memory reset, HyperRAM power-up
     - The capture FIFO takes no writes. The core holds its read pointer, sets it to the write
       pointer once the reset has cleared that pointer (the reset asserts asynchronously, so this
       holds with the camera clock stopped), and reads again only after the 64-toggle release. A
       soft reset is a loss to the rest of the channel: the writer closes its frame as PARTIAL, the
       aligner holds, and the release rejoins like a clock return. The host sees it as a loss
       (LOSSES, STATUS.CH_LOST and the loss and rejoin interrupts), and so does CH_CONTROL.ENABLE = 0,
       which holds the capture in the same way. Other channels and the output see nothing.
   * - Memory (all channels)
     - board reset, memory PLL lock lost
     - CS# returns high and CK idles, ending any burst, and the PHY repeats its power-up sequence.
       RESET# falls on the fourth mem_clk edge of the reset, after every CS# is high again, so the
       memories see no access while RESET# is low. The read gate closes on the third mem_clk edge after CK stops, 30 ns after the reset edge,
       once the strobe is quiet.
       The buffer tables return to FREE, so all stored frames are lost. The pin sides are held in
       reset. The output side keeps its raster. The output line queues drop the lines fetched
       before the reset and take no line until the first go sent after the power-up wait, so every
       segment is sent black with LATE until then. Pending claims are answered as refused after the release. The writers number frames
       from 1 again, and each aligner takes the first status as a writer restart, drops its stamps
       and follows the new frames from the next decide, holding or repeating until then. The event
       counters live in the control domain and keep their values. SPI and the control registers keep
       working, and the sticky lock-lost bit is set.
   * - Output
     - board reset, output PLL lock lost
     - The formatters send fill (80 10) as long as out_clk runs, and the forwarded clocks follow
       out_fwd_clk. Output line queues take no reads, so read engines stop when the queues are full.
       In the first output frame after the release every segment is LATE, because the queues take
       no line until the next go and drop those fetched before the reset, and the aligners' frame
       counters, flags and latency start again from their reset values. Claims stay where they were,
       so the writers keep the claimed buffers out of reach and use the other two. A writer status
       caught in its handshake is delivered within 16 cycles of the release and takes no stamp. Until
       the aligner knows the start of a frame that it can claim, it claims hold and flags HOLD (rules
       1 and 4), and it follows the camera from the next camera frame start. The genlock loop starts again from NONE.
       SPI keeps working, and the sticky lock-lost bit is set.
   * - Control
     - board reset only (the testbench applies it alone at the synchronizer input)
     - SPI ignores CS# and SCK, MISO is driven to 0 while CS# is low and released while it is
       high, and irq_n is released. The shadow registers
       return to their reset values. The memory domain takes its bits at once, and the output
       settings are sent in one bundle and applied at the next frame boundaries, so the image and
       the registers agree again. The event counters are cleared. Snapshots in flight are delivered
       and discarded. Video continues unchanged until the reset values are applied.


Resource budget
---------------

Blocks and multipliers per unit, against the plan's budget:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Blocks budget
     - Blocks needed
     - Multipliers budget
     - Multipliers needed
   * - Host SPI, counters, interrupts
     - 1
     - 2
     - 2 (event counters 128 x 34, configuration read-back 256 x 32)
     - 0
     - 0
   * - Camera port
     - 8
     - 8
     - 8 (timing log, one each)
     - 0
     - 0
   * - Input line queue
     - 8
     - 48
     - 40 (five 1Kx18 each)
     - 0
     - 0
   * - Frame store controller
     - 8
     - 0
     - 0
     - 0
     - 0
   * - Genlock loop and output timing
     - 1
     - 0
     - 0
     - 2
     - 2 (one for Kp x e and Ki x e in turn, one for the phase detector's line product)
   * - Frame aligner
     - 8
     - 0
     - 0
     - 8
     - 8 (one each)
   * - Output line queue
     - 8
     - 48
     - 40 (five 1Kx18 each)
     - 0
     - 0
   * - Proc amp
     - 8
     - 0
     - 0
     - 80
     - 80 (ten each)
   * - Port formatter
     - 4
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     - 106
     - 90
     - 90
     - at most 90

The device has 208 DP16KD and 156 MULT18X18D. The host's counter store of 128 words of 32 bits and
its read-back copy of the channel settings (256 words of 32 bits, which keeps a wide read
multiplexer out of the fabric) are one block each in the 512x36 shape. Each aligner has one
multiplier, which gives Lo and then event_line x Lo for every status, and it builds the 719-line
term, the guard and the band by shift and add in a few dozen cycles after decide.

The synthesis flow keeps the unit hierarchy, counts LUTs, DP16KD and MULT18X18D per unit from the
synthesized netlist and prints the table. It fails when a unit's blocks or multipliers exceed its
budget, when a unit has the wrong number of instances, or when the design exceeds 49,000 LUTs, 106
blocks or 90 multipliers, and it reports a unit over its share of LUTs. The budget figures, not the
needs above, are the limits it checks.


Open items
----------

These limits are not met by the design as specified, or the design is not yet built as specified:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figures
   * - Whole-frame hold and rejoin figures
     - The requirement's hold and rejoin limits are judged line by line and met (32.18 ms and 48.4 ms
       worst, see `Hold and rejoin limits`_). The whole-frame figures stay open. The first frame
       flagged HOLD can start 33.51 ms after the stop (floor 33.336 ms for any design). Without
       line-number words at 24.75 frames/s the first whole rejoined frame, the first whose header
       clears HOLD and LOST, can start 72.4 ms after the return (72.1 ms for any design), although
       rejoined lines leave the port from 40.3 ms. The testbench still judges the whole-frame hold,
       so loss_before_ln and loss_before_noln stay listed misses.
