Four seeds after the register-stage compares and the strobe pointer fix
=======================================================================

Source: commit ``f3bfd66``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side
by side, without ``ALLOW_FAIL``. Against run 6 this RTL computes the queue's
line-number compares in the camera-to-store register stage, publishes the read
FIFO's gray pointer on the writing strobe edge, brings the host block to 1,949
LUTs and adds the aligner's validity and HOLD rules. ``placement.png`` is seed
2, the only seed that ran to the picture.

Results
-------

=====================  ========  ========  ========  ========  ======
Item                   Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ======
mem_clk (MHz)          94.53     100.93    107.81    101.38    100
out_clk (MHz)          85.75     91.88     75.91     87.06     74.25
ctrl_clk (MHz)         82.49     85.15     85.16     70.04     50
mem_clk_90 (MHz)       268.96    271.89    239.35    284.41    100
slowest camera clock   189.8     170.8     188.2     189.8     75
slowest strobe         161.8     172.0     163.6     163.9     100
hold violations        0         0         2         1         0
capture budget         not run   pass      not run   not run   pass
crossing check         not run   pass      not run   not run   pass
bitstream              no        packed    no        no        packed
=====================  ========  ========  ========  ========  ======

TRELLIS_COMB 38,723 of 83,640 (37,549 LUTs by the unit budget), 90 DP16KD, 90
MULT18X18D. Placement took 903 to 1,720 s and routing 330 to 466 s. Seed 2
meets every clock, hold included, and passes both routed checks::

  worst setup margin 0.585 ns: HyperRAM 1 hr_dq[8] (fall edge)
  worst hold margin 0.459 ns: HyperRAM 2 hr_dq[19] (rise edge)
  crossing_check: 306 crossings listed, every bounded one within its limit

Seed 1's mem_clk path runs from a channel's lost register through the input
queue's store enable to a block RAM write enable, almost all routing::

  Source channel[1].path.lost_last_TRELLIS_FF_Q.Q
  ...  channel[1].path.store.queue.sample_valid_LUT4_B
  ...  channel[1].path.store.queue.bank[0].storage.0.0.ADA0
  1.31 ns logic, 9.27 ns routing

The hold violations of seeds 3 and 4 are both in a camera FIFO's read-pointer
synchronizer, a direct hop from its first to its second stage on the camera
clock, which runs on fabric routing::

  clk-skew -0.87  cam_clk[6] (4,56) -> (5,56)
  hold     -0.27  channel[6].path.camera.u_capture.u_fifo.sync_read.chain[0] ... .M  (slack -0.17 ns)

What follows
------------

* The input queue registers its block RAM writes.
* On a fabric-routed write clock the FIFO's read-pointer synchronizer clocks
  its second stage on the falling edge, which gives the hop half a period.
