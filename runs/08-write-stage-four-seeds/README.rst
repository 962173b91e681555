Four seeds with the queue's write stage and the falling-edge synchronizer stage
===============================================================================

Source: commit ``40031bb``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side
by side, without ``ALLOW_FAIL``, so nextpnr had no ``--timing-allow-fail`` and
no ``--lpf-allow-unconstrained``. Seed 1 is the committed seed (``make pnr``).
Against run 7 the input queue registers its block RAM writes and the camera
FIFO's read-pointer synchronizer clocks its second stage on the falling edge.
``placement.png`` is seed 1.

Results
-------

=====================  ========  ========  ========  ========  ======
Item                   Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ======
mem_clk (MHz)          111.35    98.73     111.96    95.52     100
out_clk (MHz)          89.41     86.17     91.43     81.45     74.25
ctrl_clk (MHz)         83.36     87.62     81.73     85.27     50
mem_clk_90 (MHz)       218.82    250.13    293.77    245.22    100
slowest camera clock   128.8     117.5     135.8     132.7     75
slowest strobe         146.4     150.4     158.3     166.1     100
hold violations        0         0         0         1         0
globals                5 of 5    5 of 5    5 of 5    5 of 5    5
capture budget         pass      not run   pass      not run   pass
crossing check         pass      not run   pass      not run   pass
bitstream              packed    no        packed    no        packed
=====================  ========  ========  ========  ========  ======

TRELLIS_COMB 38,851 of 83,640 (37,669 LUTs by the unit budget), 90 DP16KD of
208, 90 MULT18X18D of 156. Placement took 1,045 to 1,553 s and routing 402 to
883 s. The committed seed and seed 3 meet every clock, hold included, pass
the capture budget and the crossing check, and pack a bitstream::

  seed 1: worst setup margin 1.039 ns: HyperRAM 6 hr_dq[49] (rise edge)
          worst hold margin 0.337 ns: camera 3 cam_data[30] (both edge)
  seed 3: worst setup margin 1.063 ns: HyperRAM 6 hr_dq[49] (fall edge)
          worst hold margin 0.651 ns: HyperRAM 7 hr_dq[56] (fall edge)
  crossing_check: 306 crossings listed, every bounded one within its limit

mem_clk keeps 11.4 % and 12.0 % on the two passing seeds, against the third
that an out-of-context unit is given. Seeds 2 and 4 miss mem_clk on camera
core paths from a channel-wide control register (holding, or the channel's
memory reset) into the core's word counter, almost all routing::

  seed 2: Source channel[4].path.camera.u_core.holding_TRELLIS_FF_Q.Q
          ...  channel[4].path.camera.u_core.jump_check_LUT4_C_D_LUT4_Z
          1.29 ns logic, 8.84 ns routing
  seed 4: Source channel[4].path.mem_rst_TRELLIS_FF_Q.Q
          ...  channel[4].path.camera.u_core.word_count_TRELLIS_FF_Q_9.LSR
          2.06 ns logic, 8.40 ns routing

Seed 4 also misses hold in camera 1's FIFO, on the same-edge hop from the
write pointer into the falling-edge write's slot register, with 0.98 ns of
fabric clock skew::

  clk-skew -0.98  cam_clk[1] (7,87) -> (6,87)
  hold     -0.27  channel[1].path.camera.u_capture.u_fifo.falling_write.write_slot ... .M  (slack -0.44 ns)

What follows
------------

* Every remaining same-edge register hop in the camera clock domain gets the
  other edge or a register pair in one tile, as the synchronizer did.
* Region constraints that keep each channel's memory-domain logic near its
  pins, since the failing mem_clk paths are 85 to 90 % routing.
