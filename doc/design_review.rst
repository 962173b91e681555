Design review
=============

The plan was reviewed by reading and arithmetic against the requirements only, in two rounds, and
then again while the specification was written. Each finding is a concrete case worked through the
plan step by step, with its rates, buffer depths, crossings, resources or pins recomputed. No
simulation or build of the design was run for it. The tables keep every finding, its severity, the
fix (or the reason there is none) and the test or run that covers it. Rows A1 to A12 come from the
first round, B1 to B3 from the second and F1 to F14 from writing the specification. Rows R1 to R15
come from the review of the changed specification, and rows C1 to C5 from building the RTL. Rows E1
to E13 come from the routed builds, rows T1 to T6 from the top-level testbench, rows V1 to V15 from the
review of the changed loss rules, and rows BO-1 to BO-5, AP-1 to AP-3 and PR-1 to PR-3 from the
Murphi models of the buffer protocol, so those were found by running tools, not by reading. Where the
specification decides a rule, the fix names the section. Testbench cases are those of
``tb/README.rst`` and the directed cases of ``doc/protocol_models.rst``. A named case covers the
row, and whether it passes is recorded in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1
     - A filtered phase and the hysteresis band could override the read-chase guard. A camera locked
       at 30 frames/s with its phase 6 lines under S and a band of 8 lines never repeats, and the
       reader passes the writer every frame. A camera 0.3 % slow ends 3.6 lines ahead of the writer
       at line 719. At 25 frames/s a lagging filter misplaces the phase by 70 to 130 lines.
     - serious
     - Safety is judged from the latest frame start and line period only. A repeat is taken at once,
       and the band only delays a move that drops a frame. The latency bound includes the band
       (Frame aligner).
     - chase_parked, chase_slow and chase_25fps (also at full size), with the chase gap checked
       every frame.
   * - A2
     - Waiting for complete frames gives 73.1 ms, not the 71.7 ms first stated. The frame-start
       difference understates line 719's delay by about 0.1 ms at +0.3 %, and a frame start taken at
       the top of the frame moves the first line by 0.23 ms between 25 and 30 frames/s.
     - minor
     - Figure corrected. The frame start is the SAV of the first active line, and the relation of
       the report to every line's delay is given with worked examples (Latency report).
     - Latency bound and latency report checks of every testbench case. The full-length run is not
       yet run.
   * - A3
     - A camera clock returning just after a frame start waited a camera frame, then up to an output
       frame: 66.85 ms at 30 frames/s and 79.9 ms at 25 frames/s against 66.67 ms.
     - serious
     - Rejoin in mid-frame from the first line whose number the line-number words give, substituting
       the missing lines. Worst case now 36.8 ms and 43.0 ms with the band and the guard of 10
       lines (Rejoin).
     - loss_after_ln, loss_before_ln, loss_mid_ln and the three loss_*_noln cases, with hold and
       rejoin times, at 30 frames/s. loss_after_ln_25fps and loss_mid_ln_25fps with camera 1 at
       25 frames/s. return_in_blanking returns two cameras in vertical blanking, released before
       their next frame start.
   * - A4
     - The heartbeat was stopped by the reset that it should release. A soft reset of a healthy
       camera stops it, the timeout declares a loss, and the channel stays in reset for good.
     - serious
     - The heartbeat is a free-running divider outside every reset (Camera port).
     - reset_camera, soft_reset_isolation.
   * - A5
     - One side of a gray pointer reset alone. Pointers at 5 (gray 111) reset to 000 on the camera
       side only: the memory side can read 110, count seven lines in a four-line queue, read stale
       slots and overwrite line 1 of the rejoining frame. The output queue and claim toggles had the
       same fault.
     - serious
     - No pointer side is reset alone while the other runs. The survivor holds, takes the other
       side's pointer after its reset, then runs. Toggles are never reset (Resets of one domain).
     - reset_camera, reset_memory, reset_output, reset_control. capture_pointer_stops stops every
       camera clock in vertical blanking at all 32 values of the capture FIFO's write pointer, and
       a scoreboard on each capture FIFO requires the words read after every release to be
       exactly those written after it.
   * - A6
     - Short frames overran the input line queue. A 600-line frame needs 120 repeats of line 599;
       blanking absorbs about 67 and the free slots 7, so the queue overruns at about the 74th. A
       decoder restarting a frame with no blanking overruns after 7 missing lines.
     - serious
     - Tail lines are not written; the buffer table keeps the last line and the read engine reads it
       again. A line lost in mid-frame is repeated in its own time slot (Input line queue).
     - short_frames, restart_no_blanking, with the input queue check.
   * - A7
     - A loss 1 us before an output frame start is declared after it. The claim already names the
       stalled frame, so the full hold starts a frame plus a few microseconds after the loss.
     - minor
     - The aligner decides at the start of vertical blanking and checks the loss again at go. A
       residual of four lines remains (F5).
     - loss_before_ln, with the hold time check.
   * - A8
     - Holdover could keep a DAC code built from a dying reference. Runt or missing pulses before
       the loss is declared are measured as phase errors of up to half a line, and errors near half
       a line change sign at the wrap.
     - minor
     - Pulses are qualified by their spacing, and holdover keeps the code from before the first
       rejected pulse (Output timing and genlock).
     - Model scenario genlock.scn (reference gap and runt pulse). No RTL case yet: the testbench
       ties the reference inputs low.
   * - A9
     - The control clock came from the memory PLL. A memory PLL losing lock also reset the control
       domain, so no reset was of one domain alone, and the host lost SPI.
     - minor
     - ctrl_clk comes straight from the oscillator on its own global, and a sticky lock-lost bit
       tells the host (Clocks and resets).
     - reset_memory.
   * - A10
     - Too many global clocks. Globals with block RAM or multiplier loads can only use numbers 0 to
       7, and eight cameras with memory, output and control clocks are eleven. Clock-only nets take
       the lowest free number, so the result also depended on cell order.
     - serious
     - Five globals; camera clocks and read strobes stay on fabric routing with noglobal and drive
       only their pin registers and a small FIFO. The flow fails unless the log shows exactly that.
     - Global check of the flow on the nextpnr log. It failed in runs/01-first-full-build with
       out_fwd_clk left off the globals (E3) and passes in runs/02-resets-and-strobes. A promoted
       strobe and a promoted camera clock were run as edited logs only: the pack log of commit
       850983a with one promotion line added for channel[3].path.phy.rwds_delay, and again for
       cam_clk[5], fails ``flow/check_globals.py``, and the log as packed passes. No packer run
       with a strobe actually promoted.
   * - A11
     - The 50 MHz oscillator sat on URC_GPLL0T_IN (C25) in a 1.8 V bank, although only the HyperRAMs
       run at 1.8 V. nextpnr does not compare an input's standard with its bank voltage, so the
       build would pass.
     - serious
     - The oscillator moves to ULC_GPLL0T_IN (C2) in bank 7 at 3.3 V. The project's pin check
       compares every pin's standard with its bank's voltage.
     - Pin check, case lvcmos33_in_1v8_bank.
   * - A12
     - Synthesis plus place and route of 49,000 LUTs takes 15 to 30 minutes, so CI would not finish
       in twenty. At 0.3 % offsets a slip takes about 333 frames.
     - minor
     - CI synthesizes and packs without place and route and runs its steps side by side. The
       full-length run uses offsets of 0.5 % or more (about 200 frames per slip) and starts early.
     - CI wall time: 11 min 13 s on a clean clone of commit 361ae4d (README, Status). The
       full-length run is not yet run.
   * - B1
     - Rejoin without line-number words, which the requirements do not promise. Clock back just
       after the first active line began: the channel waits 33.3 ms for the next frame start, and an
       output frame starting just under S later cannot take it, so 67.1 ms at 30 frames/s and 80.3
       ms at 25 frames/s.
     - serious
     - Lines are stored provisionally and numbered back from the end of active video. The frame is
       closed at its end, and a hold claim follows the newest complete frame, so the read engine
       uses it at once. Worst case 65.9 ms at 30 frames/s. At 25 frames/s the first whole frame
       comes after 72.4 ms, though lines appear after 40.3 ms; no design can do better without line
       numbers (72.1 ms), so this stays an open item (Rejoin).
     - loss_after_noln, loss_before_noln, loss_mid_noln (backward numbering, now built).
       provisional_short_long rejoins into a short (20 lines) and a long (26 lines) frame of the
       reduced raster.
   * - B2
     - What the output does when the house reference returns was open. After an hour of holdover at
       1 ppm the output is 3.6 ms (81 lines) off. A single jam per power-up leaves 72 s of pulling
       at 50 ppm, and an 81-line advance does not fit in 30 blanking lines. RTL, model and firmware
       could each choose differently.
     - serious
     - Reacquisition waits at the end of the last active line and extends one vertical blanking to
       the reference frame position. The aligners decide only after the extension. The event raises
       the reference-acquired interrupt and shows in GENLOCK_STATUS. An active frame is never
       shortened or cut (Acquisition and reacquisition).
     - Not yet written: reference removed for a long holdover and returned 81 lines off in both
       directions, checking the blanking length, flags and the latency bound.
   * - B3
     - RWDS stops before the last word of a read reaches the FIFO. The capture registers present a
       pair one rising edge late, and the FIFO write needs one more edge, but RWDS toggles only
       during the burst. A model without the output register hides this.
     - serious
     - Every read clocks two extra CK cycles and discards the two extra words. The simulation model
       keeps the capture output register (HyperRAM bursts).
     - Every testbench case: payload check, hyperram protocol and read gate checks across the
       model's tCKD range (steady).
   * - F1
     - The device starts its latency count on the third command clock, so with fixed 2x latency of
       6 the first word moves on CK 15. Data placed 12 clocks after the command, as first planned,
       shifts every write by one word on a real device, and a model written from the same text hides
       it.
     - serious
     - Data starts 11 CK after the command. A CS# setup cycle keeps CS# low for 271 and 273 cycles
       (HyperRAM bursts).
     - Every testbench case: the HyperRAM model counts latency from the third command clock.
   * - F2
     - CK driven by an ODDRX1F with fixed inputs 1 and 0 runs whenever mem_clk_90 runs, but a
       HyperBus transaction must start with CK idle low as CS# falls.
     - minor
     - CK is gated; its enable crosses through a register on the falling edge of mem_clk_90
       (Clocks from one PLL).
     - Every testbench case: the HyperRAM model's checks (no CK while CS# is high, first CK edge
       rising).
   * - F3
     - Line 719 of a chased frame is never read: n + 1 < w cannot hold for n = 719 while the frame
       is WRITING, and the frame stays WRITING until the next frame start. This hits chased frames
       with a phase under about 35 lines at 30 frames/s and under about 185 lines at 25 frames/s,
       most of them.
     - minor
     - The guard is not applied once all 720 lines are written, and a frame is closed at its end
       (Read engine and line substitution).
     - chase_parked, chase_slow, chase_25fps (the chase gap check requires the last line not
       substituted).
   * - F4
     - A mid-frame rejoin was announced to nobody. The status went out at frame starts and changes
       of lost only, and lost fell when the clock returned, before any new frame existed. The
       aligner could then claim the old partial frame with a start time that wraps after 57.8 s, and
       it did not learn of the rejoin frame until the next frame start.
     - serious
     - The status also goes out at a mid-frame open and at a provisional close, with event_line
       giving the frame's virtual start. Its lost field falls only with the rejoin frame (Writer
       status).
     - loss_after_ln, loss_before_ln, loss_mid_ln.
   * - F5
     - A loss declared in the four lines between go and an output frame start is too late for that
       frame, so the first frame shown entirely from the held frame starts up to
       2.82 us + 0.18 ms + 33.33 ms = 33.51 ms after the clock stopped, over one frame time.
     - minor
     - None possible: any prefetch fixes a frame's lines before it starts. Every line fetched after
       the declaration is held content within 2.82 us. Open item (Hold).
     - Not yet written: loss swept over the last lines before an output frame start.
   * - F6
     - Guard and band fields of 8 bits allow 255 + 255 lines, and at 24.75 frames/s the latency
       bound becomes 69.8 ms against 66.67 ms.
     - minor
     - Each field is limited to 0 to 127, so the worst setting gives 58.5 ms (Worst-case latency).
     - max_settings_24_75fps in ``tests/cases/tb/full.list``, not yet run. The reduced raster
       cannot hold it to two frames, because the two fields keep their full-size lines in a
       30-line frame: Tc + max(S, 6 lines) + BAND = 36.4 + 131.8 + 127 = 295 lines against 60.
   * - F7
     - A toggle pulse crossing that cleared its toggle on a source reset made a phantom pulse on the
       destination whenever the toggle had been 1, and a bundle's request toggle did the same.
     - serious
     - Toggles have no reset, only their configuration value, and a transfer in flight is delivered
       after the destination's reset (Crossings and one-sided resets). Done in the shared library.
     - reset_memory, reset_output, reset_control. reset_output_in_flight resets the output domain
       alone while channel 0's writer status is in flight, once at each value of its request
       toggle.
   * - F8
     - With MISO shifted on the detected falling edge of SCK, a bit appears up to 66 ns after that
       edge, later than the host's sampling edge 50 ns after it at 10 MHz.
     - minor
     - MISO shifts on the detected rising edge, which leaves at least 34 ns of setup (Host SPI).
     - Not yet written: SPI host model at 10 MHz checking MISO setup and hold.
   * - F9
     - Missing lines counted only when a later line's number arrives produce all their repeats at
       once. The writer's spare capacity is 1.2 line writes per camera line, so a run of more than
       six missing lines overruns the four-line queue.
     - serious
     - The core declares each missing line in its own time slot (no SAV within 1.5 line periods), so
       a repeat never queues behind another (Line numbering and counts).
     - code_burst: ten consecutive lines of camera 3 with both codes uncorrectable. The input
       queue of channel 3 must never hold more than three lines (it held two), CODE_ERRORS counts
       20 and REPEATED_LINES at least 10 (it counted 11).
   * - F10
     - The latency of a held frame is a 32-bit difference, which wraps after 57.8 s of hold and can
       then report a small latency for a frame minutes old.
     - minor
     - A latency of 2^23 cycles (113 ms) or more saturates and stays saturated while the frame
       repeats. One of the four start times is checked at every output frame start and marked
       unknown once it is more than 2^24 cycles old, by 0.59 s at the latest (Writer status).
     - Not yet written: long hold in the reduced raster with the counter preset near wrap.
   * - F11
     - Cameras released with the memory domain could fill the input queue before the HyperRAM can be
       written: the first access comes 150 us after release and four lines last 178 us.
     - minor
     - The pin sides stay in reset until the power-up wait has ended (Release order).
     - Every testbench case starts from power-up with all cameras running, with the input queue
       check.
   * - F12
     - The plan sizes a four-line queue as six blocks in 2Kx9 pairs. Five blocks as 1Kx18 hold the
       5120 words of 16 bits, and a power-of-two slot stride would need eight.
     - minor
     - Five 1Kx18 blocks per queue with slots at multiples of 1280 words. The budget stays at six
       per queue (Input line queue).
     - Unit budget trace of the synthesis flow.
   * - F13
     - With the output raster free-running and the jam left for later, a line-phase loop leaves the
       output frame at any line offset from the reference, and pulling one frame through the VCXO
       at 50 ppm would take 667 s.
     - serious
     - The frame-position jam of B2 is part of acquisition (Acquisition and reacquisition).
     - Not yet written: acquisition from power-up at several frame offsets.
   * - F14
     - The camera clock constraint of 74.25 MHz is the nominal rate, but a camera may run 1 % fast,
       75.0 MHz, so the capture budget would be checked against a clock period 0.13 ns too long.
     - minor
     - Camera clocks are constrained at 75.0 MHz (Clocks).
     - Every routed build constrains the camera clocks at 75.00 MHz (runs/01-first-full-build to
       runs/08-write-stage-four-seeds). In run 8 the slowest camera clock reaches 128.8 MHz on
       seeds 1 and 3.

