Testbench speed
===============

A full-size output frame took about 35 minutes of one core, so the full-length run of the
requirements (every channel slipping a frame, 150 to 230 output frames) would have needed three
and a half to five and a half days.

The baseline is commit 850983a and the speed fixes are commit d898445. The 400 us window below
was measured at d898445 alone; the other figures of the "speed" column come from builds of the
commits up to 5092046, which add the drive-conflict check (one more process per memory on every
mem_clk edge) and the long case, so they include that small cost. The machine was shared and
heavily loaded during every run (load average 20 to 36 on 15 cores), so wall times are inflated
and user CPU time and instruction counts are the figures to compare.

Cause
-----

Almost none of the time is spent in the design's logic. ``perf record -e cpu-clock -g`` on
``Vtb +case=steady +stop_us=400`` (reduced raster) at 850983a::

    26.91%  Vtb___024root___eval_triggers_vec__act
    14.33%  VlTriggerScheduler::resume
    13.54%  VlTriggerScheduler::moveToResumeQueue
     8.79%  Vtb___024root___eval_act
     5.33%  Vtb___024root___timing_resume
     3.04%  Vtb___024root___timing_ready

Under ``--timing`` every evaluation recomputes every trigger of the act region and walks every
trigger scheduler, whether or not a process waits on it, and it does so three to four times per
time step. The time steps come mostly from the eight camera clocks: four per camera period (data a
quarter period before each edge, and the edge), at eight unrelated jittered rates, are 70 % of
the 3.4 time steps per simulated nanosecond (callgrind call counts over 60 us, taken after the
first fix below). The act region had seven 64-bit words of triggers and 162 schedulers, and 136
of those schedulers belonged to the DELAYG model, which runs a transport-delay queue with its
own event and process per instance. Of the 136 DELAYG instances (64 camera data pins, 64 DQ
pins, 8 RWDS) only nine have a delay other than zero.

Fixes
-----

- ``sim/ecp5/DELAYG.v``: a zero DEL_VALUE is a plain wire, and only a non-zero one keeps the
  queue. The queue at zero moved its output in the same time step anyway, and every capture
  samples the pin a quarter period or more after it changes, so no sampled value changes.
  The triggers fell to 168 and the schedulers to 35.
- ``tb/hyperram_model.sv``: the per-edge trace message is formatted only for the traced memory.
  It was formatted on every CK edge of every memory and thrown away.
- ``tb/tb.mk``: ``--no-sched-zero-delay``. Verilator 5.046 gives ``#0`` its IEEE meaning and
  schedules an inactive region for it unless told that no zero delay happens. The only possible
  one, a camera start delay of zero, is now skipped in ``tb/camera_generator.sv``.

Each step kept the log of ``+case=steady +stop_us=400`` identical to the baseline's apart from the
timing lines, and ``make sim-gate`` kept its verdicts (below). The same profile afterwards::

    27.61%  Vtb___024root___eval_triggers_vec__act
     6.81%  VlTriggerScheduler::resume
     6.30%  Vtb___024root___eval_nba
     5.67%  VlTriggerScheduler::moveToResumeQueue
     3.85%  Vtb___024root___timing_resume
     2.59%  Vtb___024root___eval_act

The triggers still dominate, now mostly those of the design's own clocks and pins.

Tried and left out:

- ``--threads 2``: 153 s of user time and 495 s of wall time for the 400 us window, against 9 s
  and 26 s single-threaded. Every time step synchronizes the threads, and the work inside one
  step is far too small to share.
- Moving each camera byte onto the edge before it (a non-blocking assignment at the previous edge)
  would remove about a third of all time steps, but the camera pins would no longer change a
  quarter period before their edges, so it was not done.
- The remaining camera triggers (``wait(start)`` and ``wait(!stop_request)``, 16 triggers and 16
  schedulers, about a tenth of the remaining time) could only go by polling, which would move
  every camera start and clock return by up to a camera period.

Results
-------

=====================================================  ==============  ==============  =======
Run (reduced raster unless noted, seed 1)              850983a         speed           Ratio
=====================================================  ==============  ==============  =======
``+case=steady +stop_us=400``, user s                  27.11           8.98            3.02
``+case=steady`` to the end (1,092 us), user s         77.41           25.60           3.02
instructions per output frame (callgrind, 150 to       22.44 x 10^9    6.99 x 10^9     3.21
271 us of ``+case=steady``)
full size ``+case=steady +stop_us=10000``, user s      600.6           175.0           3.43
full size, one output frame (33.37 ms), CPU minutes    33.4            9.7             3.43
full size, steady output frame (40 to 73.37 ms), CPU   not measured    12.6
minutes
``make sim-gate``, CPU time of the 22 cases            about 35 min    13.6 min        about 2.6
=====================================================  ==============  ==============  =======

The ``make sim-gate`` figure at 850983a is the one ``tb/README.rst`` gave; it was not measured
again, and its per-case times were 40 s to 140 s against 27 s to 50 s now (the ``cpu`` lines of
the run logs). ``make sim-gate TB_JOBS=3`` passed 19 cases with the 3 listed misses of
``tests/known_misses.txt`` in 13 min 12 s of wall time on the loaded machine during the work, and
again at d5b9b93 in 5 min 36 s (12 min 44 s of CPU time). ``make sim-long-reduced`` at d5b9b93
gave the same long-case result as below in 443 s.

