# rotuman-tbc

Production FPGA image of an eight-channel analog-HD time-base corrector and
frame synchronizer on a Lattice LFE5U-85F, speed grade 7, CABGA554. Eight
720p cameras arrive as 8-bit 4:2:2 DDR streams on their own clocks. Each is
written line-locked into its own 64 Mbit HyperRAM, conformed to 720 lines,
held on the house reference by dropping or repeating whole frames, colour
corrected, and sent on one genlocked output clock, two channels per port,
as channel-tagged lines. A host controls the image over SPI.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Behaviour of every unit, with the derived rates, sizes, phases, latencies and timelines, and its open items |
| doc/interface.rst | Pins, camera stream, output line format, SPI protocol and register map |
| doc/pin_plan.rst | Ball and bank plan (the LPF follows it, and the pin check compares the two) |
| doc/clocks_resets.rst | Clocks, PLL settings, clock crossings, reset tree |
| doc/design_review.rst | Review findings, their fixes and the tests that cover them |
| doc/protocol_models.rst | Murphi models of buffer ownership and the aligner pipeline |
| tb/README.rst | The top-level testbench, its checks and cases |
| model/README.rst | The bit-exact model and its testbench adapter |
| runs/ | Records of the place-and-route runs, each with its commit and placement picture |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the image (lib, host, camera, store, output, genlock, top) |
| sim/ecp5/ | The project's simulation models of the ECP5 primitives it instantiates |
| tb/ | Top-level testbench for Verilator, with the model as scoreboard |
| model/ | Bit-exact C++ model of one channel and of the genlock loop |
| formal/murphi/ | Protocol models |
| constraints/ | LPF |
| flow/ | Synthesis, place-and-route, netlist and four-state runs, report scripts |
| scripts/ | Checks (pins, listed misses, planted faults, coverage, protocol models) |
| tests/ | Test inputs written for this project, the model's unit tests and the listed misses |

## Build and test

The test command that `.ci/run` calls is

    make ci