Review of the changed specification
-----------------------------------

After the first RTL pass the specification was changed (frames closed at line 719, the rejoin
status with event_line, the reacquisition jam, the guard and band fields of 7 bits and others). The
changed specification was then reviewed independently, by reading and arithmetic only, against the
requirements, in the same way as the plan. Rows R1 to R15 keep its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Rejoin without line-number words: HOLD was cleared only at decide. A rejoin frame announced
       between decide and go leaves HOLD set for one more output frame, 67.0 ms after the return at
       29.7 frames/s.
     - serious
     - The re-check at go works both ways: after a hold decision, a status with lost = 0 seen
       since decide, with the camera still running at go, makes the aligner choose again at go by
       the same rules, and HOLD and LOST clear when that claim is granted (Decision rules,
       Rejoin).
     - loss_after_noln, loss_before_noln, loss_mid_noln measure the rejoin time.
       provisional_close_before_go closes the provisional frame one line after decide, and the
       next output frame must show it without HOLD or LOST.
   * - R2
     - Rejoin without line-number words when the release misses the last active line of a frame:
       the first active line of the next frame is taken as provisional line 0 and the frame is
       closed a frame late, 67.24 ms after the return.
     - serious
     - Once a line with V = 1 has been seen since the release, the next change from V = 1 to V = 0
       is an ordinary frame start (event_line = 0, lost falls with it) (Rejoin). The camera core
       starts a frame this way, and the backward numbering is built.
     - Not yet written: a return within the last active line without line numbers.
   * - R3
     - Reference pulses were judged against the previous accepted pulse. One missing line pulse
       makes every later pulse fail, so HOLDOVER never ends, and from NONE at power-up there is no
       accepted pulse, so none is ever accepted.
     - serious
     - The window re-arms on every detected pulse, and the first pulse after the output reset is the
       point the next one is judged against (Reference qualification and states). Built in the
       genlock unit.
     - Model scenario genlock.scn (reference gap and runt pulse). No RTL case yet: the testbench
       ties the reference inputs low.
   * - R4
     - A memory reset restarts the writer's sequence numbers while the aligner keeps its current
       frame. Every new frame then looks older than the one shown, modulo 256, and the channel shows
       black for 129 frames.
     - serious
     - The aligner takes a status whose seq is neither the known one nor the next as a writer
       restart, drops its stamps and compares the new frames with nothing (Writer, Decision rules).
     - reset_memory.
   * - R5
     - The interface document gave GUARD_LINES and BAND_LINES 8 bits against 7 in the
       specification. At 255 + 255 lines a 24.75 frames/s camera reaches 69.8 ms of latency.
     - serious
     - Both fields are 7 bits: a write keeps the mask 0x007F7F03 and the aligner ignores bit 7
       (interface, Channel registers; Worst-case latency).
     - Not yet written: CH_CONTROL written with all ones and read back.
   * - R6
     - The interface document put HyperRAM data 12 CK cycles after the command against the
       specification's 11, so a memory model written from it shifts every word by one.
     - serious
     - The interface follows the PHY: data from CK cycle 15, counted from the first command clock,
       with the datasheet count marked as assumed (HyperRAM bursts).
     - Every testbench case: the HyperRAM model counts latency from the third command clock.
   * - R7
     - The read rule for a frame being written compared the line index with the number of lines
       written. After a mid-frame rejoin at line 300 the count stays far below the index, so no line
       of the rejoin frame is read until it is closed.
     - minor
     - The rule compares with the last written line: line n is read when n + GUARD_FETCH <=
       last_line (Read engine and line substitution). The RTL already did so.
     - loss_mid_ln.
   * - R8
     - The rejoin figures with line-number words left out the band. The rejoin frame skips the
       partial frame, so rule 2 needs S + BAND: 42.9 ms at 24.75 frames/s and 36.2 ms at 29.7, not
       42.1 and 36.1.
     - minor
     - Figures corrected. With the band on max(S, 30 lines) of C4 and the guard of 10 lines of AP-3
       they are 43.0 ms and 36.8 ms (Rejoin).
     - loss_after_ln, loss_before_ln, loss_mid_ln (rejoin time).
   * - R9
     - The safe-phase margin allowed a guard down to five lines, but with the truncation of Lo a
       guard below seven lines can make a chased frame use substituted lines. The scale factor of
       Lo is 9.9 ppm low, not 9.
     - minor
     - Figures corrected (Safe phase and guard, Writer status). The default guard, first kept at 8
       lines, is 10 lines since AP-3.
     - chase_parked, chase_slow, chase_25fps at the default guard. chase_guard_6 chases a camera
       0.3 % slow through S with a guard of 6 lines: 56 lines are substituted, each as the model
       predicts, and none is read ahead of the writer.
   * - R10
     - The figures given for the clause "or when w = 720" no longer matched the rule they
       explained.
     - minor
     - The clause is replaced by closing a frame as soon as line 719 is written and reading closed
       frames without the guard, and the figures are restated for the old close (Read engine and
       line substitution).
     - chase_parked, chase_slow, chase_25fps (chase gap: the last line is not substituted).
   * - R11
     - The genlock lock time was given as 1.7 s, counted from the peak error. The error envelope
       starts at 1337 cycles, so the loop is within 16 cycles only after 2.0 s. The reset values of
       GENLOCK_CONTROL do not give the specification's gains.
     - minor
     - Lock time corrected to about 2.1 s (PI loop). GENLOCK_CONTROL holds KP, P_SHIFT, KI and
       I_SHIFT and resets to the specification's gains.
     - Not yet written: the testbench ties the reference inputs low.
   * - R12
     - DROPPED_FRAMES, counted through one toggle pulse per dropped frame, undercounts when several
       frames are dropped at once.
     - minor
     - None needed: the host reads the aligner's 32-bit counter by value through the snapshot
       handshake.
     - Not yet written: a register check of DROPPED_FRAMES after a multi-frame drop.
   * - R13
     - The heartbeat divider has no reset, so without an initial value it starts unknown in a
       four-state simulation and never shows a toggle.
     - minor
     - None needed: the divider has a configuration value of 0 in the RTL.
     - ``make fourstate`` counts every channel's heartbeat toggles from the first camera edges and
       requires at least four during the 1.5 us of board reset (it saw 5 or 6, and 694 or 695 in
       the 150 us run). With the divider's configuration value removed the heartbeat never
       toggles and the run fails.
   * - R14
     - The output queue was said to hold line n + 4 more than three lines before it is due. For
       channel B the review found 2.6 lines.
     - minor
     - Restated from the burst periods of the RTL: at least 2.9 lines on either channel (Output line
       queue). LATE is still not expected.
     - Every testbench case: no LATE segment outside a reset (steady).
   * - R15
     - The interface document contradicted the specification on the reacquisition jam, the rejoin
       without line numbers, the sign of the latency slope, codes with F = 1, the timing log
       format, the burst order and the buffer pick example.
     - minor
     - The interface document was rewritten from the RTL and the specification, and lists what
       is not yet built.
     - The port receiver and checker of every case follow it. The timing log and the genlock
       registers are not yet exercised.

