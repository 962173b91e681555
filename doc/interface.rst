External interface
==================

``tbc_top`` takes eight camera decoders on the left of the device, stores each
channel in its own HyperRAM on the top and upper right, and sends the eight
channels to the SoC on four output ports on the right, two channels per port.
The output raster runs on a VCXO that the genlock loop steers through a DAC
towards the house reference. A host reaches every setting, status and counter
through registers on an SPI link. This document gives what is seen at each of
these pins and registers, in enough detail to write a testbench from it. The
rules and the arithmetic behind them are in ``doc/specification.rst`` and the
balls in ``doc/pin_plan.rst``.

Numbers are given for the full-size build. Where a figure comes from a
top-level parameter, the parameter is named, and the reduced raster used by the
CI testbench takes the values below.

====================  ==========  =========  ==================================================
Parameter             Full size   CI raster  Meaning
====================  ==========  =========  ==================================================
ACTIVE_WORDS          1280        80         16-bit words (pixels) per active line
ACTIVE_LINES          720         24         stored lines per frame
BURST_WORDS           256         16         HyperRAM burst in 16-bit words
OUT_LINE_CLOCKS       3300        300        out_clk cycles per output line
OUT_TOTAL_LINES       750         30         output lines per frame
BUFFER_STRIDE_WORDS   1,048,576   4096       memory words between frame buffers
FIRST_ACTIVE_LN       26          4          camera line number of the first active line
CAM_LINE_CLOCKS       3300, 3960  300, 360   cam_clk cycles per camera line (30, 25 frames/s)
HYPERRAM_WAIT_CLOCKS  15,000      300        mem_clk cycles from RESET# high to the first access
====================  ==========  =========  ==================================================

Pins
----

===========  =====  =====  =========  ===========  ================================================================
Port         Dir    Width  Standard   Clock        Function
===========  =====  =====  =========  ===========  ================================================================
osc_50m      in     1      LVCMOS33   own          50 MHz oscillator: ctrl_clk, and the reference of the memory PLL
rst_n        in     1      LVCMOS33   async        board reset, active low
cam_clk      in     8      LVCMOS33   own          decoder clock of camera c (74.25 MHz nominal)
cam_data     in     64     LVCMOS33   cam_clk[c]   camera c byte on bits 8c+7 .. 8c, one byte per clock edge
hr_dq        inout  64     LVCMOS18   mem_clk      HyperRAM m DQ7..DQ0 on bits 8m+7 .. 8m
hr_rwds      inout  8      LVCMOS18   mem_clk      HyperRAM m RWDS, read strobe from the memory, pulled down
hr_cs_n      out    8      SSTL18_I   mem_clk      HyperRAM m CS#, active low
hr_ck        out    8      SSTL18D_I  mem_clk_90   HyperRAM m CK, CK# on the complement ball
hr_reset_n   out    1      SSTL18_I   mem_clk      RESET# of all eight HyperRAMs, active low
out_data     out    32     LVCMOS33   out_clk      port p byte on bits 8p+7 .. 8p, one byte per clock edge
out_clk_fwd  out    4      LVCMOS33   out_fwd_clk  forwarded clock of port p, 74.25 MHz, 90 degrees after out_clk
vcxo_clk     in     1      LVCMOS33   own          74.25 MHz VCXO: reference of the output PLL
dac_sclk     out    1      LVCMOS33   out_clk      VCXO DAC serial clock
dac_sync_n   out    1      LVCMOS33   out_clk      VCXO DAC frame select, active low
dac_din      out    1      LVCMOS33   out_clk      VCXO DAC serial data
spi_sck      in     1      LVCMOS33   async        host SPI clock, mode 0, at most 10 MHz
spi_cs_n     in     1      LVCMOS33   async        host SPI select, active low
spi_mosi     in     1      LVCMOS33   async        host SPI data in
spi_miso     out    1      LVCMOS33   ctrl_clk     host SPI data out, tristate, released while CS# is high
irq_n        out    1      LVCMOS33   ctrl_clk     interrupt to the host, active low, push-pull
ref_a_line   in     1      LVCMOS33   async        house reference A line pulse, active high
ref_a_frame  in     1      LVCMOS33   async        house reference A frame pulse, active high
ref_b_line   in     1      LVCMOS33   async        house reference B line pulse, for the failover of the next release
ref_b_frame  in     1      LVCMOS33   async        house reference B frame pulse, for the failover of the next release
===========  =====  =====  =========  ===========  ================================================================

DQ and RWDS are LVCMOS18 rather than SSTL18_I because the SSTL18 input
buffer needs a VREF ball, and banks 0 and 1 have none (see the pin plan).

Clocks and resets
-----------------

The oscillator gives ctrl_clk (50 MHz) directly and mem_clk and mem_clk_90
(100 MHz, the second 90 degrees later) through the upper left PLL. The VCXO
gives out_clk and out_fwd_clk (74.25 MHz, the second 90 degrees later) through
the lower right PLL. We assume a VCXO pull range of at least +-50 ppm and that a
higher DAC code raises its frequency. Each camera clock is 74.25 MHz +-1 % and
wanders with its camera.

rst_n resets every domain. It is asserted asynchronously and released
synchronously in each domain, and it must be held low for at least 1 us. The
memory domain also stays in reset while the memory PLL is unlocked, and the
output domain while the output PLL is unlocked. The control domain is reset by
rst_n only, so the SPI link keeps working while either PLL is out of lock.

The outputs behave as follows while their domain is in reset (with its clock
running) and afterwards:

