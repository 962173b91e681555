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
global-clock check; the 69 reduced-raster testbench cases with the model as
scoreboard, judged against `tests/known_misses.txt`; the four-state reset run
in Icarus with its planted fault; and nine planted RTL, pin and flow faults,
each of which must be caught.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis and per-unit budget (build/synth/) |
| `make pack` | nextpnr packer and global-clock check |
| `make pnr SEED=n` | Full-size place and route on one seed with the LPF, global-clock check, routed timing of every clock with hold, capture and launch budgets, crossing check, placement picture and ecppack (build/pnr/) |
| `make sim` | The CI case list alone (build/tb/logs) |
| `make sim-full` | The full 1280 x 720 raster, tests/cases/tb/full.list (hours) |
| `make sim-long` | The full-length run at full size, tests/cases/tb/long.list, until every channel has slipped (about a day and a half) |
| `make sim-long-reduced` | The same case on the reduced raster (about 7 minutes of one core) |
| `make tb-selftest` | The checker against planted bad streams, and the steady case with planted testbench faults |
| `make coverage` | RTL line coverage over the CI case list, judged against 90 % |
| `make fourstate` | Four-state run after reset (Icarus), with its planted fault |
| `make netlist-sim` | The steady case on the synthesized reduced-raster netlist (about 20 minutes, most of it the build) |
| `make model` | Protocol models in Murphi (needs the Debian package rumur) |
| `make model-test` | The bit-exact model's unit tests |
| `bash flow/ooc.sh UNIT CLOCK=MHZ ...` | One unit placed and routed alone, out of context (PINS=1 on channel 0's pins for a unit with I/O logic), with its timing summary (build/ooc/) |
| `bash tb/unit/run.sh` | Unit benches of single modules (the port formatter's output enable) |

`build/` holds every result and is not committed. A stage is redone when the
content of its inputs changes (flow/run_stage.py).

## Status

Figures below come from the runs named beside them; each run folder in
`runs/` names its commit. The RTL, constraints and flow settings are those of
commit 1ee19fa, the commit of run 14; later commits change the testbench, the
reference model, the protocol models, the documents and the run record. No ECO
script or patch exists in the tree.

### Met

| Item | Figure | Source |
|---|---|---|
| Testbench | 62 of 69 reduced-raster cases pass and agree with the bit-exact model in every frame's seq, flags and latency (predicted at decide and again at go) and every line's source and SUBSTITUTED flag; the other seven are listed misses with their reasons | clean-clone `.ci/run`, commit 64f738b |
| Hold and rejoin limits, judged per line at the port | by arithmetic at full size, the last line that is not from the held frame leaves at most 32.18 ms after the stop (limit 33.33 ms) and the last line from before the return at most 48.4 ms after it at 24.75 frames/s (limit 66.67 ms); held lines and rejoined lines pass in every loss case of the reduced raster, the loss sweep and the 25 frames/s worst-phase rejoin included | specification (Hold and rejoin limits); `make sim-gate` |
| Whole rejoin after a loss seen after go | two cameras with line-number words lost after go and back before the next decide: the first frame without HOLD and LOST starts 26.01 and 28.31 output lines after the return, against Case 1's 52.4 (56.01 and 58.31 before the rule moved to rule 4) | rejoin_after_go, runs/14-loss-after-go-four-seeds |
| Genlock loop closed through the pins | every DAC word, loop state change and jam request of the RTL matches the model's genlock loop in every case; acquisition ahead and behind, holdover with REF_LOST, glitch and missing pulses, return after a long holdover with one extended vertical blanking and REF_ACQUIRED; lock from 40 ppm with the production constants 1.43 s after ACQUIRING (specification 2.1 s), model only | genlock_* cases; `make model-test` |
| Proc amp | every output sample compared with the model for eight different non-identity settings, clipping at both ends, and settings changed in mid-frame; each change lands at the frame start the specification gives (arrivals 110.0 to 138.2 ns after the last SCK edge, window 106.9 to 140.4 ns) | proc_amp, proc_amp_change |
| Host block at the pins | every register written and read back at 10 MHz; MISO changes 40.2 to 59.8 ns after SCK rises (40 to 60 allowed); every event counter against the testbench's own count, with a counter preset near wrap; every interrupt source with its enable, W1C and irq_n; both PLL lock-lost bits; all eight latency registers read after the latency interrupt in every frame (done 73.8 us into the 121.2 us reduced frame) and equal to the model's latency; the timing log against the generator | registers, channel_registers, counters, interrupts, latency_read, timing_log, pll_lock cases |
| Full-size frames against the model | all four cases of `make sim-full` pass at 1280 x 720 on this RTL, every frame agreeing with the model and every line byte for byte: steady (24 checks, 16 frames, 7,748 s), chase_25fps (25 checks, chase gap among them, 24 frames, 9,605 s), max_settings_24_75fps (GUARD_LINES and BAND_LINES at 127, 24 checks, 24 frames, 9,778 s) and enable_off_saturates (latency saturates at 0x7FFFFF with HOLD after 133 ms with ENABLE = 0, 25 checks, 40 frames, 13,720 s); the four ran side by side | `make sim-full` on a clean clone of commit 9e569ab (RTL of 1ee19fa) |
| Every clock, hold too, without the timing waiver | committed seed 1: mem_clk 108.59 MHz (100), out_clk 92.60 (74.25), ctrl_clk 87.83 (50), mem_clk_90 353.11 (100), cameras at least 104.1 (75), strobes at least 166.5 (100), no hold violation; seeds 3 and 4 likewise (mem_clk 103.23, 111.06; out_clk 94.60, 91.69); seed 2 meets every clock's setup (mem_clk 104.92, out_clk 81.87) and misses hold by 0.09 ns (known issues) | runs/14-loss-after-go-four-seeds |
| Capture budgets | every camera and HyperRAM bit positive on all four seeds: worst setup 0.747 ns, worst hold 0.534 ns (assumed source timing) | runs/14-loss-after-go-four-seeds |
| Launch budgets | every HyperRAM DQ and CS# pin against CK and every out_data pin against out_clk_fwd positive on all four seeds: worst setup 1.017 ns (port 0), worst hold 0.471 ns (HyperRAM 0 DQ), from assumed device, PLL and board figures, because nextpnr's routed skew of these pins is 0.000 ns | runs/14-loss-after-go-four-seeds, doc/interface.rst (Write timing, Port timing) |
| Clock crossings | 332 listed on every seed; every gray and bundled bus settles within one source period, and every LUT-RAM read within its bound (capture FIFO at least 6.22 ns of margin against 11.80 ns, seed 4) | runs/14-loss-after-go-four-seeds |
| Global clocks | the five system clocks on globals, no camera clock or strobe | every run in runs/, `make pack` |
| Bitstream | packs on all four seeds | runs/14-loss-after-go-four-seeds |
| Resources | 39,902 TRELLIS_COMB of 83,640 (38,595 LUTs by the unit budget, against 49,000); 90 DP16KD of 208 (budget 106); 90 MULT18X18D of 156 (budget 90); every unit inside its share except the aligner, 7,024 LUTs against 6,400 (known issues) | runs/14-loss-after-go-four-seeds, `make synth` |
| Pins | 212 port bits on 220 of 259 balls, every standard against its bank voltage | `make pins` |
| Protocol models | aligner pipeline 7.6 M states (with the hold after a loss seen after go), buffer ownership 5.9 M states, provisional rejoin 4.3 M states (cut to two losses), no error or deadlock; all 28 broken copies caught | `make model` and `scripts/run_models.sh --self-test`, commit 4e45eac |
| Four-state run | no unknown output or control signal after reset, and every channel's heartbeat toggles during the board reset | `make fourstate` in CI |
| Testbench speed | the steady case 3.0 times faster in user time (77.41 to 25.60 s) and the first 10 ms at full size 3.4 times (600.6 to 175.0 s), mostly from DELAYG at zero as a wire | runs/09-testbench-speed |
| Reduced-raster P term | the specification writes the decide-to-frame-start term of T_next, rule 2 and the latency bound as (OUT_TOTAL_LINES - ACTIVE_LINES) x OUT_LINE_CLOCKS, 6 lines in the reduced raster (Decision rules, Worst-case latency), and gives the reduced raster's P and the latency bound of a 25 frames/s camera at the reset band, 66.5 lines against 60; a case that places a return near the worst phase sets BAND_LINES 1 (review row M1) | specification (Decision rules, Worst-case latency, Hold and rejoin limits), commit 22b056c |
| Line coverage | 96.2 % of RTL line points (1,597 of 1,660) over the 69 cases of the CI list, against 90 %; lowest genlock_filter.sv 77.5 %, genlock_phase.sv 85.7 %, output_line_queue.sv 87.1 %; frame_aligner.sv 97.0 % | `make coverage TB_JOBS=12`, commit 5d55a34 (RTL of 1ee19fa) |
| Netlist smoke test | steady on the synthesized reduced-raster netlist: all 24 checks pass, model agreement on 56 frames and every payload byte among them (build about 20 min, run 85 s) | `make netlist-sim`, RTL and testbench of commit 5d55a34 |
| CI | all nine gates pass on a clean clone with an empty HOME in 16 min 49 s (the 69 cases run eight at a time, beside four full-size simulations on the same machine); nine planted RTL, pin, flow and host faults caught | clean-clone `.ci/run`, commit 64f738b |

### Open

| Item | State |
|---|---|
| Whole-frame hold and rejoin figures | the first frame flagged HOLD can start 33.51 ms after the stop (floor 33.336 ms for any design), and without line-number words at 24.75 frames/s the first whole rejoined frame, the first whose header clears HOLD and LOST, 72.4 ms after the return (72.1 ms for any design); loss_before_ln and loss_before_noln fail their whole-frame hold-time check (125.3 us against 121.2 us) and stay listed misses (specification, Hold and rejoin limits) |
| mem_clk margin of a third | 8.6 %, 4.9 %, 3.2 % and 11.1 % on the four seeds of run 14; the limits of seeds 1 and 3 are the read FIFO's reset of its data register, 73 % and 74 % routing, and that of seed 2 an input queue block RAM read without the block's output register (runs/14-loss-after-go-four-seeds) |
| Full-length run | not run at full size: about 32 to 37 hours of one core (runs/09-testbench-speed), where a run must finish in one session; `--savable` is refused with `--timing`, so neither speed nor a saved state reaches it without a C++ event loop in place of the timed testbench. On the reduced raster `make sim-long-reduced` passes: every channel slips, no queue overruns, every frame within the two-frame bound, the stated rates met, and all 1,200 frames agree with the model (commit 3e3aff1, 627 s) |
| Restart without blanking with a failed CRC | the frame holds lines of two camera frames without a flag; restart_bad_crc fails segment payload (listed miss) |
| Second house reference with failover | next release; reference B's pins are placed |

## Known issues

Every listed miss of `tests/known_misses.txt` is a known issue; its reason is
given there and printed by CI. Others:

* The camera capture FIFO has no full flag, so that no same-edge loop is left
  on the fabric camera clock. It relies on the core reading one word in every
  mem_clk cycle; the simulation asserts that no more than eight words wait, and
  an overrun in the device would corrupt words without a flag.
* The capture FIFO's LUT-RAM bound takes 1.53 ns of fabric clock skew, the
  largest seen, not a device figure, and mem_clk skew as zero; the check does
  not measure either per run.
* After a hold claim has followed a provisional frame, a refused claim or a
  repeat leaves the claim on that frame while the aligner repeats the frame it
  had, so that output frame carries the old SHOWN_SEQ, REPEAT and latency over
  the newer frame's lines (review row PR-3). No case reaches it.
* A loss declared while the status of a provisional frame waits for the
  buffer table reaches the aligner up to one line write (30.8 us) late.
* The provisional rejoin model is cut to two losses and leaves out a lost
  first line, to stay inside five minutes (doc/protocol_models.rst).
* The checker reports the outcome the RTL took for a frame (`follow`) only
  after the next frame's decide, so the prediction of that next frame assumes
  the model's own side of an edge-dependent phase decision. No case of `make
  sim-gate` failed this way. A loss or status landing within a cycle or two of
  go is predicted one way only.
* In hold_drop the RTL closes a provisional frame COMPLETE and a loss follows
  about 10 us later; the model frees that frame at the loss instead (listed
  miss).
* In the reduced raster the reset band of 16 lines is more than half a frame,
  so a rejoin at the worst output phase can leave held lines on the port past
  two reduced frames (specification, Hold and rejoin limits). rejoin_25fps sets
  BAND_LINES 1 for that reason; the other loss cases keep the reset band.
* Every case now runs with a live house reference. The reference model of the
  channels takes out_clk at exactly 13,468 ps, so the cases keep the VCXO near
  mid-scale and the channels are not checked under a large pull.
  jitter_at_decide fails one frame since the reference became live (listed
  miss, cause not analysed).
* A loss that cuts the frame the output is showing while it is still written
  makes the hold show the newest complete frame, one camera frame older; the
  specification does not say which frame a hold takes there. loss_chased_frame
  failed frame order when it was written and passes since the checker lets a
  HOLD frame show the frame one older than the newest shown.
* The model places out_clk edges on straight lines between decides, while the
  steered VCXO's edges stray from them by a few hundred ps, so a crossing whose
  sampling edge lies within 500 ps before its toggle is given one cycle more of
  window (model/channel.h); a larger stray would show as a one-cycle latency
  disagreement again.
* A memory reset while the writer's seq is 255, 0 or 1 is not seen as a
  writer restart, because the writers number from 1 again and the seq of the
  loss status (0) or of the first frame (1) can follow on (review rows R6 and
  G6). No case reaches it.
* The aligner's unit is 7,024 LUTs against its 6,400 share, from the four
  32-bit virtual starts of each channel, which the latency needs beside the
  decisions' start times; the total stays at 38,595 of 49,000.
* Seed 2 of run 14 misses hold by 0.09 ns on a same-edge path of camera 5's
  capture FIFO, where the fabric camera clock reaches two flip-flops of one
  tile 1.24 ns apart (as seed 4 of run 8 did in camera 1's FIFO). The
  committed seed and seeds 3 and 4 meet hold; no placement or RTL guard
  against this skew exists.
* With CH_CONTROL.ENABLE = 0 the repeated frame's missing lines come from the
  newest complete frame, which keeps advancing, so a frozen channel can carry
  lines that the camera sent after the ENABLE write (review row G4). No case
  checks it.
* A camera that stops briefly after every go and is back by each decide is
  claimed by rule 2 every frame, so no header carries LOST or HOLD; its cut
  lines are flagged SUBSTITUTED, and LOSSES and CH_LOST report the losses
  (review row G5).
* `scripts/run_models.sh` applies the broken copies with `patch`'s default
  fuzz, so a copy that no longer matches its lines exactly could plant its
  fault elsewhere; the aligner copies were regenerated against the current
  model.
* The launch budgets rest on assumed figures alone: nextpnr gives every global
  clock the same insertion delay and every I/O logic to pad leg the same delay,
  so the routed skew it reports is 0.000 ns (doc/interface.rst, Write timing).
  The HyperRAM and SoC input figures are not read from data sheets.
* The HyperRAM model accepts a burst cut short by CS# when RESET# follows
  within 40 ns, as the controller does at every memory reset; the memory's
  handling of an unfinished command is assumed from the data sheet class.
* Each PHY's CK enable register sits on the flip-flop nearest its CK pad
  (flow/floorplan.py), a fixed site; a region around the pad left HeAP without
  a legal placement.
* The testbench judges every frame's latency against two reduced frames
  (18,000 cycles), while the specification's bound for a 25 frames/s camera at
  the reset band is 66.5 lines (19,957 cycles); the 25 frames/s cases at the
  reset band pass because none reaches the worst phase.
* The event counters take up to 15 events (code counters) or 3 (others) per
  1.46 us scan; a larger burst loses 16 or 4 events at once. A camera stream
  that breaks the line layout can overflow the counters' pacing register and
  arrival counters without a flag (specification, Event counter rates).
* STATUS.REF_STATE keeps its last value while the output PLL is unlocked,
  because the output domain in reset sends no update, so it can read 2
  (LOCKED) while GENLOCK_STATUS reads 0. The control side should force it to 0
  while OUT_LOCKED is 0; this needs an RTL change (review row M3).
* The HyperRAM model keeps driving RWDS after RESET# falls. Bus contention is
  judged per mem_clk cycle from the PHY's and the model's drive enables
  (`drive conflict`), without pad or board delays.
* The testbench builds with Verilator's zero-delay scheduling, because the
  merged cases execute a `#0` at time 0 that was not found; run 9's figures
  were measured with `--no-sched-zero-delay`, whose share of the gain was not
  measured alone. The main initial block, with every case inlined, is compiled
  at -O0 (tb/tb.mk).
* The CH_STATUS error message of the enable_off case passes a concatenation
  as its format, which Verilator prints as a number, so that failure would be
  reported without its text.
* The four-state run simulates a Yosys-elaborated copy of the RTL, because the
  RTL does not compile in Icarus directly.
* No reduced-raster case reaches a saturated latency (113 ms, 932 reduced
  frames), so CI does not; enable_off_saturates reaches it at full size only
  (`make sim-full`).
* The checker holds every stored line to its own index, so the lines of a
  short or long provisionally numbered frame, which the specification places
  low or high, fail segment payload (provisional_short_long, listed miss; its
  latency, 12,640 against the model's 14,472, has no cause found).
* HyperRAM data timing (latency counted from the third command clock) and all
  device timing figures are assumed from the datasheet class, not measured.
* The static placer stalled on block RAM overlap at 25.6 %, so the flow uses
  HeAP (runs/01-first-full-build); placement took about 9 minutes a seed in
  run 13, four seeds side by side.