Faults found while building the RTL
-----------------------------------

These faults of the plan showed up while the RTL was written, synthesized, packed or simulated. Each
was fixed at the cause, and the specification follows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - DQ and RWDS were planned as SSTL18_I inputs in banks 0 and 1. An SSTL18 input needs a VREF
       ball, and neither bank has one, so the input buffers cannot be configured.
     - serious
     - DQ and RWDS are LVCMOS18. CS#, RESET# and CK stay SSTL18 outputs. The pin check rejects an
       SSTL18 input in a bank without VREF (pin plan).
     - Pin check, case sstl18_input_without_vref.
   * - C2
     - The plan captured DQ with an IDDRX1F on RWDS, but the same pin's I/O logic already holds the
       ODDRX1F that drives DQ on mem_clk, and the I/O logic of a pin takes one clock only, so the two
       cells conflict.
     - serious
     - DQ is sampled by fabric flip-flops beside the pins, on alternating RWDS edges, and two flush
       clocks still end every read (HyperRAM bursts).
     - Packer run of the CI flow (make pack). Every testbench case checks the read data.
   * - C3
     - The shared four-entry gray-pointer FIFO drops words at one word per cycle: its full flag
       counts the words still in flight through the pointer synchronizer, so a read burst of one
       word per RWDS cycle finds it full.
     - serious
     - The PHY has its own eight-entry FIFO with no synchronizer and no full flag on the strobe
       side. The read side takes a word every mem_clk cycle and resynchronizes at every burst
       (HyperRAM bursts).
     - Every testbench case (payload check, steady).
   * - C4
     - The band had no effect for cameras above about 29.75 frames/s, because every phase is at
       least 30 lines and S + BAND stays below that. A 30 frames/s camera whose frame start
       jitters by +-3000 cycles around decide gave 11 drops and 12 repeats in 60 frames.
     - serious
     - A move that skips frames needs phase >= max(S, 30 lines) + BAND, and a move by one frame
       still needs S (Decision rules). The worst latency near 30 frames/s rises to 35.71 ms.
     - jitter_at_decide: a camera at the output rate whose frame start jitters by up to 45 cycles
       either side of decide (the reduced raster's frame is 9000 cycles). Guard 4 and band 1 put
       S + BAND (5 lines) under the 6 lines from decide to the frame start, so only the band on
       max(S, 6 lines) keeps the camera from dropping and repeating in turn. Once settled there is
       no drop and no repeat in 6 output frames. With band 0 it drops and repeats.
   * - C5
     - A memory reset restarted the sequence numbers under the aligner's old frame, the case of R4,
       met in the RTL of the frame store.
     - serious
     - The writer numbers from 1 after a reset, and the aligner resynchronizes on any jump of the
       sequence number (Writer, Decision rules).
     - reset_memory.

Faults found in the routed builds
---------------------------------

The first two full-size place and route runs (``runs/01-first-full-build`` and
``runs/02-resets-and-strobes``) were exploratory runs on one seed. These rows keep what they
showed. The fixes are in the RTL, the constraints or the flow, and each row names the run that
found it and the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - mem_clk reached 97.29 MHz against 100 MHz. The worst path started at the single memory-domain
       reset register and crossed all eight channels' reset nets into the frame store's claim and
       pick logic: 2.33 ns of logic and 7.95 ns of routing.
     - serious
     - Each channel registers its own copy of the memory and output resets, kept apart in
       synthesis, so no reset net spans the die (Clocks and resets, Reset tree).
     - Found in runs/01-first-full-build. In runs/02-resets-and-strobes the reset is off the worst
       path, and mem_clk is limited by E6.
   * - E2
     - Hold miss in camera 2's pin-side reset synchronizer. Its fabric-routed clock arrived 0.70 ns
       later at the capturing stage than at the launching stage in the same tile, and the hop
       missed hold by 0.23 ns, which no clock constraint can recover.
     - serious
     - Every second stage of the synchronizer and the write-hold register after it are clocked on
       the falling edge, so each hop has half a period of margin (Clocks and resets, Reset tree).
     - Found in runs/01-first-full-build. No hold miss in the synchronizer in
       runs/02-resets-and-strobes.
   * - E3
     - out_fwd_clk drives only four ODDRX1F cells, and nextpnr left it on fabric routing, so the
       forwarded port clocks had no bounded skew to out_clk. The global check failed with four of
       the five system clocks on globals.
     - serious
     - DCCA buffers on mem_clk_90 and out_fwd_clk in the RTL, and the global check counts
       DCCA-driven nets as well as promoted ones (Clocks and resets, Global networks).
     - Found in runs/01-first-full-build. The global check passes in runs/02-resets-and-strobes
       with all five system clocks on globals.
   * - E4
     - The eight RWDS strobes had no constraint of their own, and nextpnr timed their capture
       registers at its default of 12 MHz, so the read paths passed against an 83 ns period.
     - serious
     - A 100 MHz FREQUENCY NET constraint on each strobe net. The pin check fails when one is
       missing or wrong (case strobe_frequency_wrong).
     - Found in runs/01-first-full-build. The strobes meet 100 MHz in runs/02-resets-and-strobes.
       Pin check case strobe_frequency_wrong.
   * - E5
     - The static placer stalled: its block RAM overlap stayed at 25.6 % from iteration 3,000, and
       the run was stopped after 35 minutes and 4,900 iterations.
     - minor
     - The flow uses the HeAP placer, which placed the same netlist in 179 s.
     - Found in runs/01-first-full-build. HeAP placed runs/02-resets-and-strobes in 387 s.
   * - E6
     - mem_clk reached 94.06 MHz against 100 MHz. The worst path ran from the camera core's line
       number through the input line queue's frame start, push, close and frame-has-lines logic
       into its announced-complete register: 2.62 ns of logic and 8.01 ns of routing.
     - serious
     - One register stage between the camera core and the frame store in each channel, so the
       code decode and the queue's close logic are in separate cycles (Pin-side capture).
     - Found in runs/02-resets-and-strobes. The path is gone from both seeds of
       runs/03-register-stage, where mem_clk is limited by the claim path instead.
   * - E7
     - Hold miss from an IDDRX1F output of camera 2 to the capture FIFO's LUT-RAM write data. The
       fabric clock skew between the two cells was 1.53 ns, and the hop missed hold by 0.02 ns.
     - serious
     - Every hop from the IDDRX1F outputs into the FIFO's LUT RAM goes from one edge of the camera
       clock to the other, so it has half a period against the skew (Clocks and resets, Global
       networks).
     - Found in runs/02-resets-and-strobes. runs/03-register-stage still missed hold from the FIFO's
       write pointer to its LUT RAM (camera 7, seed 1), so the LUT RAM is written on the falling
       edge. runs/04-falling-edge-fifo has no hold violation on seeds 1 and 3.
   * - E8
     - HyperRAM 1's DQ0 (ball C8) lies across the unbonded columns from its RWDS ball. Its strobe
       arrived 0.1 to 0.7 ns later than at the memory's other bits in the four routes of
       ``runs/05-release-four-seeds``, and seed 4 missed hold on it by 0.062 ns with 2.904 ns of
       setup margin.
     - serious
     - Its DELAYG is set to 20 steps (0.5 ns), a parameter of tbc_top (Pin-side capture).
     - Found in runs/05-release-four-seeds. Capture budget of runs 6 and 7: the bit is positive on
       every seed that was checked.

   * - E9
     - mem_clk missed on three of four seeds (90.84 to 99.17 MHz): the input queue's frame logic
       behind the line-number carry chains, and the camera core's log-record logic, both with 7 to 9
       ns of routing.
     - serious
     - The register stage computes the line-number compares a cycle early; the core keeps flags for
       its wide compares and loads its log record every cycle.
     - Found in runs/06-loss-rules-four-seeds; runs/07-timing-stage-four-seeds.
   * - E10
     - Hold miss on HyperRAM 7's fabric-routed strobe, from the read FIFO's binary pointer to its gray
       copy on the same edge, with 0.83 ns of skew between neighbouring tiles.
     - serious
     - The gray pointer moves on the writing edge and the binary address follows on the other edge
       (Clocks and resets, crossings).
     - Found in runs/06-loss-rules-four-seeds; no strobe hold miss in runs 7 and 8.
   * - E11
     - The capture budget crashed inside nextpnr on every routed build after its shared netlist module
       was split out, because nextpnr's Python did not find the module; the self-test reads
       pre-computed delays and never ran that path.
     - serious
     - flow/ is put on nextpnr's Python path.
     - runs/06-loss-rules-four-seeds (rerun of the check), runs 7 and 8.
   * - E12
     - mem_clk missed at 94.53 MHz on a path from a channel's lost register through the queue's store
       enable to a block RAM write enable (9.27 ns of routing).
     - serious
     - The queue registers its block RAM writes.
     - Found in runs/07-timing-stage-four-seeds; runs/08-write-stage-four-seeds.
   * - E13
     - Hold misses in the camera FIFO on the fabric-routed camera clock: the read-pointer
       synchronizer's direct hop (run 7, 0.87 ns of skew), then the write pointer into the falling-edge
       write slot register (run 8, 0.98 ns of skew).
     - serious
     - The synchronizer's second stage takes the falling edge. The write-slot hop is open: every
       same-edge hop in a fabric-clocked domain needs the same treatment.
     - runs/07-timing-stage-four-seeds, runs/08-write-stage-four-seeds.

Faults found by the top-level testbench
---------------------------------------

These faults showed up when the testbench cases of ``tb/README.rst`` ran against the RTL with the
reference model as scoreboard. Each was fixed at the cause, and the specification follows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - A soft reset held the capture but did not raise lost. The frame being written stayed open,
       and after the release lines 16 to 23 of the reduced raster repeated line 15 without
       SUBSTITUTED.
     - serious
     - A soft reset (and CH_CONTROL.ENABLE = 0) is a loss: PARTIAL close, hold, rejoin at the
       release (Resets of one domain).
     - reset_camera, soft_reset_isolation.
   * - T2
     - A raster restarted without blanking gave no frame start, so the restarted frame's later lines
       went into the old frame and one output frame showed lines of two camera frames without flags.
       A camera restarting twice gave no frame start for 2.1 frames, and its mixed frame repeated at
       21,235 cycles of latency against 18,000.
     - serious
     - With LN_ENABLE set, a line numbered as the first active line that follows active lines starts
       a new frame (Line numbering and counts).
     - restart_no_blanking.
   * - T3
     - After an output reset, the first status stamped the writer's frame while rule 3 claimed an
       older complete frame whose start was unknown, so the first frame showed a camera frame
       without HOLD and with the saturated latency 8,388,607.
     - serious
     - Rules 2 and 3 claim only frames with a known start time, rule 4 claims hold when cur is not
       valid, and a status within 16 cycles of the release takes no stamp (Decision rules, Writer
       status).
     - reset_output.
   * - T4
     - After a rejoin with line numbers the first decide found the rejoined frame outside the band
       and repeated the held frame by rule 4 with REPEAT only, so the held frame's age (26,833
       cycles) was judged against the two-frame latency bound.
     - serious
     - A repeat or refused claim of a frame shown with HOLD keeps HOLD (Decision rules).
     - loss_after_ln.
   * - T5
     - The rejoin without line-number words waited for the next camera frame start: 69.0 ms at
       29.7 frames/s and 81.7 ms at 24.75 frames/s against 66.67 ms.
     - serious
     - Provisional numbering with line_offset and a hold claim that follows the newest complete
       frame (Rejoin). 65.9 ms and 72.4 ms remain, the second an open item.
     - loss_after_noln, loss_mid_noln, loss_before_noln.
   * - T6
     - A provisionally numbered frame ended at the EAV of the first blanking line, so its start time
       and latency report were 158 to 180 cycles high.
     - minor
     - The frame ends at the first code after that EAV, 720 line periods after line 0 (Rejoin).
     - loss_after_noln (latency report).