==============  ======================  ==========================================================
Output          In reset of its domain  After reset
==============  ======================  ==========================================================
hr_cs_n         high                    high between bursts
hr_ck           low (CK# high)          low whenever CS# is high
hr_reset_n      low                     low for 200 mem_clk after the memory reset ends, then high
hr_dq, hr_rwds  high impedance          driven only during the command and write data of a burst
out_data        fill, 80 10 ...         line raster, see `Output ports`_
out_clk_fwd     running                 running (follows out_fwd_clk whenever the PLL output runs)
dac_sync_n      high                    one frame with code 0x8000 after the output reset, then one per new code
dac_sclk        low                     low between frames
dac_din         low                     low between frames
spi_miso        0 while CS# is low      released while spi_cs_n is high, read data during a read
irq_n           high                    low while an enabled interrupt is pending
==============  ======================  ==========================================================

The memory rows of the table hold from the fourth mem_clk edge of a memory
reset. A burst in flight at the reset, or one started at its first edge, ends
with CS# high by the third edge, and RESET# falls at the fourth, so the
memories see no access while RESET# is low.

With mem_clk stopped, hr_cs_n, hr_ck and hr_reset_n keep their levels until it
returns, and so do the drivers of hr_dq and hr_rwds, because the registers
behind them take the memory reset on a clock edge. A burst cut this way keeps
CS# low beyond tCSM. The stored frames are lost anyway, at the memory reset
that the unlocked memory PLL asserts.

Camera input
------------

Each decoder sends 8-bit multiplexed 4:2:2 video with embedded timing
reference codes, one byte on each edge of its own cam_clk, the byte at the
rising edge first. In active video the bytes run Cb0 Y0 Cr0 Y1 Cb2 Y2 Cr2 Y3
and so on, 2 x ACTIVE_WORDS bytes per line. Inside the device a pair of bytes
(rising, falling) becomes one 16-bit word {C, Y}. A timing reference code may
start on either edge, and the receiver realigns to it.

We assume that the decoder centres each byte on its capturing edge, with at
least 2.5 ns of setup and 2.5 ns of hold at the pins (the half period is
6.7 ns). Every data pin has its own input delay, set from the routed clock and
data delays, and the capture budget rests on these two figures.

Camera line layout
~~~~~~~~~~~~~~~~~~

A camera line has 2 x CAM_LINE_CLOCKS byte slots and begins with its EAV. Let
S = 2 x CAM_LINE_CLOCKS - 2 x ACTIVE_WORDS be the first slot of active video
(S = 4040 at 30 frames/s, 5360 at 25 frames/s and 440 in the CI raster).

==========  ==============================================
Slots       Content
==========  ==============================================
0 to 3      EAV: FF 00 00 XY, H = 1
4 to 5      LN0 LN1, line number (assumption)
6 to 7      CR0 CR1, CRC of the previous line (assumption)
8 to S-5    blanking: 80 10 80 10 ...
S-4 to S-1  SAV: FF 00 00 XY, H = 0
S to end    active video, 2 x ACTIVE_WORDS bytes
==========  ==============================================

Timing reference codes
~~~~~~~~~~~~~~~~~~~~~~

XY is {1, F, V, H, P3, P2, P1, P0} with P3 = V xor H, P2 = F xor H,
P1 = F xor V and P0 = F xor V xor H. A progressive decoder sends F = 0, so it
sends four codes:

=  =  ====  =======================================
V  H  XY    Code
=  =  ====  =======================================
0  0  0x80  SAV of an active line
0  1  0x9D  EAV of an active line
1  0  0xAB  SAV of a blanking line
1  1  0xB6  EAV of a blanking line
=  =  ====  =======================================

The receiver does not use F. A code is valid when bit 7 is 1 and the
protection bits agree with F, V and H, so a code with F = 1 and matching
protection bits is taken as the code with the same V and H. The eight valid
codes are at least four bits apart, and the receiver counts the distance of
XY to the nearest of them:

=========  ==========================================  ================================
Distance   Patterns of XY (of 256)                     Handling
=========  ==========================================  ================================
0          8                                           used as received
1          64 (one flipped bit among bits 7 to 0)      corrected, CODE_CORRECTIONS + 1
2 or more  184                                         error, CODE_ERRORS + 1
=========  ==========================================  ================================

Every code is counted, in blanking lines too. A code that cannot be corrected
is taken as the code that the order of codes expects next (an EAV after an
SAV and the other way round), so the line count stays right through it. A line
whose SAV or ending EAV is in error, or whose preamble is corrupted so that the
code is not found, is lost, and it is handled as described under `Errors and
short frames`_.

Frames and line numbers
~~~~~~~~~~~~~~~~~~~~~~~

Camera lines are numbered 1 to 750 at both frame rates (a 25 frames/s camera
has longer lines, not more of them). V is 1 on lines 1 to 25 and 746 to 750 and
0 on the active lines 26 to 745, which are stored as lines 0 to 719 (stored
index = line number - FIRST_ACTIVE_LN). In the CI raster a frame has 30 lines,
V is 1 on lines 1 to 3 and 28 to 30, and the active lines 4 to 27 are stored as
0 to 23.

A camera frame starts at the SAV of the first line with V = 0 after a line with
V = 1, and ends at the EAV of the first line with V = 1 after active lines.
Without line-number words the lines of a frame are counted from its start.

Line-number and CRC words
~~~~~~~~~~~~~~~~~~~~~~~~~

The line-number and CRC words after the EAV are an assumption. HD interfaces of
this kind carry them, but a given decoder may not. CH_CONTROL.LN_ENABLE turns
the use of both off. With LN_ENABLE = 0 the receiver ignores slots 4 to 7 and
numbers lines by counting from the frame start.

The line-number words of a line carry that line's number L (11 bits):
LN0 = {~L[6], L[6:0]} and LN1 = {4'b1000, L[10:7]}. For line 26 they are
0x9A 0x80, for line 745 they are 0x69 0x85. Neither word can be 0x00 or 0xFF.
A word pair of another form is counted as a format error in the timing log and
not used. A number that disagrees with the count since the frame start is
taken, and the disagreement is flagged in the timing log.

The CRC words of line k + 1 protect the active video of line k. The CRC is
CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final inversion) over the 2 x ACTIVE_WORDS active bytes of line k, then the four
EAV bytes and the two line-number words of line k + 1. With c the result,
CR0 = {~c[6], c[6:0]} and CR1 = {~c[13], c[13:7]}, and bits 15 and 14 are not
sent. The receiver checks it while LN_ENABLE is 1 and only when line k is an
active line whose SAV was good or corrected, and a mismatch only increments
CRC_ERRORS. The line is still stored. A line lost to an SAV in error is
therefore never counted in CRC_ERRORS.

As a test vector, a full-size active line of black (80 10 repeated 1280 times)
followed by FF 00 00 9D 9B 80 (the EAV and line number of line 27) gives
c = 0x2900, so line 27 carries CR0 = 0x80 and CR1 = 0x52. The same line in the
CI raster (80 words, followed by FF 00 00 9D 85 80 for line 5) gives c = 0xE2E3,
CR0 = 0x63 and CR1 = 0x45.

Errors and short frames
~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ================================================================================
Event                                      Handling
=========================================  ================================================================================
stored index ACTIVE_LINES or more          line not stored, DROPPED_LINES + 1
a line lost inside a frame                 previous stored line used for its index, REPEATED_LINES + 1 per line
last active line lost                      not stored and not counted in REPEATED_LINES or as short, the output repeats the line before it
line with fewer or more than ACTIVE_WORDS  treated as lost
frame with fewer than ACTIVE_LINES lines   tail lines not stored, SHORT count + 1, the output repeats the last stored line
frame with more than ACTIVE_LINES lines    extra lines dropped (DROPPED_LINES), LONG count + 1
cam_clk stopped for 2.56 us                camera lost, LOSSES + 1, IRQ_STATUS.LOSS, the output holds the last frame
=========================================  ================================================================================

A line is declared missing in its own time slot: when no SAV of an active line
arrives within 1.5 measured line periods of the previous one inside a frame,
the receiver treats the next line index as lost at once, so repeats never
queue up behind each other. Ten consecutive corrupted lines in mid-frame are
therefore ten repeats spread over ten line times. Every active line that is
not stored for any other reason (its number unknown, out of order, or outside
a frame) also counts in DROPPED_LINES. For a code that is not found,
CODE_ERRORS, DROPPED_LINES and log flags 7, 8, 11 and 12 are left free.

A stopped camera is detected from a heartbeat that toggles every 16 cam_clk
cycles (215 ns). The camera is declared lost when the memory domain sees no
toggle for more than 256 mem_clk cycles, at most 2.82 us after the last clock
edge. Its capture stays in reset while it is lost and for 64 further toggles
(13.8 us) after the clock returns. With line-number words the channel then
starts a new frame at the first line whose number it knows, in the middle of
the camera frame if need be. Without them it numbers the lines of the frame in
progress provisionally and places them when the frame ends, counting back from
the last active line. The held frame is then replaced by that frame at once,
in the middle of an output frame if need be. The timelines are derived in the
specification (Loss, hold and rejoin).

A stop shorter than the loss time, counted from the last heartbeat toggle, is
not detected. A stop with cam_clk low is harmless. A stop with cam_clk high
(between the two edges of one byte pair) that lasts 20 ns or more can corrupt
the two words around it without a count or flag.

HyperRAM bus
------------

Each channel owns one 64 Mbit HyperRAM at 1.8 V, run at 100 MHz with both CK
edges carrying data. The controller keeps the memory's default configuration
(initial latency 6 clocks, fixed 2x latency) and never writes a configuration
register.

After the memory domain leaves reset, hr_reset_n is held low for 200 mem_clk
cycles (2 us) and the controller then waits HYPERRAM_WAIT_CLOCKS (150 us)
before the first access.

A burst starts with CS# falling, one mem_clk cycle with CK low, and a 48-bit
command on three CK cycles, one byte per CK edge, CA[47:40] first:

========  ===========================
CA bits   Value
========  ===========================
47        1 for a read, 0 for a write
46        0, memory space
45        1, linear burst
44 to 35  0 (word_address[31:22])
34 to 16  word_address[21:3]
15 to 3   0
2 to 0    word_address[2:0]
========  ===========================

Counting the first command clock as CK cycle 1, data moves from CK cycle 15 on,
11 CK cycles after the command. This assumes that the memory starts its
latency count of 2 x 6 clocks on the third command clock, our reading of the
device datasheet, which is not yet checked on a device. Each data word
takes one CK cycle, byte [15:8] on the rising edge. On a write the controller
drives DQ from one cycle before the first data word and holds RWDS low, so no
byte is masked. On a read the memory drives RWDS edge-aligned with DQ, and the
controller clocks BURST_WORDS + 2 data cycles and keeps the first BURST_WORDS
words. The memory therefore reads two words past the end of every burst.

===============================  ================  ================
mem_clk cycles                   Write             Read
===============================  ================  ================
CS# low, CK low                  1                 1
command and latency (CK)         14                14
data (CK)                        256               258
CS# low, CK low after the data   0                 2
CS# low in all                   271               275
CS# high before the next burst   at least 6        at least 7
burst period, back to back       277               282
===============================  ================  ================

CS# is low for at most 2.75 us, inside the memory's 4 us limit (tCSM). CK is
launched from mem_clk_90, so its edges sit in the middle of the write data.

Each frame buffer b (0, 1, 2) starts at word address b x BUFFER_STRIDE_WORDS
(0, 2 MiB and 4 MiB at full size). Line n of a buffer starts at
n x ACTIVE_WORDS words from there, and burst k of the line at a further
k x BURST_WORDS. A line is written or read as ACTIVE_WORDS / BURST_WORDS
bursts (five in both configurations). The top 2 MiB is unused. When a write
and a read are both waiting, bursts alternate between them, starting with the
write after a reset (see `Burst order`_).

Write timing
~~~~~~~~~~~~

Every DQ pin and CS# leave through an ODDRX1F on mem_clk, and CK through an
ODDRX1F on mem_clk_90. A command, address or write byte therefore lasts half a
mem_clk period (5 ns), and the CK edge that samples it comes nominally 2.5 ns
after the byte starts. CS# falls one mem_clk cycle before the cycle of the
first CK rising edge, 12.5 ns ahead of that edge. At the end of a write it
rises on the mem_clk edge after the last CK falling edge, 2.5 ns after it, and
at the end of a read two cycles later. RWDS is held low from several cycles
before the first write byte until a cycle after the last, and the DQ output
enable turns on a cycle ahead of the first byte and off after the last has
ended. Neither changes near a CK edge, so neither has a row in the budget.

For each pin we take the delay from the PLL output to the pad along the CK
path and along the pin's path, and call the first less the second the clock
lag L. Both paths are taken at one corner at a time, fast and then slow,
because they sit on one die at one voltage and temperature. With W the
nominal window on each side of the CK edge and U the sum of the assumed
uncertainties::

    setup margin = W(setup) + min(L) - U - required setup
    hold margin  = W(hold)  - max(L) - U - required hold

=====  ========  =======  ========  =======
Pin    W setup   W hold   Setup     Hold
=====  ========  =======  ========  =======
DQ     2.5 ns    2.5 ns   tIS       tIH
CS#    12.5 ns   2.5 ns   tCSS      tCSH
=====  ========  =======  ========  =======

The figures are these:

======================================================  ====================  =============================================
Figure                                                  Value                 Source
======================================================  ====================  =============================================
tIS, input setup to CK                                  1.0 ns                assumed
tIH, input hold after CK                                1.0 ns                assumed
tCSS, CS# setup to the first CK rising edge             3.0 ns                assumed
tCSH, CS# hold after the last CK falling edge           0 ns                  assumed
PLL error of a mem_clk_90 edge against mem_clk          +-0.3 ns              assumed
skew of two globals at one I/O tile beyond nextpnr      +-0.15 ns             assumed
package and board, any pin against CK at the memory     +-0.2 ns              assumed
PLL output to the I/O logic clock pin, each pin         from routing          nextpnr pips of the routed design
I/O logic to pad, each pin                              from routing          nextpnr pips of the routed design
output buffer, LVCMOS18 (DQ)                            1.520 to 1.794 ns     Trellis timing database, speed 7
output buffer, SSTL18_I (CS#) and SSTL18D_I (CK)        1.899 to 2.071 ns     Trellis timing database, speed 7
======================================================  ====================  =============================================

U is 0.65 ns. The four memory figures are the usual 100 MHz figures of a
64 Mbit 1.8 V HyperRAM as we know them, and they have not been read from the
device's data sheet (S27KL0641/S27KS0641 HyperRAM Self-Refresh DRAM, AC
Characteristics). The testbench's HyperRAM model checks 0.6 ns for tIS and
tIH, and the budget keeps the larger figure. The PLL figure covers the static
phase offset between CLKOP and CLKOS, the duty-cycle error of each and their
jitter, and it has not been read from the sysCLOCK PLL Timing table of the
ECP5 and ECP5-5G Family Data Sheet either. The timing database has no
differential SSTL18 buffer, so CK is taken as SSTL18_I, which puts CK 0.277 ns
(slow corner) to 0.379 ns (fast corner) behind DQ at the pads.

nextpnr gives every pip of a global network a flat 50 ps, gives the spans
from the spine to the taps and branches none, and times a global's insertion
delay as zero. The routed figure therefore shows only differences of
structure (the PLL to DCCA routing, which global and which leaf multiplexers),
and the real skew between mem_clk and mem_clk_90 is the assumed figure above.
The ODDRX1F clock-to-output delay is the same on every pin and drops out.

With no routed skew the DQ margins come to 2.5 + 0.277 - 0.65 - 1.0 =
1.127 ns of setup and 2.5 - 0.379 - 0.65 - 1.0 = 0.471 ns of hold, and CS#
has 12.5 - 0.65 - 3.0 = 8.85 ns of setup and 2.5 - 0.65 - 0 = 1.85 ns of hold.
``flow/launch_budget.py`` computes the same for every pin of the eight memories
from the routed design in ``flow/pnr.sh``. It finds each ODDRX1F from the
HyperRAM ports, follows its clock through the DCCA to the PLL, reads the
nominal CK position from the PLL's divider and phase settings, and fails on a
negative margin, on anything it cannot trace or read, and on any ODDRX1F
output that has neither a row nor a stated reason to have none.

Output ports
------------

Port p carries channels 2p (channel A) and 2p + 1 (channel B). out_data sends
one byte on each edge of out_clk, the byte at the rising edge first, and
out_clk_fwd is out_fwd_clk forwarded through a DDR output cell. Its edges come
a quarter period (3.37 ns) after the data changes, in the middle of each 6.73 ns
byte, so the receiver captures the even byte on the rising edge of out_clk_fwd
and the odd byte on the falling edge.

Raster
~~~~~~

The output raster is OUT_LINE_CLOCKS x OUT_TOTAL_LINES out_clk cycles (3300 x
750, 30 frames/s at 74.25 MHz) and every port follows it. Output lines are
numbered v = 0 to OUT_TOTAL_LINES - 1 from the output frame start. Lines 0 to
ACTIVE_LINES - 1 are active and carry stored line v of each channel. The rest
are vertical blanking. Note that output numbering starts at 0 and is unrelated
to the camera's SMPTE numbering. The first output frame starts in the second
out_clk cycle after the output reset ends, with out_frame 0.

A genlock jam (see `Jam and extension`_) can stretch the last active line past
6600 byte slots and add blanking lines after it. Every slot past 6600 carries
fill, and every added line is a blanking line.

Output line layout
~~~~~~~~~~~~~~~~~~

Each output line has 2 x OUT_LINE_CLOCKS byte offsets (6600), and byte offset
2i is sent at the rising edge of out_clk cycle h = i. With
SEG = 4 + 12 + 2 x ACTIVE_WORDS + 4 (2580 at full size, 180 in the CI raster):

========================  ============  ===============================================================
Byte offset               Full size     Content
========================  ============  ===============================================================
0 to 3                    0 to 3        EAV: FF 00 00 9D on active lines, FF 00 00 B6 on blanking lines
4 to 7                    4 to 7        fill
8 to 7 + SEG              8 to 2587     segment of channel A (active lines only, fill otherwise)
8 + SEG to 15 + SEG       2588 to 2595  fill
16 + SEG to 15 + 2 x SEG  2596 to 5175  segment of channel B (active lines only, fill otherwise)
16 + 2 x SEG to end       5176 to 6599  fill
========================  ============  ===============================================================

Fill is 80 10 80 10 ..., with 0x80 at even offsets. A segment is:

====================  ============  ==============================================
Segment bytes         Full size     Content
====================  ============  ==============================================
0 to 3                0 to 3        SAV: FF 00 00 80
4 to 15               4 to 15       header, 12 bytes
16 to 15 + 2 x AW     16 to 2575    payload: Cb Y Cr Y ..., 2 x ACTIVE_WORDS bytes
16 + 2 x AW to SEG-1  2576 to 2579  EAV: FF 00 00 9D
====================  ============  ==============================================

(AW stands for ACTIVE_WORDS.) Header bytes lie in 0x40 to 0x7F and payload
bytes in 0x01 to 0xFE, so the sequence FF 00 00 appears only at the start of a
timing reference code. A port uses 2 x 2 x ACTIVE_WORDS x ACTIVE_LINES x 30 =
110.6 MB/s of payload against 148.5 MB/s of byte slots, 74.5 %. The bytes of
raster position h leave the pins three out_clk edges after the raster counter
shows h.

Header
~~~~~~

The header packs a 66-bit field F into eleven 6-bit groups and a check group:

========  =========  =======================================================================
F bits    Field      Meaning
========  =========  =======================================================================
65 to 63  channel    channel number, 0 to 7
62 to 53  line       output line v, 0 to ACTIVE_LINES - 1
52 to 37  out_frame  output frame number (OUTPUT_FRAME), wraps at 65536
36 to 29  src_seq    camera frame sequence number of the frame this line's payload came from
28 to 23  flags      see below
22 to 0   latency    latency of the frame in out_clk cycles, saturating at 2^23 - 1
========  =========  =======================================================================

Header byte k (k = 0 to 10) is 0x40 | F[65-6k : 60-6k], and byte 11 is 0x40 |
the XOR of the eleven 6-bit groups. For example, channel 5, line 17, frame
0x1234, src_seq 0x56, REPEAT set and latency 2,500,000 (33.7 ms) give the header
68 48 62 51 68 6B 41 49 62 56 60 4C.

===  ===========  =====  ===============================================================================
Bit  Flag         Scope  Set when
===  ===========  =====  ===============================================================================
5    LATE         line   the line was not at the head of the output queue in time, payload is 80 10 ...
4    SUBSTITUTED  line   the payload came from a frame other than the one shown, or is black, or LATE
3    HOLD         frame  the channel holds a frame because its camera is lost, no frame with a known start time has been claimed since the loss, the memory reset or the output reset, or the frame's latency has saturated, except in the first output frame after an output reset, which carries flags 0 and latency 0x7FFFFF
2    DROP         frame  camera frames were skipped before the frame shown
1    REPEAT       frame  the frame shown is the same camera frame as in the previous output frame
0    LOST         frame  the camera was lost when the frame was decided, a loss was seen between the go before and that decide while a frame was shown and no newer frame could be claimed, or a loss was seen at the re-check before go
===  ===========  =====  ===============================================================================

Frame flags, out_frame and latency are the same in every line of an output
frame. src_seq and the line flags can change from line to line. REPEAT is set
for every frame that shows the camera frame of the previous output frame, held
frames included, and a refused claim shows as REPEAT. src_seq of a black line
is the sequence number of the frame shown, or 0 when nothing has been claimed
since the memory reset, and src_seq of a LATE line is 0.

Latency
~~~~~~~

The latency is the output frame start time minus the start time of the shown
camera frame, both in out_clk cycles. The camera frame start is stamped when
the writer status reaches the output domain, a few cycles after the SAV of
line 0 at the pins, and a frame opened in mid-frame, after a loss or a reset,
gets the virtual start of its line 0, also when that lies before the release of
an output reset or before the start of the frame shown before it. For a frame
opened at stored line n that start is the status arrival less n x Lo, with Lo
the camera line measured in mem_clk cycles and scaled to out_clk cycles
(rounded down, see the specification's Writer status), so the report can be
short by up to n cycles more than at a frame start. Line n of the frame is delayed by a further
n x (OUT_LINE_CLOCKS - Lc) cycles, where Lc is the camera line in out_clk
cycles, so for a camera slower than the output the report is the largest delay
in the frame and for a faster one line ACTIVE_LINES - 1 is up to 0.32 ms later
than reported. The in-line offsets and the pipeline are not added. The
specification (Latency report) gives worked examples. A frame whose start time
is unknown or at least 2^23 cycles old reports 2^23 - 1, and keeps reporting it
while it repeats. A start time is also marked unknown once it is between 2^24
and 2^25 cycles old (0.59 s after its frame start at the latest), so a frame
granted again after that, by a hold for example, reports 2^23 - 1 as well.

Output queue, late lines and enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel's output queue holds four lines fetched ahead of the raster. At
h = 0 of output line v (channel A) and at h = 1294 (channel B), 4 cycles before
its segment, the formatter asks the channel's queue for line v. The line is
granted only if it is completely written and at the head of the queue. If not,
the segment goes out with LATE and SUBSTITUTED set, src_seq 0 and the black
payload 80 10 ... that bypasses the proc amp. The queue then drops every line
that arrives at its head with a number up to half a frame behind the line last
asked for, the late line included, and keeps a line that is ahead of it.

LATE segments are expected only in the first output frame after an output
reset, and after a memory reset until the read engines restart at the first go
after the HyperRAM power-up wait. No line fetched before an output reset is
sent after it, and none fetched before a memory reset is granted once that
reset has reached the output side, 4 out_clk cycles after it asserts.
A passing run shows no other LATE segment.

Every other payload byte has passed the proc amp of its channel (see `Proc
amp`_), including black and substituted lines. The read engine's black line
is the word 0x8010, so with the reset coefficients it leaves as 80 10.

CH_CONTROL.ENABLE = 0 holds the channel's capture in reset (in the memory
domain, at once) and stops its aligner from claiming frames (from the next
decide). The channel then repeats the frame it showed last, with REPEAT set
and its latency counting up to saturation, and lines of that frame that were
never written come from the newest other complete frame or are black.

CONTROL.OUTPUT_ENABLE acts on whole output frames. The value that the output
domain holds at frame_start (v = 0, h = 0) applies to every line of that frame.
In a frame taken with the bit at 0, every line of all four ports is a blanking
line, the EAV FF 00 00 B6 followed by fill, so no SAV, header or payload is
sent. The raster, the forwarded clocks, the output queues, the read engines and
the aligners run on as if the ports were enabled, and so do the frame flags,
SHOWN_SEQ, LATENCY and the counters. A write whose last data bit is clocked in
at least 1 us before a frame start acts from that frame, and one clocked in
after it acts from the next. The first frame sent after the bit returns to 1 is
an ordinary frame, without LATE segments. After power-up the output domain
holds no settings until the first bundle arrives, so the first output frame
can be sent as blanking lines. The specification (Output enable) gives the
timing and an example.

Port timing
~~~~~~~~~~~

Each out_data pin leaves through an ODDRX1F on out_clk, and out_clk_fwd
through an ODDRX1F on out_fwd_clk, a quarter period (3.367 ns) later. A byte
lasts half the 13.468 ns period, 6.734 ns, and each edge of out_clk_fwd sits
nominally 3.367 ns into its byte, so the window W is 3.367 ns on both sides.
The SoC's own setup and hold are not stated anywhere, so we assume them.
Margins follow the formula of `Write timing`_, with the clock lag L taken as
the delay of the out_clk_fwd path less that of the out_data pin:

======================================================  ====================  =============================================
Figure                                                  Value                 Source
======================================================  ====================  =============================================
SoC setup to either edge of out_clk_fwd                 1.5 ns                assumed
SoC hold after either edge of out_clk_fwd               1.5 ns                assumed
PLL error of an out_fwd_clk edge against out_clk        +-0.3 ns              assumed
skew of two globals at one I/O tile beyond nextpnr      +-0.15 ns             assumed
package, connector and board, out_data to its clock     +-0.4 ns              assumed
PLL output to the I/O logic clock pin, each pin         from routing          nextpnr pips of the routed design
I/O logic to pad, each pin                              from routing          nextpnr pips of the routed design
output buffer, LVCMOS33 (all port pins)                 1.903 to 2.433 ns     Trellis timing database, speed 7
======================================================  ====================  =============================================

U is 0.85 ns. All pins of a port use the same buffer, so with no routed skew
both margins are 3.367 - 0.85 - 1.5 = 1.017 ns. ``flow/launch_budget.py``
checks every out_data pin of the four ports against its out_clk_fwd in the
same run as the HyperRAM pins.

Genlock
-------

The genlock loop measures the output raster against the house reference and
steers the VCXO through the DAC. Its settings are GENLOCK_CONTROL,
GENLOCK_WINDOW and DAC_MANUAL, and its state shows in GENLOCK_STATUS.

Reference pulses
~~~~~~~~~~~~~~~~

The house reference is a 720p raster of the output format, given as a line
pulse and a frame pulse, both active high. The rising edge of ref_a_line marks
the start of a reference line, and ref_a_frame is high around the rising edge
of the line pulse that starts a reference frame (from at least 50 ns before to
at least 50 ns after). Each pulse must be high for at least 100 ns. Both are
taken through two-flop synchronizers into out_clk, and a pulse counts in the
cycle in which its rising edge is detected. GENLOCK_CONTROL.REF_SELECT chooses
reference B instead of A.

A line pulse is accepted when it comes OUT_LINE_CLOCKS +- GENLOCK_WINDOW cycles
after the previous detected line pulse, whether that one was accepted or not, so
a missing or runt pulse costs at most two rejections (it and the pulse after
it), and the pulses after those are accepted again. The first pulse after the
output reset is only taken as the point to judge the next one against. A line
pulse missing after an accepted one is rejected once, when its window has
closed. A frame pulse is accepted when it comes with an accepted line pulse and
OUT_TOTAL_LINES accepted line pulses after the previous accepted frame pulse.
After the output reset and after any rejected pulse, the first frame pulse that
comes with an accepted line pulse is accepted as it is and starts the count
again. A frame pulse in the wrong place, or missing where one is due, is
rejected. A frame pulse that comes with the first line pulse after the output
reset is neither accepted nor rejected and is not counted in REJECTED_PULSES.
A frame pulse that comes with a rejected line pulse is not counted again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning and transitions
   * - NONE
     - After the output reset. Goes to ACQUIRING after two consecutive accepted
       frame pulses.
   * - ACQUIRING
     - Entered with a frame-position check and, if needed, a jam. The loop
       runs. Goes to LOCKED when the phase error at four consecutive frame
       pulses after the one at which ACQUIRING is entered is within +-16
       cycles.
   * - LOCKED
     - The loop runs. Goes back to ACQUIRING, without a new check, when the
       phase error at a frame pulse is beyond +-64 cycles.
   * - HOLDOVER
     - Entered from ACQUIRING or LOCKED at the first rejected pulse. The DAC
       keeps its code. Goes to ACQUIRING after two consecutive accepted frame
       pulses.

REF_ACQUIRED is raised on every entry to ACQUIRING and REF_LOST on every entry
to HOLDOVER. The DAC code changes only at accepted line pulses, so in HOLDOVER
it keeps the code computed from the last pulse before the first rejected one.

Jam and extension
~~~~~~~~~~~~~~~~~

On entry to ACQUIRING the phase error e at that frame pulse (below) is the
output frame position against the reference. If e is within +-32 cycles the
loop starts at once. Otherwise the raster is jammed and the loop waits until
the jam is done, or, with JAM_ENABLE = 0, it starts from the next accepted line
pulse without a jam.

A jam never shortens or cuts an active frame. The raster finishes its active
frame and waits at the end of line ACTIVE_LINES - 1: that line is stretched
with fill past OUT_LINE_CLOCKS and then blanking lines of OUT_LINE_CLOCKS are
added, until a target raster started at the reference frame position reaches
the end of its own last active line. The raster then continues at
v = ACTIVE_LINES, h = 0, decide is issued at that point, and the next frame
start falls on the reference frame position. The extension lasts between 0 and
one frame. GENLOCK_STATUS.JAM_PENDING is 1 from the jam request until the
raster has taken the target. On the port the event shows only as a longer
last active line and a longer vertical blanking, and every stretched or added
line follows the layout above.

Phase detector and loop
~~~~~~~~~~~~~~~~~~~~~~~

Let r count accepted line pulses since the last accepted frame pulse (r = 0 at
the frame pulse) and T = OUT_LINE_CLOCKS x OUT_TOTAL_LINES. At each accepted
line pulse the phase error is

    e = wrap(v x OUT_LINE_CLOCKS + h - r x OUT_LINE_CLOCKS)

where v and h are the output raster position in the detection cycle and wrap()
brings the value into -T/2 .. T/2 - 1. A positive e means that the output
raster is ahead of the reference. In ACQUIRING and LOCKED, with
GENLOCK_CONTROL.ENABLE = 1 and DAC_MANUAL.ENABLE = 0, each accepted line pulse
updates the loop:

    acc  = clamp(acc + KI x e, -2^(15+I_SHIFT), 2^(15+I_SHIFT) - 1)

    code = clamp(0x8000 - ((KP x e) >>> P_SHIFT) - (acc >>> I_SHIFT), 0, 0xFFFF)

where >>> is an arithmetic shift right and e enters the products clamped to
+-131,071. acc starts at 0 and code at 0x8000 after the output reset. KP,
P_SHIFT, KI and I_SHIFT are fields of GENLOCK_CONTROL, which resets to the
specification's gains KP = 157, P_SHIFT = 2, KI = 254 and I_SHIFT = 16, and
each accepted line pulse uses the values of its detection cycle. With
DAC_MANUAL.ENABLE = 1 the DAC takes DAC_MANUAL.CODE, sent whenever it changes,
and the loop is frozen.

DAC
~~~

Each new code is sent to the DAC as a 24-bit frame, 8 zero bits and then the
16-bit code, MSB first. dac_sclk runs at out_clk / 8 (9.28 MHz) and idles low.
dac_sync_n falls 4 out_clk cycles before the first rising edge of dac_sclk and
rises 4 cycles after the last falling edge, so it is low for 196 cycles.
dac_din changes with the rising edge of dac_sclk, and the DAC samples it on
the falling edge, which gives 4 out_clk cycles (53.9 ns) of setup and of hold.
dac_sync_n stays high for at least 8 cycles between frames. A code that
changes during a frame is sent in the next frame, and codes in between are
skipped. After the output reset the first frame sends 0x8000. The frame format
assumes a DAC with a 24-bit input word whose upper 8 bits select normal
operation when zero, and it must be checked against the DAC fitted on the
board.

Host SPI
--------

The host SPI runs in mode 0 (SCK idles low, both sides sample on the rising
edge) with SCK at most 10 MHz. The device oversamples SCK, CS# and MOSI at
50 MHz on ctrl_clk through two-flop synchronizers. A transaction starts with
CS# falling and ends with CS# rising:

===============  ============  =================================================
SCK cycles       Pin           Content
===============  ============  =================================================
0 to 7           MOSI          command: 0x02 write, 0x0B read
8 to 23          MOSI          byte address, MSB first. Bits 1 and 0 are ignored
24 to 31         (read only)   dummy byte, MOSI ignored
next 32          MOSI or MISO  data word, MSB first
each further 32  MOSI or MISO  next word at address + 4 (wraps at 0xFFFF)
===============  ============  =================================================

A write of a word takes effect in the ctrl_clk cycle after its 32nd bit has
been sampled. A word cut short by CS# rising is discarded. An unknown command
is ignored up to CS# rising. MISO is released (high impedance) while CS# is
high. While CS# is low it is 0 through the command and address bytes and the
first seven bits of the dummy byte. The first bit of the first data word is put
out at the last rising edge of the dummy byte (SCK cycle 31), so MISO may go
to 1 inside the dummy byte, 40 to 75 ns after that edge. After writing 0xFFF to
M01, for example, a read of M01 (0xFFFFFFFF) drives MISO high at that point. A
read cut short by a PLL lock loss returns 0 when no word has been read since
the control reset.

A read takes a snapshot. The first word is asked for when the last address bit
has been sampled, and each further word when the word before it starts, so
every word is ready well before its first bit. A
register of the control domain answers in one ctrl_clk cycle. A register of
the memory or output domain is captured in its own clock through a request and
acknowledge handshake, which completes in well under 0.2 us, inside the dummy
byte. Every 32-bit value read is therefore coherent. A register of the memory
or output domain reads 0 while that domain's PLL is unlocked, because the
request is not sent. If the PLL loses lock while a request is in flight, the
read returns the word read before it.

=========  ========================================================  ======  =====
Symbol     Parameter                                                 Min     Max
=========  ========================================================  ======  =====
tSCK       SCK period                                                100 ns  -
tHI, tLO   SCK high and low time                                     45 ns   -
tCSS       CS# falling to the first SCK rising edge                  100 ns  -
tCSH       last SCK falling edge to CS# rising                       100 ns  -
tCSW       CS# high between transactions                             200 ns  -
tSU        MOSI setup to SCK rising                                  25 ns   -
tH         MOSI hold after SCK rising                                25 ns   -
tV         SCK rising to the next MISO bit valid                     -       75 ns
tHO        MISO hold after SCK rising                                40 ns   -
=========  ========================================================  ======  =====

The MISO figures follow from the oversampling. A rising SCK edge is seen in
the second or third ctrl_clk cycle after it and MISO changes from an output
register one cycle later, so MISO changes 40 to 60 ns after each SCK rising
edge plus the output delay (at most 15 ns assumed). The host samples a bit one
SCK period after the rising edge that put it out, which leaves at least 25 ns
of setup at 10 MHz. The first bit of each read word is put out at the last
rising edge of the dummy byte or of the word before.

irq_n is low while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. It follows IRQ_STATUS and IRQ_ENABLE in the same ctrl_clk cycle.

Register map
------------

Registers are 32 bits wide at byte addresses that are multiples of 4. Reserved
bits and unmapped addresses read 0, and writes to them are ignored, as are
writes to RO registers. Access is RW (read and write), RO (read only) or W1C
(read, and writing 1 to a bit clears it). RW registers live in the control
domain, take their reset values when rst_n is asserted and keep their values
through a reset of the memory or output domain alone.

A setting for the memory domain (CONTROL.CH_RESET, CH_CONTROL.ENABLE and
LN_ENABLE) reaches it through a two-flop synchronizer and applies at once,
within 3 mem_clk cycles. Settings for the output domain travel together in one
handshake bundle whenever one of them is written, within about 0.5 us, and the
output domain takes them at its own frame boundaries: the proc amp registers at
the output frame start, and CH_CONTROL.ENABLE, GUARD_LINES and BAND_LINES at
the aligner's decide. The genlock loop takes its gains, ENABLE and JAM_ENABLE
at the next accepted line pulse, and REF_SELECT, GENLOCK_WINDOW and DAC_MANUAL
at once, and the formatters take CONTROL.OUTPUT_ENABLE at the output frame
start. The output domain keeps the last values it received through its own
reset.

Global registers
~~~~~~~~~~~~~~~~

=======  ===============  ======  ==========  ======  ===============================
Address  Name             Access  Reset       Domain  Contents
=======  ===============  ======  ==========  ======  ===============================
0x0000   ID               RO      0x54424331  ctrl    "TBC1"
0x0004   VERSION          RO      0x00010000  ctrl    [31:16] major 1, [15:0] minor 0
0x0008   CONTROL          RW      0x00000100  ctrl    see bits
0x000C   STATUS           RO/W1C  see bits    ctrl    see bits
0x0010   IRQ_STATUS       W1C     0x00000000  ctrl    see bits
0x0014   IRQ_ENABLE       RW      0x00000000  ctrl    same bits as IRQ_STATUS
0x0018   GENLOCK_CONTROL  RW      0x10FE9D25  ctrl    see bits
0x001C   GENLOCK_STATUS   RO      0x00000000  out     see bits
0x0020   DAC_CODE         RO      0x00008000  out     [15:0] code of the last DAC frame
0x0024   DAC_MANUAL       RW      0x00008000  ctrl    [15:0] CODE, [16] ENABLE
0x0028   OUTPUT_FRAME     RO      0x00000000  out     [15:0] output frame number (out_frame)
0x002C   GENLOCK_PHASE    RO      0x00000000  out     last phase error e, sign-extended
0x0030   GENLOCK_WINDOW   RW      0x00000010  ctrl    [7:0] line pulse spacing tolerance
=======  ===============  ======  ==========  ======  ===============================

CONTROL (0x0008)

====  =============  ======  =====  ===========================================================
Bits  Name           Access  Reset  Meaning
====  =============  ======  =====  ===========================================================
7:0   CH_RESET       RW      0      bit c = 1 holds channel c's capture in soft reset
8     OUTPUT_ENABLE  RW      1      0 = every line of every port is a blanking line, from the next output frame start
31:9  reserved
====  =============  ======  =====  ===========================================================

A soft reset is handled exactly as a loss of the camera. It holds the
channel's pin-side capture in reset and clears its stream decoder, and the
heartbeat keeps running. The writer closes the open frame as PARTIAL, the
output holds the last complete frame, LOSSES counts one, STATUS.CH_LOST is set
and the LOSS interrupt is raised. A soft reset shorter than the time to the
next decide may leave no output frame flagged HOLD, because the rejoined frame
can be claimed at that decide. When the bit is cleared the capture waits for
64 heartbeat toggles, raises the REJOIN interrupt and searches for timing codes
again. CH_CONTROL.ENABLE = 0 holds the capture in the same way and is counted
as a loss too. The loss is the OR of the stopped clock, CH_RESET and ENABLE = 0:
it is counted once when it rises, and the capture is released 64 toggles after
all three have cleared. The writer, the aligner and the counters are not reset.

STATUS (0x000C)

=====  =============  ======  =====  ===================================================
Bits   Name           Access  Reset  Meaning
=====  =============  ======  =====  ===================================================
0      MEM_LOCKED     RO      -      memory PLL locked
1      OUT_LOCKED     RO      -      output PLL locked
2      MEM_LOCK_LOST  W1C     0      set when the memory PLL lock falls
3      OUT_LOCK_LOST  W1C     0      set when the output PLL lock falls
5:4    REF_STATE      RO      0      genlock state as in GENLOCK_STATUS
7:6    reserved
15:8   CH_LOST        RO      0      bit 8+c: camera c is lost or its capture is still waiting for its release
31:16  reserved
=====  =============  ======  =====  ===================================================

REF_STATE crosses from the output domain by handshake, so it always reads one
of the four states, at most about 0.2 us behind GENLOCK_STATUS.

CH_LOST rises when the loss is declared and falls when the capture leaves its
reset 64 heartbeat toggles after the clock returns. It is also 1 from a memory
reset until the camera's first release, so a channel without a camera reads 1.

IRQ_STATUS (0x0010) and IRQ_ENABLE (0x0014)

=====  =============  ======  =====  ================================================================================
Bits   Name           Access  Reset  Set when
=====  =============  ======  =====  ================================================================================
7:0    LATENCY        W1C     0      bit c: channel c's latency for the new output frame is published (every frame)
15:8   LOSS           W1C     0      bit 8+c: camera c is declared lost
23:16  REJOIN         W1C     0      bit 16+c: camera c's capture leaves its reset (CH_LOST falls)
24     REF_LOST       W1C     0      the genlock state enters HOLDOVER
25     REF_ACQUIRED   W1C     0      the genlock state enters ACQUIRING
26     PLL_LOCK_LOST  W1C     0      either PLL lock falls
31:27  reserved
=====  =============  ======  =====  ================================================================================

IRQ_ENABLE has the same layout. It is RW, resets to 0, and bit n enables bit n
of IRQ_STATUS onto irq_n. IRQ_STATUS bits are set whatever IRQ_ENABLE holds.
REJOIN is also set once per channel after power-up and after a memory reset,
when its camera's capture is released for the first time.

GENLOCK_CONTROL (0x0018)

=====  ==========  ======  =====  =================================================================================
Bits   Name        Access  Reset  Meaning
=====  ==========  ======  =====  =================================================================================
0      ENABLE      RW      1      1 = the loop steers the DAC in ACQUIRING and LOCKED, 0 = the loop is frozen
1      REF_SELECT  RW      0      0 = reference A, 1 = reference B
2      JAM_ENABLE  RW      1      1 = a jam is made on entry to ACQUIRING when e is beyond +-32 cycles
3      reserved
7:4    P_SHIFT     RW      2      right shift of the proportional term
15:8   KP          RW      157    proportional gain, unsigned
23:16  KI          RW      254    integral gain, unsigned
28:24  I_SHIFT     RW      16     right shift of the integral term, and the bound of acc
31:29  reserved
=====  ==========  ======  =====  =================================================================================

GENLOCK_STATUS (0x001C)

=====  ===============  ======  =====  ========================================================
Bits   Name             Access  Reset  Meaning
=====  ===============  ======  =====  ========================================================
1:0    REF_STATE        RO      0      0 NONE, 1 ACQUIRING, 2 LOCKED, 3 HOLDOVER
2      DAC_CLAMPED      RO      0      the last computed code was clamped to 0x0000 or 0xFFFF
3      MANUAL           RO      0      DAC_MANUAL is in effect
4      JAM_PENDING      RO      0      a jam is requested and the raster has not yet taken it
15:5   reserved
31:16  REJECTED_PULSES  RO      0      rejected reference line and frame pulses, wraps at 65536
=====  ===============  ======  =====  ========================================================

OUTPUT_FRAME (0x0028) is 0 in the first frame after the output reset.
GENLOCK_PHASE (0x002C) holds the last phase error e in out_clk cycles, two's
complement, sign-extended to 32 bits, 0 until the first measurement.

Channel registers
~~~~~~~~~~~~~~~~~

Channel c has a block of 32 registers at 0x0100 + 0x80 x c (channel 0 at
0x0100, channel 7 at 0x0480). Offsets are from the start of the block.

==========  ===================  ======  ==========  ======  ========================================================================
Offset      Name                 Access  Reset       Domain  Contents
==========  ===================  ======  ==========  ======  ========================================================================
0x00        CH_CONTROL           RW      0x00100A03  ctrl    see bits
0x04        CH_STATUS            RO      0x00000000  out     see bits
0x08        LATENCY              RO      0x007FFFFF  out     [22:0] latency of the current output frame, out_clk cycles
0x0C        FRAMES_IN            RO      0           ctrl    camera frame starts
0x10        DROPPED_FRAMES       RO      0           out     camera frames skipped by the aligner
0x14        REPEATED_FRAMES      RO      0           out     output frames that repeat the previous camera frame
0x18        DROPPED_LINES        RO      0           ctrl    active camera lines not stored
0x1C        REPEATED_LINES       RO      0           ctrl    line indices written from the previous line's data
0x20        CODE_ERRORS          RO      0           ctrl    timing reference codes that could not be corrected
0x24        CRC_ERRORS           RO      0           ctrl    active lines whose CRC words disagree
0x28        LINE_PERIOD          RO      0x00000000  mem     [15:0] mem_clk cycles between the SAVs of the last two consecutive lines
0x2C        LINES_PER_FRAME      RO      0x00000000  mem     [10:0] active lines of the last frame that ended
0x30        LOSSES               RO      0           ctrl    camera losses
0x34        SUBSTITUTED_LINES    RO      0           ctrl    lines fetched from another frame or sent black by the read engine
0x38        CODE_CORRECTIONS     RO      0           ctrl    timing reference codes corrected in one bit
0x3C        SHORT_LONG_FRAMES    RO      0           ctrl    [15:0] short frames, [31:16] long frames
0x40..0x60  M00 .. M22           RW      see below   ctrl    proc amp coefficients, see `Proc amp`_
0x64..0x6C  OFFSET_Y, _CB, _CR   RW      0           ctrl    proc amp offsets
0x70        LOG_INDEX            RW/RO   [5:0] 0     ctrl    [5:0] RW, [13:8] RO and kept through every reset, see `Timing log`_
0x74..0x7C  LOG_DATA0 .. 2       RO      -           ctrl    see `Timing log`_
==========  ===================  ======  ==========  ======  ========================================================================

CH_CONTROL (offset 0x00)

=====  ===========  ======  =====  ================================================================================
Bits   Name         Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================================
0      ENABLE       RW      1      0 = the capture is held in reset and the aligner claims nothing (see `Output queue, late lines and enables`_)
1      LN_ENABLE    RW      1      1 = use the line-number and CRC words after each EAV
7:2    reserved
14:8   GUARD_LINES  RW      10     lines of guard in the safe phase S of the frame aligner
15     reserved
22:16  BAND_LINES   RW      16     lines of hysteresis band before a move that skips camera frames
31:23  reserved
=====  ===========  ======  =====  ================================================================================

A write keeps only the bits of the mask 0x007F7F03, and the register reads back
what was kept. GUARD_LINES and BAND_LINES are therefore 0 to 127 each, which
keeps the worst latency at 58.5 ms (specification, Worst-case latency).

CH_STATUS (offset 0x04)

=====  =========  ======  =====  =========================================================================================
Bits   Name       Access  Reset  Meaning
=====  =========  ======  =====  =========================================================================================
0      LOST       RO      0      the current output frame has LOST set
1      REPEAT     RO      0      the current output frame has REPEAT set
2      DROP       RO      0      the current output frame has DROP set
3      HOLD       RO      0      the current output frame has HOLD set
7:4    reserved
15:8   SHOWN_SEQ  RO      0      sequence number of the camera frame claimed for the current output frame
31:16  reserved
=====  =========  ======  =====  =========================================================================================

Bits 3 to 0 are the frame flags of the headers of the current output frame, in
the same order. All of CH_STATUS, LATENCY, DROPPED_FRAMES and REPEATED_FRAMES
change at the output frame start and are captured together in one out_clk
cycle. LATENCY reads 0x7FFFFF (unknown) until the first frame with a known
start time is shown.

Event counters
~~~~~~~~~~~~~~

The counters marked ctrl above are 32 bits wide, count events of the memory
domain and wrap. They are kept in one block RAM in the control domain: each
event crosses as a pulse and moves a small arrival counter of its source, and a
scanner visits every counter word at least once every 73 ctrl_clk cycles
(1.46 us: 72 visits and at most one host read, which comes at most once per
SPI word) and adds all arrivals since its last visit. They are cleared only by
rst_n (through the control reset) and keep their values through memory and
output resets, soft resets and losses. A read returns one coherent word. An event is in every
read that starts at least 2 us after it. Between two visits a source can take
up to 15 events (CODE_ERRORS and CODE_CORRECTIONS) or 3 events (every other
counter), more than a camera that keeps the line layout produces
(specification, Event counter rates). A stream that sends timing codes closer
together can lose events without notice. The counters cannot be preset, and
each wraps modulo 2^32.
SHORT_LONG_FRAMES adds 1 for a short frame and 0x10000 for a long frame, so
its low half carries into the high half when it passes 0xFFFF.

DROPPED_FRAMES grows at each output frame start by the number of camera frames
skipped before the frame shown, and REPEATED_FRAMES by one for each output
frame that shows the camera frame of the previous one. A frame granted to a
hold claim is counted the same way, so a hold that lands two or more frames
past the frame shown before counts the frames in between as dropped and sets
DROP together with HOLD. The specification (Frame counts) gives the table and
a worked example. Both are kept in the
aligner, restart at 0 after an output reset and read 0 while the output PLL is
unlocked. LINE_PERIOD and LINES_PER_FRAME are 0 after a memory reset.

Proc amp
~~~~~~~~

The proc amp corrects every pixel pair {Cb, Y0, Cr, Y1} of a channel with a 3x3
matrix and three offsets. Coefficients M are signed 12-bit two's complement
numbers with 10 fractional bits (-2.0 to +1.999, 0x400 = 1.0). Mrc is at
0x40 + 4 x (3r + c), rows r and columns c in the order Y, Cb, Cr, so M00 (Y
from Y) is at 0x40, M01 (Y from Cb) at 0x44 and M22 (Cr from Cr) at 0x60. The
diagonal M00, M11 and M22 reset to 0x400 and the others to 0. The offsets are
signed 9-bit integers (-256 to +255), OFFSET_Y at 0x64, OFFSET_CB at 0x68 and
OFFSET_CR at 0x6C. A write keeps bits 11:0 of a coefficient or 8:0 of an
offset, and a read returns the kept value sign-extended to 32 bits, so 0xFFF
reads back as 0xFFFFFFFF.

With cb = Cb - 128 and cr = Cr - 128, and luma taken as its code, each pair
gives::

    Y0' = clip((M00 x Y0 + M01 x cb + M02 x cr + 512 + OFFSET_Y x 2^10) >>> 10)

    Y1' = clip((M00 x Y1 + M01 x cb + M02 x cr + 512 + OFFSET_Y x 2^10) >>> 10)

    Cb' = clip((M10 x (Y0 + Y1) + 2 x (M11 x cb + M12 x cr)
                 + 1024 + (OFFSET_CB + 128) x 2^11) >>> 11)

    Cr' = clip((M20 x (Y0 + Y1) + 2 x (M21 x cb + M22 x cr)
                 + 1024 + (OFFSET_CR + 128) x 2^11) >>> 11)