It runs nine gates side by side: lint of the whole RTL; the pin check with its
planted bad cases; the flow settings check and the listed-miss gate's planted
runs; the routed-check self-tests; the model's unit tests; synthesis of the
whole design (`synth_ecp5` with `read_slang`), the per-unit LUT, block RAM and
multiplier trace against the budget, and the nextpnr-ecp5 packer with the
global-clock check; the 28 reduced-raster testbench cases with the model as
scoreboard, judged against `tests/known_misses.txt`; the four-state reset run
in Icarus with its planted fault; and six planted RTL, pin and flow faults,
global-clock check; the 31 reduced-raster testbench cases with the model as
scoreboard, judged against `tests/known_misses.txt`; the four-state reset run
in Icarus with its planted fault; and seven planted RTL, pin and flow faults,
each of which must be caught.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis and per-unit budget (build/synth/) |
| `make pack` | nextpnr packer and global-clock check |
| `make pnr SEED=n` | Full-size place and route on one seed with the LPF, global-clock check, routed timing of every clock with hold, capture budgets, crossing check, placement picture and ecppack (build/pnr/) |
| `make sim` | The CI case list alone (build/tb/logs) |
| `make sim-full` | The full 1280 x 720 raster, tests/cases/tb/full.list (hours) |
| `make sim-long` | The full-length run at full size, tests/cases/tb/long.list, until every channel has slipped (about a day and a half) |
| `make sim-long-reduced` | The same case on the reduced raster (about 7 minutes of one core) |
| `make tb-selftest` | The checker against planted bad streams, and the steady case with planted testbench faults |
| `make coverage` | RTL line coverage over the CI case list, judged against 90 % |
| `make fourstate` | Four-state run after reset (Icarus), with its planted fault |
| `make netlist-sim` | The steady case on the synthesized reduced-raster netlist (about 50 minutes) |
| `make model` | Protocol models in Murphi (needs the Debian package rumur) |
| `make model-test` | The bit-exact model's unit tests |
| `bash flow/ooc.sh UNIT CLOCK=MHZ ...` | One unit placed and routed alone, out of context (PINS=1 on channel 0's pins for a unit with I/O logic), with its timing summary (build/ooc/) |
| `bash tb/unit/run.sh` | Unit benches of single modules (the port formatter's output enable) |

`build/` holds every result and is not committed. A stage is redone when the
content of its inputs changes (flow/run_stage.py).

## Status

Figures below come from the runs named beside them; each run folder in
`runs/` names its commit.

### Met

| Item | Figure | Source |
|---|---|---|
| Testbench | 20 of 28 reduced-raster cases pass and agree with the bit-exact model in every frame's seq, flags and latency and every line's source and SUBSTITUTED flag; the other eight are listed misses: two on the whole-frame hold time only, three on model agreement only, two on rules that this RTL does not build yet (provisional placement, output queues read while blank) and restart_bad_crc | `make sim-gate TB_JOBS=3`, commit e362e46, seed 1 (31.4 min) |
| Hold and rejoin limits, judged per line at the port | by arithmetic at full size, the last line of a frame that is not held leaves 32.18 ms after the stop (limit 33.33 ms) and the last line from the held frame 48.4 ms after the return at 24.75 frames/s (limit 66.67 ms); on the reduced raster held lines and rejoined lines pass in every loss case, the 25 frames/s worst-phase rejoin included | specification (Hold and rejoin limits); `make sim-gate`, commit e362e46, seed 1 |
| Testbench | 42 of 49 reduced-raster cases pass and agree with the bit-exact model in every frame's seq, flags and latency and every line's source and SUBSTITUTED flag; the other seven are listed misses: two on the whole-frame hold time only, hold_drop on model agreement only, two on rules that this RTL does not build yet (provisional placement, output queues read while blank), substitute_missing_line on segment payload only, and restart_bad_crc. The full-length `long` case on the reduced raster passes every check, model agreement in 1,200 of 1,200 frames | `make sim-gate TB_JOBS=3`, commit 3e3aff1, seed 1 (15.0 min); `python3 tb/run_cases.py --binary build/tb/ci/Vtb --list tests/cases/tb/long.list --seed 1`, same commit (627 s) |
| Hold and rejoin limits, judged per line at the port | by arithmetic at full size, the last line of a frame that is not held leaves 32.15 ms after the stop (limit 33.33 ms) and the last line from the held frame 48.4 ms after the return at 24.75 frames/s (limit 66.67 ms); on the reduced raster held lines and rejoined lines pass in every loss case, the 25 frames/s worst-phase rejoin included | specification (Hold and rejoin limits); `make sim-gate`, commit e362e46, seed 1 |
| Full-size frames against the model | steady at 1280 x 720: every check passes, 16 output frames (two per channel) agree with the model, 17,280 lines checked byte for byte | `make sim-full` steady, commits 2312507 (10,338 s) and 39f1faf (10,360 s) |
| Genlock loop in the testbench | 23 of the 28 cases pass with the live reference, the 19 older ones as before; every DAC word, state change and jam agrees with the model's genlock loop in every case; the five failures are listed misses, the two new ones genlock_return_late and genlock_return_early (Known issues); `tests/known_misses.txt` gate passes | `tb/run_cases.py` with the CI list, seed 1, in three parts: steady to reset_memory on a build of commit ab7353c, the rest on commit 8b53215 (which changes only the checker's rule for a late decide) |
| Genlock lock time | production constants LOCKED for good 1.43 s after entering ACQUIRING with the VCXO 40 ppm from the reference (specification 2.1 s), peak error 433 cycles (estimate 435) | `make model-test`, commit fddfcfa |
| Host block | every register through the SPI pins at 10 MHz with MISO 40.2 to 59.8 ns after SCK (40 to 60 allowed); every event counter against the planted events, including the densest code burst and three counters across their wrap; every interrupt cause with its enable, W1C and irq_n; LATENCY of all eight channels read in every frame within 73.8 us and equal to the headers and the model; the timing log against the generator | the nine host cases of `tests/cases/tb/ci.list` through `tb/run_cases.py`, commit 921327f, seed 1; see tb/README.rst |
| Planted host faults | row 6 (a synchronizer 8 bits wider, equivalent in simulation) caught by lint, row 7 (GENLOCK_WINDOW write stuck at 0) caught by the register case; the clean baseline of the host check passes | `FAULT_DIR=build/faults python3 scripts/faults.py run 6 7 --jobs 1` (the rows alone, not the whole `make faults`), commit b3d97ae |
| Testbench at commit 921327f | 25 of the 31 cases pass; the six others are listed misses (three from before, and pll_lock, soft_reset_interrupts and loss_chased_frame, whose host checks pass) | every case of `tests/cases/tb/ci.list` through `tb/run_cases.py`, in three batches on one binary, judged with `scripts/known_misses.py tb`; not `make sim-gate` itself |
| Line coverage | 1,453 of 1,597 RTL line points, 91.0 % | `make coverage`, commit a68211a |
| Four-state run | no unknown output or control signal after reset (1,971 checks); the planted PHY fault shows 210 unknowns | `make fourstate` in CI |
| Resources | 38,851 TRELLIS_COMB of 83,640 (37,669 LUTs by the unit budget, against 49,000); 90 DP16KD of 208 (budget 106); 90 MULT18X18D of 156 (budget 90) | runs/08-write-stage-four-seeds |
| Every clock, hold too, without the timing waiver | committed seed 1: mem_clk 111.35 MHz (100), out_clk 89.41 (74.25), ctrl_clk 83.36 (50), mem_clk_90 218.82 (100), cameras at least 128.8 (75), strobes at least 146.4 (100), no hold violation; seed 3 likewise (mem_clk 111.96) | runs/08-write-stage-four-seeds |
| Global clocks | the five system clocks on globals, no camera clock or strobe | every run in runs/, `make pack` |
| Capture budgets | every camera and HyperRAM bit positive on seeds 1 and 3: worst setup 1.039 ns, worst hold 0.337 ns (assumed source timing) | runs/08-write-stage-four-seeds |
| Clock crossings | 306 listed; every gray and bundled bus settles within one source period | runs/08-write-stage-four-seeds |
| Bitstream | packs on seeds 1 and 3 | runs/08-write-stage-four-seeds |
| Pins | 212 port bits on 220 of 259 balls, every standard against its bank voltage | `make pins` |
| Unit budget | every unit inside its LUT, block RAM and multiplier share: host 1,959 of 2,000 LUTs, camera port 5,538 of 5,600, aligner 6,344 of 6,400; 37,427 LUTs in all | `make synth`, commit c30bb23 |
| Unit budget | host 1,949 of 2,000 LUTs, 1,947 after the counter fix of commit 7f39654; every unit inside its block RAM and multiplier share | synthesis of runs/08-write-stage-four-seeds (commit 40031bb); `make synth`, commit 69fce97 |
| Protocol models | aligner pipeline 7.4 M states, buffer ownership 5.9 M states, no error or deadlock | doc/protocol_models.rst |
| Unit budget | host 1,949 of 2,000 LUTs; every unit inside its block RAM and multiplier share | synthesis of runs/08-write-stage-four-seeds (commit 40031bb) |
| Protocol models | aligner pipeline 7.4 M states, buffer ownership 5.9 M states, provisional rejoin 4.3 M states, no error or deadlock; all 25 broken copies caught | `make model` and `scripts/run_models.sh --self-test`, commit b7474eb (doc/protocol_models.rst) |
| CI | all nine gates pass on a clean clone in 11 min 13 s; five planted faults caught | clean-clone run of commit 361ae4d (the RTL of run 8) |

### Open

| Item | State |
|---|---|
| Whole-frame hold and rejoin figures | not limits: the hold and rejoin limits are judged line by line (Met). The first frame flagged HOLD can start 33.51 ms after the stop and the first whole rejoined frame without line-number words 72.4 ms after the return at 25 frames/s; loss_before_ln and loss_before_noln still fail their whole-frame hold-time check (125.3 us against 121.2 us) and stay listed misses (specification, Hold and rejoin limits) |
| Restart without blanking with a failed CRC | the frame holds lines of two camera frames without a flag; restart_bad_crc fails segment payload (listed miss) |
| mem_clk margin of a third | 11.4 % and 12.0 % on the passing seeds of run 8; seeds 2 and 4 miss mem_clk (98.73 and 95.52 MHz) on camera-core paths that are 85 to 90 % routing, and seed 4 misses hold by 0.44 ns in camera 1's FIFO (runs/08-write-stage-four-seeds); the core now clears its decoder from a register of its own and takes its own reset copy, and the FIFO's slot register is gone. Seed 1 of that RTL meets every clock with hold, mem_clk at 107.69 MHz (7.7 %), its worst path now in channel 1's HyperRAM PHY; seeds 2 to 4 not run (runs/10-unit-timing) |
| Full-length run | not run (every channel slipping a frame, one camera at 25 frames/s) |
| Output enable | CONTROL.OUTPUT_ENABLE acts at once, not at a frame boundary |
| mem_clk margin of a third | 11.4 % and 12.0 % on the passing seeds of run 8; seeds 2 and 4 miss mem_clk (98.73 and 95.52 MHz) on camera-core paths that are 85 to 90 % routing, and seed 4 misses hold by 0.44 ns in camera 1's FIFO (runs/08-write-stage-four-seeds) |
| Aligner LUT share | 6,536 against 6,400 after its validity and HOLD rules; the design total is 37,669 (synthesis of runs/08-write-stage-four-seeds) |
| Full-length run | `make sim-long` not run at full size (about 32 to 37 hours of one core, runs/09-testbench-speed). On the reduced raster every channel slipped within 143 frames with no queue overrun, every frame within the two-frame bound and the stated rates met, but `model agreement` failed 7 of 1,200 frames on latency (see Known issues) |
| Full-size 25 frames/s read-chase | chase_25fps at full size was started twice and stopped unfinished |
| Full-size run of the final RTL | the two full-size runs above predate the loss-rule, aligner, host and timing changes. A shorter one, steady with +frames=2 at commit d7f4244 (the RTL before run 8's two timing changes, 5,985 s), had 8 output frames, one per channel, agree with the model and 11,520 lines check byte for byte, but it was too short for the quiet-channels check, which therefore failed as not exercised; no full-size run of the run 8 RTL |
| Netlist smoke test on this RTL | `make netlist-sim` passed steady (16 checks) on an earlier RTL, before commit 46b24fc. At commit 6cab991 steady passes 17 of its 18 checks, drive conflict among them, and fails model agreement as not exercised, because the netlist build links no reference model |
| Genlock loop in the testbench | reference inputs tied low; the loop has its own unit bench only |
| Netlist smoke test on this RTL | `make netlist-sim` passed steady (16 checks) on an earlier RTL, before commit 46b24fc; not run since |
| Genlock loop in the testbench | closed through the reference and DAC pins in every case, with every DAC word and state change compared with the model; the jam stretches the last added blanking line instead of the last active line, so genlock_return_late and genlock_return_early fail port format (listed misses, see Known issues); the channels are not checked under a pull of more than about 1 ppm (tb/README.rst, Genlock). Before the reference was moved with the raster after an output reset, reset_output failed port format on the jam that follows it |
| Second house reference with failover | next release; reference B's pins are placed |

## Known issues

Every listed miss of `tests/known_misses.txt` is a known issue; its reason is
given there and printed by CI. Others:

* The camera capture FIFO has no full flag, so that no same-edge loop is left
  on the fabric camera clock. It relies on the core reading one word in every
  mem_clk cycle; the simulation asserts that no more than eight words wait, and
  an overrun in the device would corrupt words without a flag.
* After a hold claim has followed a provisional frame, a refused claim or a
  repeat leaves the claim on that frame while the aligner repeats the frame it
  had, so that output frame carries the old SHOWN_SEQ, REPEAT and latency over
  the newer frame's lines (review row PR-3). No case reaches it.
* A loss declared while the status of a provisional frame waits for the
  buffer table reaches the aligner up to one line write (30.8 us) late.
* The provisional rejoin model is cut to two losses and leaves out a lost
  first line, to stay inside five minutes (doc/protocol_models.rst).
* A provisionally numbered frame (rejoin without line numbers) takes its
  line_offset from its last written line, so a frame whose last active line
  lost its SAV is placed one line low.
* A provisional frame's status names it as the newest complete frame a few
  mem_clk cycles (up to one line write) before the buffer table shows it
  COMPLETE; a claim in that gap would find the buffer still being written. No
  case hits it.
* The hold-claim follow and the provisional buffer change the buffer-ownership
  protocol, and the Murphi models were not extended for them (review row V15).
* A hold claim whose grant names a frame more than one past cur counts the
  frames in between as dropped; the specification describes drops for rules 2
  and 3 only.
* The checker reports the outcome the RTL took for a frame (`follow`) only
  after the next frame's decide, so the prediction of that next frame assumes
  the model's own side of an edge-dependent phase decision. When the RTL took
  the other side, that one frame can disagree; the model takes the RTL's side
  from the following frame on. No case of `make sim-gate` at commit 3e3aff1
  failed this way.
* In hold_drop the RTL closes a provisional frame COMPLETE and a loss follows
  about 10 us later; the model frees that frame at the loss instead, so its
  later predictions name the frame before (listed miss).
* In the reduced raster the reset band of 16 lines is more than half a frame,
  so a rejoin at the worst output phase can leave held lines on the port past
  two reduced frames (specification, Hold and rejoin limits). rejoin_25fps sets
  BAND_LINES 1 for that reason; the other loss cases keep the reset band.
* The event counters take up to 15 events (code counters) or 3 (others) per
  1.46 us scan; a larger burst loses 16 or 4 events at once.
* The HyperRAM model keeps driving RWDS after RESET# falls, and Verilator
  resolves the bus in two states, so bus contention is not seen.
* A jam whose extension is not a whole number of lines stretches the last
  added blanking line, where the interface and the specification stretch the
  last active line and add whole blanking lines after it: output_timing adds
  the blanking lines first and stretches the line in which the target raster
  enters its last active line. genlock_return_late and genlock_return_early
  fail port format on it.
* The reference model of the channels takes out_clk at exactly 13,468 ps, and
  a pull of a few tenths of a ppm moves some of its latency forecasts by one
  cycle, so the testbench cases keep the VCXO near mid-scale.
* A loss that cuts the frame the output is showing while it is still written
  makes the hold show the newest complete frame, one camera frame older, so
  the output goes back (loss_chased_frame, a listed miss).
* After a memory PLL lock loss RESET# falls one mem_clk edge before the
  channels take the memory reset, so a HyperRAM can see CS# fall at the edge
  at which RESET# falls (pll_lock, a listed miss).
* After a soft reset of about 45 us the held frame's latency is one cycle
  below the model's (soft_reset_interrupts, a listed miss); which of the two
  follows the specification is not settled.
* A camera stream that breaks the line layout, with timing codes closer
  together than a line allows, can overflow the event counters' pacing
  register and arrival counters, and the lost events are not flagged
  (specification, Event counter rates). A stream that keeps the layout cannot.
* STATUS.REF_STATE keeps its last value while the output PLL is unlocked,
  because the output domain in reset sends no update, so it can read 2
  (LOCKED) while GENLOCK_STATUS reads 0. The control side should force it to 0
  while OUT_LOCKED is 0; this needs an RTL change.
* The HyperRAM model keeps driving RWDS after RESET# falls. Bus contention is
  judged per mem_clk cycle from the PHY's and the model's drive enables
  (`drive conflict`), without pad or board delays.
* The CH_STATUS error message of the enable_off case passes a concatenation
  as its format, which Verilator prints as a number, so that failure would be
  reported without its text.
* The four-state run simulates a Yosys-elaborated copy of the RTL, because the
  RTL does not compile in Icarus directly.
* No reduced-raster case reaches a saturated latency (113 ms, 932 reduced
  frames); enable_off_saturates does at full size and has not been run. The
  rule is covered by RTL assertions and the model unit test latency_saturates.
* The checker holds every stored line to its own index, so the lines of a short
  or long provisionally numbered frame, which the specification places low or
  high, fail segment payload (provisional_short_long, listed miss).
* HyperRAM data timing (latency counted from the third command clock) and all
  device timing figures are assumed from the datasheet class, not measured.
* The static placer stalled on block RAM overlap at 25.6 %, so the flow uses
  HeAP (runs/01-first-full-build); placement now takes 15 to 29 minutes a seed.