Faults found by the cases of the open rows
------------------------------------------

The cases written for the open rows above found these faults, rows K1 to K4. Each case stays in
``tests/cases/tb/ci.list`` as a listed miss until its row is fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - K1
     - Cameras stopped in vertical blanking at their own phases: where the loss is declared between
       decide and go, the RTL flags the next frame HOLD and LOST as the check at go requires and
       the model predicts no flag; where the rejoined camera opens a whole frame between decide and
       go, the RTL runs the choice again and clears both flags, and the model keeps them. Six
       frames of channels 1 to 4 differ, in the flags only.
     - minor
     - None yet. The same situations agree in return_in_blanking and provisional_close_before_go,
       so the model's cause is not found.
     - capture_stops_unaligned (listed miss).
   * - K2
     - After the VCXO stops for 91 us in mid-frame, the first output frame after the release sends
       lines 12 to 23 of the frame claimed before the reset without LATE, 247 to 293 us after the
       camera sent them (the bound is 242.4 us). The specification sends every segment of that
       frame LATE, and the lines queued before the reset are older than two frames.
     - minor
     - Every queued line carries the level of the go that fetched it, and the output side drops
       lines of another go (row D3).
     - reset_output_long, reset_output_active.
   * - K3
     - A provisionally numbered frame of 26 active lines, rejoined at stored line 12, reports a
       latency of 12,643 cycles in the RTL and 14,472 in the model.
     - minor
     - None yet, cause not found. The same case shows the placement of the lines of a short and a
       long provisional frame (Rejoin), which the checker does not follow.
     - provisional_short_long (listed miss).
   * - K4
     - A frame rejoined at stored line 16 at 25 frames/s reports 13,927 cycles, the model 13,912.
       The line period (484.75 mem_clk cycles) is measured as 484 or 485, and event_line x Lo
       then moves by about 16 cycles, but the model lists the latency of one value only. A run of
       loss_causes_overlap with its planted fault showed the same 16 cycles at 30 frames/s.
     - minor
     - None yet. The model must list the latency of both measured line periods.
     - loss_mid_ln_25fps (listed miss).