where >>> is an arithmetic shift right, so each result is rounded once, half
upwards, and clip() limits to 0x01 .. 0xFE. The luma rows share their chroma
products, and the chroma rows use the sum of both lumas at twice the scale,
which is the exact mean. A luma gain pivots at code 0. The reset state is the
identity, which passes every byte through except that 0x00 becomes 0x01 and
0xFF becomes 0xFE. As an example, a saturation of 1.25 (M11 = M22 = 0x500)
with the other coefficients at reset turns Cb = 0xC0 into
(2 x 1280 x 64 + 1024 + 128 x 2048) >>> 11 = 208 = 0xD0. The nine
coefficients and three offsets are taken together at the output frame start,
so a frame is never processed with a mix of old and new values. The proc amp
adds a fixed 6 out_clk cycles, which the formatter absorbs.

Timing log
~~~~~~~~~~

Each channel logs its last 64 camera frames in a ring of 72-bit records. A
record is written when a frame ends (at the EAV of the first blanking line) and
when a loss or soft reset puts the capture into reset while a frame is open,
and, with LN_ENABLE set, when a line numbered as the first active line follows
active lines of the open frame (a raster restarted without blanking).
Times are in mem_clk cycles of a free-running 32-bit counter that starts at 0
after the memory reset.

LOG_INDEX (offset 0x70): bits 5:0 select the record to read (RW), and bits 13:8
give the next record to be written (RO), so the newest record is the one
before it, modulo 64. Bits 5:0 reset to 0. Bits 13:8 keep their value through
every reset, rst_n and the memory reset included, and are 0 only after
configuration, so the ring stays in order for the host. LOG_DATA0 to LOG_DATA2
show the selected record:

=========  ======  ====================================================================
Register   Bits    Field
=========  ======  ====================================================================
LOG_DATA0  31:0    frame start time, the SAV of the frame's first active line
LOG_DATA1  15:0    line period at the end of the frame, mem_clk cycles
LOG_DATA1  26:16   active lines counted in the frame
LOG_DATA2  12:0    error flags, below
=========  ======  ====================================================================

===  ==============================================================================
Bit  Error flag (LOG_DATA2)
===  ==============================================================================
0    the frame was joined in the middle after a release, without a seen frame start
1    closed by a loss or soft reset
2    short frame (fewer than ACTIVE_LINES lines)
3    long frame (more than ACTIVE_LINES lines)
4    a code could not be corrected
5    a code was corrected
6    a CRC mismatch
7    an active line ended with the wrong number of words
8    a line number disagreed with the count (at a restart without blanking, in the record of the cut frame)
9    a line-number word pair had the wrong form
10   the byte phase of the codes changed
11   an EAV or SAV was missing from the order of codes
12   an active line had no known number
===  ==============================================================================

The registers follow the record continuously, within 6 ctrl_clk cycles of a
write to LOG_INDEX. The record at the next write index is the oldest and is
overwritten at the next frame end, so it can change between the reads of its
three words.

Where requests meet
-------------------

