Four seeds with the loss-after-go rule in rule 4
================================================

Source: commit ``1ee19fa``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side
by side, without ``ALLOW_FAIL``. No RTL, constraint or flow-setting file has
changed between that commit and the commit that carries this record.
``placement.png`` is seed 1.

Against run 13 the RTL has one change, in the frame aligner. A loss seen
after go and over by the next decide used to hold at that decide ahead of
rules 2 and 3, so a camera frame opened after the return was held off one
output frame. The decide snapshot now keeps that loss apart, and the choice
turns it into a hold (with LOST) only when neither W nor C can be claimed,
where rule 4 would repeat a cur that the loss may have cut. There are no ECO
scripts or patches in the tree, so none is carried over.

Results
-------

=====================  ========  ========  ========  ========  ========  ======
Item                   Run 13/1  Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ========  ======
mem_clk (MHz)          111.79    108.59    104.92    103.23    111.06    100
out_clk (MHz)          94.98     92.60     81.87     94.60     91.69     74.25
ctrl_clk (MHz)         87.41     87.83     88.46     89.80     89.78     50
mem_clk_90 (MHz)       353.11    353.11    353.11    353.11    353.11    100
slowest camera clock   98.6      104.1     108.9     100.4     96.4      75
slowest strobe         148.9     166.5     159.6     166.3     176.4     100
hold violations        0         0         1         0         0         0
capture budget         pass      pass      pass      pass      pass      pass
launch budget          pass      pass      pass      pass      pass      pass
crossing check         pass      pass      pass      pass      pass      pass
bitstream              packed    packed    packed    packed    packed    packed
=====================  ========  ========  ========  ========  ========  ======

The committed seed and seeds 3 and 4 meet every clock with hold and pass
every routed check. Seed 2 meets every clock's setup but misses hold by
0.09 ns on one same-edge path of camera 5's capture FIFO, on the fabric
camera clock, whose skew between two flip-flops of one tile is 1.24 ns::

  clk-skew -1.24  cam_clk[5] (3,62) -> (3,62)
  clk-to-q  0.38  u_capture.u_fifo.write_binary_TRELLIS_FF_Q_1.Q
  routing   0.54, logic 0.16, logic 0.21, routing 0.12
  hold     -0.27  u_capture.u_fifo.write_gray_TRELLIS_FF_Q_2.DI   (slack -0.09 ns)

``flow/pnr.sh`` stops after the timing summary of a failed nextpnr run, so the
capture budget, launch budget, crossing check, picture and ``ecppack`` of seed
2 were run by hand on its routed design with the same commands; all pass and
the bitstream packs. Run 8's seed 4 missed hold on the same kind of path in
camera 1's FIFO. No constraint or RTL change was made for it here.

TRELLIS_COMB 39,902 of 83,640 (38,595 LUTs by the unit budget against 49,000;
the aligner's 7,024 is over its 6,400 share), 90 DP16KD of 208 and 90
MULT18X18D of 156. Placement took 325 s to 704 s a seed. From the reports::

  seed 1 capture: worst setup margin 0.989 ns: HyperRAM 6 hr_dq[49] (fall edge)
                  worst hold margin 0.534 ns: HyperRAM 2 hr_dq[16] (fall edge)
  seed 2 capture: worst setup margin 0.747 ns: HyperRAM 7 hr_dq[62] (rise edge)
  seed 1 launch:  worst setup margin 1.017 ns: port 0 out_data[0]
                  worst hold margin 0.471 ns: HyperRAM 0 hr_dq[0]
  seed 1 mem_clk: channel[7].path.phy.read_fifo.sync_write.chain[0] to rdata LSR,
                  2.48 ns logic, 6.73 ns routing
  seed 1 out_clk: channel[3].path.aligner.stamp_time carry to stamp_valid[2] CE,
                  2.99 ns logic, 7.81 ns routing
  crossing_check: 332 crossings listed, every bounded one within its limit
  seed 4 LUT-RAM read cam_clk -> mem_clk: channel[6] capture FIFO, margin 6.222 ns
                  against 11.804 ns

mem_clk keeps 3.2 % to 11.1 % and out_clk 10.3 % to 27.4 %, out of reach of
the third that an out-of-context unit is given. The aligner's change adds one
register to each channel and 8 LUTs to the eight aligners, and the limits of
seeds 1 and 3 are
routing-bound: the read FIFO's reset of its data register on mem_clk, 73 % and
74 % routing.

Testbench, before and after
---------------------------

Reduced raster, seed 1. Before is the RTL and reference model of run 13 with
the new case and the whole rejoin check (commit ``5c5a38c``), but without the
settle change below; after is the commit named below the table.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Before (failed checks)
     - After
   * - rejoin_after_go
     - whole rejoin 2 (channel 0: first frame without HOLD and LOST 56.01 lines after the
       return, channel 1: 58.31, against 52.4), hold time 1
     - pass (26.01 and 28.31 lines)
   * - capture_stops_unaligned
     - pass
     - pass
   * - short_loss_after_go
     - pass
     - pass

After is commit ``5d55a34``: 62 of 69 cases pass and the seven listed misses
are unchanged. With the RTL change alone, capture_stops_unaligned failed quiet
channels once. Channel 6 showed a clean frame claimed by rule 3 after a loss
seen after go, settled on it, and the next decide held by rule 4 for a later
clock stop of the case (its new frame 9.26 lines short of S, C equal to cur),
as the rule requires. The checker now settles a channel only on a clean frame
decided after its disturbance ended.

The aligner pipeline model (``make model``) carries the new rule with three
assertions; the broken copy with the old rule fails in 2 s, and the model
passes at 7.6 M states.

Sign-off on this RTL
--------------------

=======================================  ==========================================  ===========
Run                                      Result                                      Commit
=======================================  ==========================================  ===========
clean-clone ``.ci/run``                  nine gates pass, 16 min 49 s                ``64f738b``
``make coverage``                        96.2 % of RTL lines (1,597 of 1,660)        ``5d55a34``
``make netlist-sim``                     steady, 24 checks, 56 frames against model  ``5d55a34``
``make sim-full`` steady                 24 checks, 16 frames against the model      ``9e569ab``
``make sim-full`` chase_25fps            25 checks, 24 frames, chase gap 3           ``9e569ab``
``make sim-full`` max_settings_24_75fps  24 checks, 24 frames (GUARD and BAND 127)   ``9e569ab``
``make sim-full`` enable_off_saturates   25 checks, 40 frames, saturated at 133 ms   ``9e569ab``
=======================================  ==========================================  ===========

The four full-size cases ran side by side on a clean clone, 7,748 s to
13,720 s each. The full-length run was not made.