Review of the loss, restart and rejoin change
---------------------------------------------

After the rows T1 to T6, the changed rules (soft reset as a loss, the restart without blanking, the
provisional rejoin and the aligner's HOLD rules) were reviewed again by reading and arithmetic
against the requirements, with the full-size raster. Rows V1 to V15 are that review's faults. The
specification was changed for each, and the RTL and model followed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - V1
     - A one-bit error that turns a line-number word into index 0 split a frame: 464 output lines
       repeated line 255 without a flag, and lines 1 to 256 of the next frame came from a buffer's
       old contents under the new seq.
     - serious
     - A restart needs the line's CRC words, which cover the LN words, to match (Line numbering and
       counts).
     - restart_no_blanking (confirmed restart), restart_bad_crc (a bad CRC on a restart line, and
       a bit error that makes a line read as line 0).
   * - V2
     - A provisional frame whose frame end was lost closed as PARTIAL and kept its seq, so the next
       frame's seq skipped one and looked like a writer restart to the aligner (rejoin up to 122 ms).
     - serious
     - Such a frame is freed and the next frame takes its seq (Writer status, Rejoin). RTL assertion
       on consecutive status seqs.
     - loss_after_noln, loss_mid_noln, loss_before_noln (assertion in every case). A lost frame end
       cannot be produced: the first good code of any later blanking line ends the frame
       (provisional_end_lost shows it one line late). provisional_loss stops the camera again four
       lines into its provisional frame: LOSSES counts two, and the seq assertion and the model
       follow the freed frame's seq.
   * - V3
     - CH_CONTROL.ENABLE = 0 counted as a loss but the aligner "claims nothing and repeats", two
       outcomes for one decide, and a saturated latency without HOLD.
     - serious
     - ENABLE = 0 comes ahead of rules 1 to 4 and repeats as rule 4 does, keeping HOLD (Decision
       rules). RTL assertion: no claim while ENABLE is low.
     - enable_off, and model unit tests.
   * - V4
     - A hold claim that follows a newly completed frame mid-frame had three conflicting rules for
       SUBSTITUTED, src_seq, SHOWN_SEQ and the drop count.
     - serious
     - Only a provisional close moves a hold claim. Lines carry their own buffer's src_seq, neither
       frame's lines are flagged, and flags, SHOWN_SEQ and latency stay those of the frame claimed at
       go (Claim and grant).
     - loss_after_noln, loss_mid_noln, loss_before_noln.
   * - V5
     - The interface still described the old rejoin without line numbers and named CH_STATUS.LOST.
     - minor
     - Rewritten (interface, camera loss and soft reset).
     - Reading only.
   * - V6
     - A provisional frame whose first counted line was lost left memory line 0 unwritten but inside
       the frame.
     - minor
     - first_line starts at the first line written (Rejoin).
     - provisional_first_line_lost, and model unit test rejoin_unwritten_first_line.
   * - V7
     - The start-time statements for a provisional frame were wrong or missing (early by up to 990 or
       1,650 cycles for 720 lines or more, 120 lines early for 600 lines).
     - minor
     - Stated (Rejoin).
     - Reading only.
   * - V8
     - A loss status in vertical blanking had no defined seq, and the rejoin frame could take the
       same seq and never be stamped.
     - minor
     - The loss status carries the last announced seq (Writer status). RTL assertion.
     - Every testbench case (assertion).
   * - V9
     - The 16-cycle no-stamp window had no defined cycle 1 and no derivation.
     - minor
     - Cycle 1 is the first with the channel's own reset low; simulated arrivals given (Writer
       status). RTL assertion on the boundary.
     - reset_output.
   * - V10
     - The hold claim followed any complete close, so a short frame cut by a restart could replace a
       good held frame.
     - minor
     - Only a provisional close moves a hold claim (Claim and grant).
     - restart_no_blanking.
   * - V11
     - "Never shown without HOLD while the latency is unknown" did not hold for ENABLE = 0, a camera
       without codes, or evicted stamps.
     - minor
     - Every frame with a saturated latency is flagged HOLD (Decision rules). RTL assertion.
     - Model unit test latency_saturates. enable_off_saturates in ``tests/cases/tb/full.list``
       (four output frames of ENABLE = 0 at full size, 932 in the reduced raster), not yet run.
   * - V12
     - Rule 2 with cur not valid had no defined test or drop count (199 drops after a memory reset).
     - minor
     - Rule 2 tests S and counts no drops, and cur stays not valid until a grant (Decision rules).
       RTL assertion: no DROP or REPEAT against an invalid cur.
     - reset_memory.
   * - V13
     - Overlapping loss causes (clock, CH_RESET, ENABLE = 0) had no defined count or release.
     - minor
     - The loss is the OR of the causes, counted once, released 64 toggles after all clear
       (interface, soft reset).
     - loss_causes_overlap: ENABLE = 0, a clock stop and a soft reset overlap. LOSSES counts one,
       REJOIN stays clear while the soft reset holds after the clock has returned and 2 us after
       the soft reset clears, and is set 20 us after.
   * - V14
     - The missing-line timer could run on a stale line period right after a release.
     - minor
     - No missing line before the line period is measured again after a release (Line numbering and
       counts).
     - loss_after_noln and the other loss cases.
   * - V15
     - The follow of a hold claim and the provisional buffer change the buffer-ownership protocol,
       but the Murphi models were not extended.
     - minor
     - Not done in this release; listed as a known issue.
     - None.