The table lists every place where two requests can meet on one address or
resource, and what happens. Cycle figures are in the clock of the resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Writer's buffer pick and a claim, same mem_clk cycle
     - The claim is served first. The pick waits for a cycle in which the
       table did not change and never takes the newly claimed buffer.
   * - Claim and any other writer update of the table
     - The claim sees the table as it was before that cycle. The writer's
       update lands one cycle later.
   * - Read of line n and the write of line n
     - Line n of a frame still being written is read only if line n + 1 is
       already written when the line's fetch starts. A closed frame is read
       without this test. Otherwise the line is substituted. The two never
       touch the same line.
   * - Write burst and read burst both pending
     - They alternate burst by burst, so neither waits more than one burst.
   * - Output needs a line that is not at the head of its queue
     - The segment goes out black with LATE, and the line is dropped when it
       arrives.
   * - SPI read of a counter while it counts
     - The word is coherent. An event is in it if it came at least 2 us
       before the read.
   * - SPI read of a register with parts in two domains
     - No register has parts in two domains. Each register of the memory or
       output domain is captured in one cycle of its clock. The bits of
       STATUS are synchronized one by one.
   * - Configuration write and a frame boundary
     - The value applies at the next frame boundary of its domain after it
       arrives. A write that arrives close to a boundary may apply at either
       frame.
   * - Several writes within one frame
     - All values that arrived before a boundary apply together. For one
       register the last value wins.
   * - Two interrupt causes in one cycle
     - Both bits are set. irq_n is asserted once and stays low until both are
       cleared.
   * - W1C write and a new event on the same bit, one cycle
     - The event wins and the bit stays set.
   * - New event between the host's read and its W1C write
     - The W1C clears it. The event is still counted in its counter.
   * - Camera loss and the output frame decision
     - A writer status counts for decide only if it reached the aligner at
       least two out_clk cycles before decide. If the decision did not
       claim hold (a claim of W or C, or a repeat), a loss reported after
       that, up to the go event 4 lines before the frame, makes the aligner
       claim hold, and the frame is flagged HOLD and LOST even if the camera
       is back by go. If the
       decision was flagged HOLD, a rejoin reported in that time with the
       camera still running at go makes the aligner decide again at go.
       Later changes take effect one frame later, with missing lines
       substituted meanwhile. A loss reported after go and over by the
       next decide makes that decide claim hold only when it finds no
       newer frame to claim.
   * - DAC code change during a DAC frame
     - The frame is completed. The newest code is sent next, and codes in
       between are skipped.
   * - Soft reset during traffic
     - The open camera line is abandoned, register writes are accepted and
       counters keep their values.