The instruction counts are ``valgrind --tool=callgrind`` totals of ``+stop_us=150`` and
``+stop_us=271`` (22,490,631,123 and 44,930,406,809 at 850983a, 6,914,460,761 and 13,904,260,530
after), whose difference is one reduced output frame (121.2 us). The first full-size frame time
is the 10 ms window scaled to 33.37 ms. That window starts at power-up, so it holds the camera
and clock activity and the first memory writes, but no reads, which begin at 33.3 ms. The steady
frame is the difference of ``+stop_us=73370`` (1,524.3 s) and ``+stop_us=40000`` (766.5 s), a
frame with every channel writing and reading.

Full-length run
---------------

The ``long`` case on the reduced raster (``Vtb +case=long +seed=1 +long_frames=220
+limit_frames=240``, as ``make sim-long-reduced`` runs it) took 409 s of user time. All eight
channels slipped within 143 output frames of the measured window, channel 1 (+0.6 %) last, and
the run ended after 152 output frames (18.4 ms):

==========  =========================  ============  ===========  =========  ============  ============
Channel     Camera                     Slips         Max latency  Camera     Read FIFO     Output queue
                                                     (of 18,000)  FIFO (16)  (8)           (4)
==========  =========================  ============  ===========  =========  ============  ============
0           25 frames/s                24 repeats    14,942       3          3             4
1           +0.6 %                     1 drop        16,721       3          3             4
2           -0.6 %                     1 repeat      12,079       3          3             4
3           +0.8 %                     1 drop        16,693       3          3             4
4           -0.8 %                     2 repeats     12,074       3          3             4
5           +1.0 %                     1 drop        16,637       3          3             4
6           -1.0 %                     2 repeats     12,092       3          3             4
7           +0.9 %                     1 drop        16,677       3          3             4
==========  =========================  ============  ===========  =========  ============  ============

The input line queues held at most 2 of 4 lines and every port carried 42.67 % of its capacity,
the reduced raster's figure. ``stated rates`` passed on all eight channels and four ports (a
second run at 5092046, which prints the rate lines, 447 s)::

    channel 0: camera 26.400 MB/s (expected 26.400), memory writes 26.384 and reads 35.640 MB/s
    channel 0: demand 58.080 MB/s (budget 140), busy 60.2 %, 96.4 MB/s of data when busy
    channel 1: camera 31.870 MB/s (expected 31.870), memory writes 31.892 and reads 35.640 MB/s
    channel 1: demand 63.550 MB/s (budget 140), busy 65.5 %, 97.0 MB/s of data when busy

The reads are the output's 31.68 MB/s times 18 / 16, because every 16-word burst of the reduced
raster carries two flush clocks. The short bursts also keep the memory busy 65 % at about 97 MB/s
of data, against 140 MB/s for the 256-word bursts at full size, where the check asks for at least
the budget.
Every check passed except ``model agreement``, which failed 7 of 1,200 frames: the model
predicted the latency of channel 0 (25 frames/s) one cycle off in 6 frames (for example out frame
9, 14,942 shown against 14,943 predicted), and that of channel 1's first frame 6 cycles off
(8,883 against 8,877). The seq, flags and lines of those frames agreed. This is a weakness of
the model's latency forecast, not fixed here, and it is listed in the README's known issues.

The full raster slips after about the same number of frames, to within the phase at which each
camera starts, so at 12.6 CPU minutes per steady frame the full-size run of about 152 frames
takes about 32 hours, and up to about 37 hours when the slowest cameras (0.6 %) start just past
a slip and need 167 frames. It does not fit in six hours.

To bring it there the testbench would have to leave ``--timing``: a C++ loop that steps the
clocks and pins itself and evaluates the model once per edge, with the camera generators, the
HyperRAM models and their checks, the port receivers and the PLL and delay models rewritten in
C++. That would also allow ``--savable``, which ``--timing`` refuses, so a long run could restart
from a saved state. We estimate a factor of about seven from two things: about 2,000 clock edges
per simulated microsecond against 3,400 time steps now, and an evaluation without coroutine
schedulers at roughly a quarter of the 17,000 instructions a time step costs now. That would put
the full-length run at 4.5 to 5.5 hours. This is an estimate from the figures above, not a
measurement, and the rewrite (two to three weeks) was not started.

Not checked
-----------

No full-size ``long`` run was made, and the per-frame figure at 850983a is from the power-up
window only. ``make netlist-sim`` was run once at 6cab991, with the new probes of the PHY's
output enables: 17 of its 18 checks pass, ``drive conflict`` among them, and ``model agreement``
fails as not exercised, because the netlist build links no reference model (its Verilator line
does not take the model library). ``make ci``, ``make faults`` and ``make coverage`` were not run.

Later
-----

The testbench with every case of the release executes a ``#0`` at time 0 that was not traced
in time, so ``--no-sched-zero-delay`` was taken out of ``tb/tb.mk`` again (commit 4f55809);
waits that round to 0 ps are skipped in the generators. The share of the speed-up that came
from that flag was not measured alone, so the figures above overstate the final build by that
share. The DELAYG wire and the trace fix stay.