Findings of the protocol models
-------------------------------

The buffer ownership protocol and the aligner's decision pipeline were model-checked in Murphi
before their final RTL. ``doc/protocol_models.rst`` gives each counterexample in full. Each model
now passes with the fixes below, and each fix has a copy of the model with the old rule under
``tests/cases/murphi/``, which the self-test of ``scripts/run_models.sh`` requires to fail. The
directed testbench cases named here are listed in ``doc/protocol_models.rst``, and those written
are in ``tb/cases_ownership.svh`` and the CI case list.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - BO-1
     - After a loss and rejoin, a frame closes without its line 0. The next frame is claimed while
       written, its line 0 is not yet passed, and it is substituted from the frame without line
       0, so the read engine fetches a line that was never written.
     - serious
     - A substituted line is read from the substitute only if it holds that line, its last line
       serves the tail of a complete substitute, and any other line is black (Read engine and
       line substitution). In the RTL.
     - buffer_ownership.m in ``make model``, self-test copy
       buffer_ownership_substitute_missing_line. Case substitute_missing_line (written, a listed
       miss on the line cut by the first stop).
   * - BO-2
     - A line of the claimed frame is being substituted from the older complete frame when the
       next frame start closes a newer one. The older frame is no longer the newest complete one,
       and the writer picks it and writes it under the fetch.
     - serious
     - The pick waits while a line fetch from its candidate is in flight (Writer). In the RTL.
     - buffer_ownership.m, self-test copy buffer_ownership_pick_ignores_fetch. Case
       pick_during_substitute_fetch not written; the RTL assertion on a pick under a line fetch
       runs in every case.
   * - BO-3
     - The claimed frame is itself the newest complete frame and lacks line 0, which comes from
       the older complete frame. After a loss and rejoin the pick, which spares only the claimed
       frame and the newest complete one, takes that older frame, the substitution source.
     - serious
     - The pick also spares the newest complete frame other than the claimed one, so the wait of
       BO-2 lasts one fetch at most (Writer). In the RTL.
     - buffer_ownership.m, self-test copy buffer_ownership_pick_keeps_newest_complete. Case
       substitute_missing_line (written) reaches the pick that spares the substitution source;
       claimed_newest_complete_substitution not written.
   * - BO-4
     - A frame claimed while written is cut by a loss right at the decision. The re-check at go
       claims a hold, which is granted the frame before it, one older than the frame claimed.
     - minor
     - None needed: a hold shows the last good frame, and a frame cut by a loss is not one. The
       frame is flagged HOLD, and this is the one case in which the output goes back in sequence.
     - buffer_ownership.m, self-test copy buffer_ownership_hold_in_order. Case
       loss_during_read_chase (written), which reads HOLD, LOST and SHOWN_SEQ back; its model
       agreement is a listed miss, because the model does not forecast again after a stop
       between decide and go.
   * - BO-5
     - With no limit on a frame's age, a camera that drops out in every frame never completes a
       frame, the held frame ages without bound, and after 128 frames the modulo-256 compare
       inverts.
     - serious
     - A frame 64 or more sequence numbers behind the newest is stale: free for the pick, never
       matched by a claim or used as substitute, and freed once unclaimed and not being read. The
       aligner treats a shown frame 64 or more behind W as not valid (Writer, Decision rules). In
       the RTL.
     - buffer_ownership.m, self-test copy buffer_ownership_no_stale_limit. Case flapping_camera
       not written (200 output frames); model unit tests only.
   * - AP-1
     - The camera is lost before the decision, the rejoin status arrives as the decision takes its
       copy of the status, and the camera is lost again before go. A re-check that compares lost
       at go with lost at the decision sees no change, and the frame is shown as a normal frame
       while the camera is lost.
     - serious
     - The re-check claims a hold when the decision's own claim was not a hold and the camera is
       lost at go. The RTL does this by claiming a hold for any loss seen since decide, the
       decide cycle included, which also holds for one frame a camera that is back by go
       (Decision rules).
     - aligner_pipeline.m, self-test copy aligner_pipeline_recheck_against_decide_flag. Case
       loss_rejoin_loss_at_decision (written, HOLD and LOST read back; model agreement a listed
       miss as for BO-4).
   * - AP-2
     - A camera frame start falls on the decision. Its status arrives after the compare has
       judged the previous frame, and the last step reads the status again and claims the frame
       that has just started, which the writer has not passed.
     - serious
     - The decision takes one copy of the status in its first cycle and works only on that copy
       (Decision rules). In the RTL.
     - aligner_pipeline.m, self-test copy aligner_pipeline_choose_reads_live_status. Case
       frame_start_at_decision (written).
   * - AP-3
     - A camera at the output rate parked at S with GUARD_LINES = 8: line 3 is fetched after go
       before line 4 is in memory, so it is substituted in every frame. At full size the top of
       the frame needs a phase of 8.13 lines.
     - minor
     - GUARD_LINES resets to 10 (CH_CONTROL reset 0x00100A03). The 25 frames/s worst latency rises
       by 0.09 ms to 48.33 ms (Safe phase and guard, Worst-case latency). In the RTL.
     - aligner_pipeline.m, self-test copy aligner_pipeline_guard_lines_8. Case phase_at_guard
       (written).
   * - PR-1
     - A camera without line numbers rejoins in mid-frame. The input queue closes its provisional
       frame with the last line still to write and announces it at once, and a re-run at go
       claims it by number before the writer has closed it, so the claim is granted a buffer
       whose lines have no place yet. The same status could name it as the newest complete frame
       up to one line write before the table.
     - serious
     - Every status is held from the queue's close until the table holds the frame as COMPLETE
       (Writer status, Rejoin). In the RTL, with an assertion that no status names a provisional
       frame complete.
     - provisional_rejoin.m, self-test copy provisional_rejoin_status_before_table. Cases
       provisional_end_lost and provisional_first_line_lost run the path; no case aims a claim
       at the window.
   * - PR-2
     - A provisional frame whose last active line lost its SAV was placed from its last written
       line, one line low, so every line showed at the place of the line after it.
     - serious
     - The frame is placed by the lines the core counted, and the missing last line is read as
       the tail of a short frame (Rejoin). In the RTL and the model.
     - provisional_rejoin.m, self-test copy provisional_rejoin_place_from_last_written. The
       testbench case of this rule is not part of this change.
   * - PR-3
     - After a hold claim has followed a provisional frame, a refused claim or a repeat keeps the
       claim on that frame while the aligner repeats the frame it had. The output frame carries
       the old SHOWN_SEQ, REPEAT and latency and shows the newer frame's lines.
     - minor
     - None in this release: the claim still protects every buffer read, and the next granted
       claim ends it. README known issue.
     - Found by an assertion in the first version of the provisional model, which was then
       removed. No case.