Buffer pick and claim
~~~~~~~~~~~~~~~~~~~~~

The frame store controller owns the table of the channel's three buffers, and
only the memory domain changes it. A frame is closed as COMPLETE as soon as its
line ACTIVE_LINES - 1 is written, or at its frame end if it is short. At every
camera frame start the writer picks a buffer for the new frame: a free one if
there is one, else the one opened longest ago, among those that are neither
claimed by the reader nor the newest complete one other than the claimed one.
The pick waits while the read engine fetches a line from the buffer it would
take. A frame 64 or more sequence numbers behind the one being opened is stale:
no claim matches it, and it is freed once nothing claims or reads it. The
aligner's
claim arrives by handshake and is served in one mem_clk cycle. When both fall in
one cycle the claim goes first, and the pick runs against the new claim once the
table has settled.

For example, take buffers holding frames 40 (COMPLETE, claimed), 41 (COMPLETE)
and 42 (COMPLETE, closed at its line 719), and let a claim for 41 and the frame
start of 43 fall in the same cycle. In that cycle 41 is granted and claimed,
and 40 is released. Two cycles later the writer takes the buffer of 40, the
only one that is neither claimed (41) nor the newest complete frame (42). Had
the pick gone first, it would have taken the buffer of 41, and the claim would
have been refused. A claim is granted when a buffer in state WRITING, COMPLETE
or PARTIAL holds the requested frame at the time it is served. A refused claim
leaves the old claim in place, and the aligner repeats its frame.

