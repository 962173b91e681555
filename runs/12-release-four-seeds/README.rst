Four seeds with the queue's parallel offsets and the jam order
=============================================================

Source: commit ``8f25898``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side
by side, without ``ALLOW_FAIL``. No RTL, constraint or flow-setting file has
changed between this commit and the commit that carries this record. Against
run 11 the input queue forms the provisional frame's two candidate offsets
side by side, and the output timing stretches the last active line before it
adds blanking lines on a jam. ``placement.png`` is seed 1.

Results
-------

=====================  ========  ========  ========  ========  ======
Item                   Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ======
mem_clk (MHz)          107.34    106.13    105.61    106.09    100
out_clk (MHz)          85.51     73.19     85.22     92.64     74.25
ctrl_clk (MHz)         92.38     89.06     90.45     87.61     50
mem_clk_90 (MHz)       157.33    213.49    284.41    252.78    100
slowest camera clock   100.6     96.1      94.3      99.2      75
slowest strobe         149.1     176.7     168.0     153.9     100
hold violations        0         0         0         0         0
globals                5 of 5    5 of 5    5 of 5    5 of 5    5
capture budget         pass      not run   pass      fail      pass
crossing check         pass      not run   pass      not run   pass
bitstream              packed    no        packed    no        packed
=====================  ========  ========  ========  ========  ======

TRELLIS_COMB 39,123 of 83,640 (37,841 LUTs by the unit budget, against
49,000), 90 DP16KD of 208 and 90 MULT18X18D of 156. Placement took about
1,300 s a seed. The committed seed 1 and seed 3 meet every clock with hold,
pass the capture budget and the crossing check, and pack a bitstream::

  seed 1: worst setup margin 1.079 ns: HyperRAM 1 hr_dq[10] (fall edge)
          worst hold margin 0.238 ns: HyperRAM 6 hr_dq[52] (fall edge)
  seed 3: worst setup margin 1.009 ns: HyperRAM 6 hr_dq[49] (rise edge)
          worst hold margin 0.603 ns: HyperRAM 1 hr_dq[9] (rise edge)

The crossing check that ``pnr.sh`` ran at this commit (300 crossings) had no
rule for LUT-RAM reads. The check of the carrying commit, with that rule, was
run afterwards on the routed netlists of seeds 1 and 3 and passes
(324 crossings); the capture FIFO's read path keeps 6.88 ns (seed 1) and
7.05 ns (seed 3) against its 11.80 ns bound.

Run 11's queue path is gone from every seed. The mem_clk limit is now the
HyperRAM read FIFO's pointer synchronizer into the PHY's read data register
(seed 1: channel 6, ``read_fifo.read_gray`` to ``rdata`` LSR, 1.68 ns of
logic and 6.84 ns of routing). mem_clk keeps 7.3 % on seed 1 and 5.6 % on
seed 3, well short of the third that an out-of-context unit is given.

Seed 2 misses out_clk at 73.19 MHz on a proc amp multiplier: channel 7's
coefficient register sits far from its MULT18X18D, 3.5 ns of logic and 9.7 ns
of routing. Seed 4 meets every clock but fails the capture budget on
HyperRAM 7 (hold margin -0.606 ns on hr_dq[62], with -0.199 and -0.065 ns on
bits 61 and 63), so the crossing check and ecppack did not run.

What follows
------------

* Register the proc amp's coefficients next to their multipliers, or use the
  MULT18X18D input registers, so that seed 2's path cannot form.
* Give the HyperRAM 7 DQ inputs a DELAYG trim from this run's capture
  delays, as HyperRAM 1 DQ0 has, or a region that keeps the capture
  registers at their pins.
* The read FIFO's reset of ``rdata`` from the pointer compare needs a
  register stage for mem_clk to reach a third of margin.