Review of the genlock, loss and host changes
--------------------------------------------

The changed specification, with the genlock gains, the line-level hold and rejoin limits, the host
timing and the falling-edge capture FIFO, was reviewed again independently, by reading and
arithmetic only. Rows S1 to S3 are its serious findings, M1 to M6 its minor ones and N1 to N6 the
smaller figure errors.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Capture FIFO: the write pointer steps on the rising camera clock edge and the word lands in
       the slot behind it on the next falling edge, 6.7 ns later at 75 MHz, plus up to 1.53 ns of
       fabric clock skew. With the pointer at the first synchronizer stage 1 ns after the edge,
       the reader's register samples 21 ns after it, so the write-to-register path has about
       12.8 ns. The crossing check allowed two mem_clk periods (20 ns), and a 15 ns routed path
       that returns the old word passed.
     - serious
     - The crossing check bounds the LUT-RAM write to the reader's register of every gray-pointer
       FIFO at two read periods less the falling-edge offset and the fabric clock skew, 11.80 ns
       for the capture FIFO, and fails a LUT-RAM read with no such pointer (``doc/clocks_resets.rst``,
       LUT-RAM reads). The skew is the largest seen, not a device bound.
     - ``scripts/test_routed_checks.sh``: lut_ram_read_slow (15.0 ns against 11.80 ns),
       lut_ram_other_clock and lut_ram_read_falling fail as planted. Run 10, seed 1: worst margin
       6.80 ns. Seeds 1 to 4 of commit 83d0265: 7.20, 6.67, 7.26 and 7.43 ns.
   * - S2
     - Genlock: with I_SHIFT = 19 the integrator clamp is +-2^34, so acc needs 35 bits, but the
       specification gives a 32-bit acc. At 40 ppm the integral must hold 26,144 codes
       (acc = 1.37 x 10^10 against 2^31 = 2.15 x 10^9). A 32-bit acc caps the integral term at
       4,096 codes, leaving a steady error of (26,144 - 4,096) x 4 / 157 = 562 cycles, never
       LOCKED. At 25 ppm the error is still 312 cycles.
     - serious
     - The RTL holds acc in 48 bits, so the clamp of any I_SHIFT up to its field's 31 fits
       (Genlock, commit 7b09f68).
     - None. Only a long RTL run at a pulled VCXO would show it.
   * - S3
     - A 24.75 frames/s camera returns without line numbers. Its lines reach the port from 40.3 ms,
       but every header and CH_STATUS carries HOLD and LOST, with SHOWN_SEQ = H, until 72.4 ms,
       5.7 ms past two frames, while the open items called the limits met.
     - serious
     - The whole-frame figures stay an open item beside the line-level limits, with their figures
       (Open items, commit 2021053).
     - loss_before_ln and loss_before_noln stay listed misses.
   * - M1
     - The reduced-raster P leaves the 30-line term undefined. Scaled to 30 x OUT_LINE_CLOCKS,
       P = 30 + BAND, and with BAND_LINES 1 case 1 is 11.4 + 31 + 30 = 72.4 lines and case 3
       3.4 + 31 + 31 + 0.3 = 65.7 lines, over the 60-line limit. With the reset band of 16 a CI
       case near the worst phase fails (60.7 and 67.4 lines).
     - minor
     - T_next, rule 2 and the latency bound write the term as (OUT_TOTAL_LINES - ACTIVE_LINES) x
       OUT_LINE_CLOCKS, 6 lines in the reduced raster, as the aligner computes it. Hold and rejoin
       limits gives the reduced P and the 25 frames/s latency bound at the reset band, 66.5 lines
       against 60 (commit 22b056c). A case that places a return near the worst phase sets
       BAND_LINES 1.
     - rejoin_25fps sets BAND_LINES 1; the other loss cases keep the reset band.
   * - M2
     - The loss side still carried the "Output enable acts at once" open item, which the merged
       OUTPUT_ENABLE change had removed.
     - minor
     - The row is not in the specification (removed in d96e2d6, kept out in commit 2021053).
     - None, a document row.
   * - M3
     - STATUS.REF_STATE goes stale while the output PLL is unlocked, because an output domain in
       reset starts no transfer. With the PLL unlocked for 1 ms while LOCKED, GENLOCK_STATUS reads 0
       and REF_STATE reads 2 for the whole 1 ms.
     - minor
     - None in this release, because it needs an RTL change: the control side is to force
       REF_STATE to 0 while OUT_LOCKED is 0. README known issue.
     - No case.
   * - M4
     - The frame-count check fails when cur goes stale. Frame 40 is held while 41 to 105 close
       PARTIAL, 40 turns stale when 104 opens and 106 is claimed with cur not valid: SHOWN_SEQ
       moves by 66, DROPPED_FRAMES by 0, and the check finds 1 against 66.
     - minor
     - A claim after a stale cur is listed as an exception to the check, with this example
       (Frame counts).
     - No case holds a frame for 64 camera frames.
   * - M5
     - The argument that a lost last SAV is never declared missing measured 1.39 line periods to
       the EAV of the first blanking line, while the provisional frame closes at the next code,
       2.0 periods (8,888 cycles) after the last SAV, later than the 1.5-period timeout (6,666
       cycles).
     - minor
     - The specification states that the V = 1 EAV disarms the timeout, as the RTL does
       (camera_core clears missing_armed at frame_finish), so the example stands (Rejoin).
     - provisional_last_line_lost.
   * - M6
     - MISO was said to be 0 through the dummy byte, but the first data bit goes out at the last
       rising edge of the dummy byte. After 0xFFF is written to M01, a read of M01 drives MISO to 1
       40 to 75 ns after the rising SCK edge of cycle 31. spi_miso also has a tristate buffer that
       the pin tables did not show.
     - minor
     - ``doc/interface.rst`` and the specification give MISO in the dummy byte and the tristate
       buffer. The pin plan's Dir column stays out, as the netlist declares the port, and its
       settings table names the buffer.
     - No case checks MISO inside the dummy byte.
   * - N1
     - With KP = 255 the loop decays at 28.6 s^-1 (poles at -28.6 and -0.35), not at most
       14.4 s^-1: 289 CI frames, not 570. The conclusion holds.
     - minor
     - 28.6 s^-1 and 289 CI frames (Genlock, commit 7b09f68).
     - None, a figure.
   * - N2
     - The interface gave the counter scan as 75 cycles (1.5 us), the new host section as 73
       cycles (1.46 us).
     - minor
     - 73 cycles (1.46 us) in ``doc/interface.rst`` and the specification: 72 visits and at most
       one host read per round. The comment in host_counters.sv still says about 75 cycles.
     - None, a figure.
   * - N3
     - latency_read is reported finishing 73.8 us after the frame start, but the read sequence
       alone is quoted at 74.0 us.
     - minor
     - The read sequence is 73.8 us with tCSS and tCSH of every transaction and tCSW only between
       them, which agrees with the case (Host SPI, registers, counters and interrupts).
     - latency_read, a figure.
   * - N4
     - OUTPUT_ENABLE was said to show from byte offset 4, but the last EAV byte of line 0, at
       offset 3, already differs (B6 against 9D).
     - minor
     - Byte offset 3 (Output enable).
     - None, a figure.
   * - N5
     - The held-lines bound is 32.18 ms, not 32.15 ms, when the loss is declared while a
       provisional status is held (up to 30.8 us more). Still under 33.33 ms.
     - minor
     - 32.18 ms with its arithmetic (Hold and rejoin limits, Open items, README).
     - None, a figure.
   * - N6
     - A held frame H whose first lines are missing (opened at line 300) shows lines 0 to 299 from
       an older frame, not from H.
     - minor
     - The held-lines rule names the substitute for a line that H lacks (Hold and rejoin limits).
     - The testbench's held-line check was not reviewed for it.

