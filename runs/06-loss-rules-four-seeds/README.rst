Four seeds after the loss, restart and rejoin rules
===================================================

Source: commit ``51c811c``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side by
side, without ``ALLOW_FAIL``. This RTL has the soft reset as a loss, the
restart without blanking, the provisional rejoin, the aligner's HOLD rules,
the read gate that closes in a quiet strobe window, and HyperRAM 1's DQ0
delayed by 20 DELAYG steps. ``placement.png`` is seed 1.

Results
-------

=====================  ========  ========  ========  ========  ======
Item                   Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ======
mem_clk (MHz)          99.17     97.75     90.84     100.14    100
out_clk (MHz)          93.29     91.69     85.14     90.21     74.25
ctrl_clk (MHz)         67.44     65.68     62.14     65.21     50
mem_clk_90 (MHz)       231.70    258.93    263.99    223.61    100
slowest camera clock   212.1     183.6     212.7     212.9     75
slowest strobe         257.2     201.9     250.4     217.8     100
hold violations        1         0         0         0         0
globals                5 of 5    5 of 5    5 of 5    5 of 5    5
capture budget         pass      pass      pass      pass      pass
crossing check         pass      pass      pass      pass      pass
bitstream              no        no        no        packed    packed
=====================  ========  ========  ========  ========  ======

TRELLIS_COMB 40,508 of 83,640, 90 DP16KD, 90 MULT18X18D. Seed 1 placed in
731 s; the router took 531 to 1,007 s.

Only seed 4 meets every clock, with 0.14 % to spare on mem_clk. The capture
budget failed on every seed when the flow ran it, because nextpnr's Python
could not import the shared netlist module; the figures above come from the
fixed script run afterwards on the same routes, and seed 4 was packed with
ecppack after that::

  seed 1: worst setup margin 0.672 ns: HyperRAM 1 hr_dq[8] (fall edge)
          worst hold margin 0.578 ns: HyperRAM 7 hr_dq[62] (fall edge)
  seed 4: worst setup margin 1.132 ns: HyperRAM 2 hr_dq[23] (rise edge)
          worst hold margin 0.454 ns: HyperRAM 7 hr_dq[62] (fall edge)

The mem_clk paths are routing-bound. Seeds 1, 2 and 4 end in the input
queue, from the camera-to-store register stage's line number through the
line-number compares and the frame-close logic to a synchronous clear::

  Source channel[2].path.line_number_TRELLIS_FF_Q_6.Q
  ...  channel[2].path.store.queue.close_due_LUT4_C_1_Z_LUT4_Z
  ...  channel[2].path.store.queue.previous_valid_TRELLIS_FF_Q.LSR
  3.18 ns logic, 6.90 ns routing

Seed 3 ends in the camera core's timing-log record logic::

  Source channel[5].path.camera.u_core.lines_in_frame_TRELLIS_FF_Q_2.Q
  ...  channel[5].path.camera.u_core.record_now_LUT4_Z
  ...  channel[5].path.camera.u_core.frame_errors_TRELLIS_FF_Q_3.DI
  1.92 ns logic, 9.09 ns routing

Seed 1's hold violation is on HyperRAM 7's strobe, from the read FIFO's binary
write pointer to its gray copy on the same falling edge, with 0.83 ns of
fabric clock skew between neighbouring tiles::

  clk-skew -0.83  channel[7].path.phy.rwds (123,50) -> (124,50)
  hold     -0.27  channel[7].path.phy.read_fifo.write_gray_TRELLIS_FF_Q.DI  (slack -0.00 ns)

What follows
------------

* The line-number compares move into the camera-to-store register stage,
  and the core registers its timing-log record inputs.
* The read FIFO's gray pointer no longer takes a same-edge hop from another
  register on the fabric-routed strobe.
* The capture budget adds flow/ to nextpnr's Python path (done in the commit
  after this run).