Line read and line write
~~~~~~~~~~~~~~~~~~~~~~~~

The aligner may show a frame that is still being written. For output line n of
such a frame, the read engine checks at the start of that line's fetch whether
the frame holds line n and n + GUARD_FETCH is at most the last line written in
full (GUARD_FETCH = 1). The test compares line indices, never a count of lines.
If it passes, the engine reads line n of that frame. If not, it reads line n of
the newest other complete frame, tags the line SUBSTITUTED, and does not come
back to it. A frame closed as COMPLETE or PARTIAL is read without the guard.
The engine never waits for the writer, so the output line always leaves on
time, and a read never overlaps the write of the same line. The aligner's
guard (GUARD_LINES, 10 by default) keeps the writer far enough ahead that
substitution of this kind does not happen in steady state.

Burst order
~~~~~~~~~~~

Each memory has one writer (camera lines into the current buffer) and one read
engine (lines into the output queue). Each issues the bursts of a line in
address order. When both have a burst waiting, the scheduler takes the one
that did not go last, so bursts alternate write, read, write. A single waiting
burst goes at once. After a memory reset the first burst goes to the writer
if both wait.

Counter reads
~~~~~~~~~~~~~

A counter read returns the counter word in the block RAM at the time of the
read. Events still pending are not in it. Suppose FRAMES_IN holds 1000 and a
new camera frame start comes 1 us before the read: the read may return 1000 or
1001, and a read 2 us after the frame start returns 1001.

Settings and frame boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to an output-domain setting reaches that domain within about 0.5 us
after its last bit is sampled, and the domain loads it at its next frame
boundary. Because the arrival time varies, a write that completes within
0.5 us of a boundary may apply at either frame, and a testbench must accept
both. To change several settings of one domain together, write them early in a
frame, for example right after the LATENCY interrupt of the output frame start.
Memory-domain settings apply within 3 mem_clk cycles of the write.

Interrupts
~~~~~~~~~~

Each cause sets its own bit, so two causes in the same ctrl_clk cycle set two
bits and irq_n falls once. A W1C write clears a bit at the end of the cycle
in which the write takes effect, unless an event for the same bit arrives in
that cycle, in which case the bit stays set and irq_n stays low. Events from
the memory and output domains reach IRQ_STATUS through pulse synchronizers, so
"the same cycle" means the ctrl_clk cycle in which the synchronized event
arrives.