Review of the reset, latency and loss-after-go changes
------------------------------------------------------

Five faults of the routed design led to the changes below (rows D1 to D5). The changed
specification, clock plan and interface sections were then reviewed independently, by working
cases through them without the RTL. Rows R1 to R9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - A board reset or memory PLL lock loss during bursts: RESET# fell at the first mem_clk edge of
       the reset while each PHY took the reset one edge later, so CS# fell at or one edge after the
       edge at which RESET# fell.
     - serious
     - RESET# falls on the fourth edge, after every CS# is high (Resets of one domain).
     - reset_board_bursts, pll_lock
   * - D2
     - A camera frame opened in mid-frame before the output release, or with a virtual start before
       the previous stamp, reported its latency clamped to that bound, up to 8.7 CI lines short.
     - serious
     - The latency takes the virtual start t_V, the decisions keep t_W (Writer status).
     - latency_mid_frame
   * - D3
     - An output reset in active video: the first output frame after it sent lines 2 to 23 fetched
       before the reset, without LATE.
     - serious
     - Every queued line carries the level of its go, and lines of another go are dropped (Output
       line queue).
     - reset_output_active, reset_output_long
   * - D4
     - A loss after go that is over by the next decide: rule 4 repeated the frame that the loss cut,
       129.7 us after the stop, without HOLD.
     - serious
     - Rule 1 also holds on a loss seen after go while a valid cur is shown (Decision rules).
     - short_loss_after_go
   * - D5
     - The HyperRAM command and write path and the output ports had no timing budget and no check
       of the routed design.
     - serious
     - Write timing and Port timing budgets in ``doc/interface.rst``, checked by
       ``flow/launch_budget.py`` in ``flow/pnr.sh``.
     - routed-test (planted faults), run 13
   * - R1
     - t_W = max(t_V, previous stamp) read as an unsigned or signed maximum locks on a wrapped t_V
       for 57.8 s (or 28.9 s), so every W passes S.
     - serious
     - A wording fault only: the design limits the offset by arrival - previous stamp modulo 2^32,
       and only while that is below 2^26. The specification now gives that form.
     - None, a wording fix.
   * - R2
     - "The check at go clears the losses that it has answered" read as clearing only those it
       acted on holds the channel at every decide after a long loss.
     - medium
     - The flag is cleared at decide, at a re-run and at every check at go (Decision rules).
     - short_loss_after_go, loss_sweep
   * - R3
     - The interface defined LOST as lost at decide or at the re-check, which misses a loss after go
       that is over by decide; HOLD missed the memory reset.
     - medium
     - Both header flag rows follow the rules.
     - short_loss_after_go
   * - R4
     - "From the return until 2F after it" fails a design that is right when a short loss returns
       before F after the stop: lines of the cut frame still leave then.
     - medium
     - The window starts at F after the stop or the return, whichever is later, as the testbench's
       held-line check already did (Hold and rejoin limits).
     - None, a wording fix.
   * - R5
     - ENABLE cleared just before decide: the first check at go might claim hold after a repeat.
     - minor
     - The design arms the first check only when ENABLE was 1 at decide; now written down.
     - None.
   * - R6
     - A memory reset when W is 0 or 1 is not seen as a writer restart, because the writers number
       from 1 again and the seq can follow on.
     - minor
     - None in this change, which adds no feature. README known issue.
     - No case.
   * - R7
     - The table of outputs in reset is not true in the first three mem_clk edges of a memory
       reset.
     - minor
     - The interface says that the memory rows hold from the fourth edge.
     - reset_board_bursts
   * - R8
     - A formatter request in the 4 out_clk cycles before a memory reset reaches the output side can
       still be granted a line fetched before the reset.
     - minor
     - Written down; such a line is valid data of the frame being sent.
     - None.
   * - R9
     - The interface promised the virtual start to a few cycles, but Lo is rounded down, so a
       frame opened at stored line n can report up to n cycles short.
     - minor
     - The interface states the tolerance (Latency).
     - latency_mid_frame

Review of the loss-after-go rule change
---------------------------------------

A loss seen after go and over by the next decide held at that decide ahead of rules 2 and 3, so
the first frame opened after the return was held off one output frame (row D6). The rule moved to
rule 4. The changed Decision rules, with the writer, claim, hold and rejoin sections around them,
were then reviewed independently by working cases through them without the RTL. Rows G1 to G8 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D6
     - A 30 frames/s camera with line-number words, lost after go in the vertical blanking after
       cur ended and back before the next decide: W = cur + 1 above S was not claimed, cur was held
       with HOLD, REPEAT and LOST, and W was never shown. The first frame without HOLD and LOST
       started 53.0 CI lines after the return against Case 1's 52.4. A loss that cut cur gave 59
       lines, and at full size 66.8 ms.
     - serious
     - The loss after go holds by rule 4, only where rules 2 and 3 claim nothing (Decision rules).
     - rejoin_after_go, short_loss_after_go, aligner pipeline model (three assertions, three
       broken copies)
   * - G1
     - A re-run at go that finds only a repeat after a hold decision: the text left open whether
       HOLD, LOST and the decision's grant stand.
     - minor
     - A wording fault only. A re-run that claims nothing, or whose claim is refused, leaves the
       decision's claim, grant, flags and counts; cur in a re-run is the frame shown now.
     - None, a wording fix.
   * - G2
     - Read with decide 6 lines before the frame start at full size, T_next = t_d + 30 lines lies
       24 lines after the frame start, and S would not keep the reader behind the writer.
     - none
     - Not a fault: decide is at line 720, 30 lines before the frame start at both rasters
       (Output raster). The Decision rules now say that T_next is the next frame start.
     - None, a wording fix.
   * - G3
     - After a memory reset with no COMPLETE buffer, a hold claim is refused. The text said that a
       refused claim keeps HOLD as a repeat does, which would leave the cut frame without HOLD.
     - minor
     - A wording fault only: a refused hold claim is flagged HOLD, and a refused claim of W or C
       keeps HOLD as a repeat does.
     - None, a wording fix.
   * - G4
     - With ENABLE = 0, the repeated frame's missing lines come from the newest complete frame,
       which keeps advancing, so a frozen channel can carry lines sent after the ENABLE write.
     - medium
     - None in this change, which adds no feature. README known issue.
     - No case.
   * - G5
     - A camera that stops briefly after every go, cutting each frame near its end and back by the
       next decide, is claimed by rule 2 every frame: no header carries LOST or HOLD, and the cut
       lines are flagged SUBSTITUTED only. The LOST row also named a loss with no valid cur.
     - medium
     - LOST marks a loss that makes the frame held, so a frame opened after the return is shown
       without it; losses are counted in LOSSES and raise CH_LOST. The LOST row now names a frame
       shown. README known issue.
     - rejoin_after_go
   * - G6
     - A memory reset while W is 255 or 0 gives a loss status with seq W + 1 or W, so no writer
       restart is seen (as row R6, which names W = 0 or 1 when the loss status is overtaken).
     - medium
     - None in this change. The README known issue names 255, 0 and 1.
     - No case.
   * - G7
     - The loss flag is cleared at a go after a decision with ENABLE = 0, where the check does not
       run, so a loss between that decide and go reaches no rule.
     - minor
     - Written down (Decision rules); the design is unchanged.
     - None.
   * - G8
     - Wording left from the old rule: the Hold section's hold one frame later, the held-lines
       argument for every frame after the declaration, the rejoin's skipped seq and HOLD clearing
       with the rejoined frame.
     - minor
     - Each sentence now names the case of a loss over by the next decide.
     - None, a wording fix.
