Four seeds of the rules round: output enable, REF_STATE bundle, provisional placement
====================================================================================

Source: commit ``83d0265``, full-size parameters, nextpnr-ecp5 0.11.1, HeAP
placer, ``make synth`` and then ``bash flow/pnr.sh N`` for seeds 1 to 4 side
by side, without ``ALLOW_FAIL``. Against run 8 the RTL takes OUTPUT_ENABLE at
the frame start, sends STATUS.REF_STATE in a bundle of its own, clears the
camera decoder from a register of its own, writes the capture FIFO from the
stepped pointer without a slot register, narrows the aligner's datapath,
places a provisional frame by the core's line count and holds a provisional
frame's status until the buffer table shows it complete. ``placement.png`` is
seed 3, because seed 1 stopped before the picture.

Results
-------

=====================  ========  ========  ========  ========  ======
Item                   Seed 1    Seed 2    Seed 3    Seed 4    Target
=====================  ========  ========  ========  ========  ======
mem_clk (MHz)          96.29     96.42     106.24    102.43    100
out_clk (MHz)          90.11     89.42     90.84     92.60     74.25
ctrl_clk (MHz)         93.17     89.32     87.56     83.96     50
mem_clk_90 (MHz)       230.10    240.15    157.43    223.31    100
slowest camera clock   103.8     99.0      102.4     103.1     75
slowest strobe         154.7     171.8     162.7     180.1     100
hold violations        0         0         0         0         0
globals                5 of 5    5 of 5    5 of 5    5 of 5    5
capture budget         not run   not run   pass      pass      pass
crossing check         not run   not run   pass      pass      pass
bitstream              no        no        packed    packed    packed
=====================  ========  ========  ========  ========  ======

TRELLIS_COMB 39,164 of 83,640 (37,883 LUTs by the unit budget), 90 DP16KD,
90 MULT18X18D. Seeds 3 and 4 meet every clock with hold, pass the capture
budget and the crossing check (300 crossings), and pack::

  seed 3: worst setup margin 1.100 ns: HyperRAM 6 hr_dq[49] (fall edge)
          worst hold margin 0.463 ns: HyperRAM 2 hr_dq[19] (rise edge)
  seed 4: worst setup margin 1.157 ns: HyperRAM 2 hr_dq[22] (fall edge)
          worst hold margin 0.503 ns: HyperRAM 1 hr_dq[10] (fall edge)

The committed seed misses, and so does seed 2. Both fail on the same new
path of the input queue, from the channel's lost register through the frame
end and the provisional frame's offset into ``tail_offset``, 2.25 ns of
logic and 7.69 ns of routing::

  seed 1: Source channel[4].path.lost_last_TRELLIS_FF_Q.Q
          ...  channel[4].path.store.queue.tail_offset_TRELLIS_FF_Q_8.DI
  seed 2: Source channel[5].path.lost_last_TRELLIS_FF_Q.Q
          ...  channel[5].path.store.queue.tail_offset_TRELLIS_FF_Q_8.DI

The offset compared the core's line count with the last line seen, chose
one, compared the choice with 720 and subtracted it, three carry chains in a
row. Run 8's camera-core paths (holding and the memory reset into the word
counter) no longer appear on any seed.

The capture FIFO's LUT-RAM read, bounded afterwards by the crossing check's
new rule (two mem_clk periods less half a camera period and 1.53 ns of
fabric skew, 11.80 ns), has 6.67 to 7.43 ns of margin on the four seeds. That
check was run on these routed netlists after the run, from a later commit
of flow/crossing_check.py; the ``crossing_check.txt`` that each seed wrote
predates the rule.

What followed
-------------

* The queue forms both candidate offsets side by side, each with its own
  clamp, and chooses last (commit ``8f25898``). yosys ``equiv_simple`` and
  ``equiv_induct`` prove the queue equal to this run's at the default
  parameters (717 cells), and a planted off-by-one leaves 10 unproven.
* The jam of the output timing now stretches the last active line before it
  adds blanking lines, the order of the specification (commit ``7b09f68``).
