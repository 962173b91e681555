Unit timing of the camera, aligner, formatter and host changes
==============================================================

Source: commit ``c30bb23`` for the RTL (nothing in rtl/ changed after it on this line of work),
``flow/ooc.sh`` of commit ``b068e1f``, nextpnr-ecp5 0.11.1, Yosys 0.69. Each unit is synthesized
alone with ``synth_ecp5`` and placed and routed with ``--out-of-context`` at the out-of-context
targets of ``doc/clocks_resets.rst`` (mem_clk 133 MHz, cam_clk and out_clk 99 MHz, ctrl_clk
67 MHz). The camera capture and the port formatter hold DELAYG, IDDRX1F and ODDRX1F cells, which
nextpnr packs only on placed pins, so they ran with ``PINS=1`` on the balls of camera 0 and port 0
instead. The "before" column is the same script on the RTL of commit ``850983a``.

Cause
-----

Run 8 missed mem_clk on seeds 2 and 4 on camera-core paths from channel-wide control registers
(the core's hold, and the channel's copy of the memory reset) into the decoder, 85 to 90 %
routing, and seed 4 missed hold by 0.44 ns on the direct hop from the capture FIFO's write
pointer into the slot register of its falling-edge write (0.98 ns of fabric clock skew).

Fix
---

The camera core now clears its decoder from a register of its own, loaded with the next values
of the memory reset and the hold, so that it equals ``mem_rst || holding`` in every cycle (an
RTL assertion checks the equality in every simulation, so the change moves no cycle of the
specification). The core also takes its own copy of the memory reset, a sibling of the channel's
copy. The capture FIFO writes its LUT RAM on the falling edge at the slot just behind the write
pointer, with the enable from one rising-edge register, so the slot register and its same-edge
hop are gone, and with them the full flag and the read pointer's way back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target MHz
     - Before MHz
     - After MHz
   * - camera_core
     - mem_clk
     - 133
     - 146.9, 153.9, 155.7
     - 136.2, 154.6, 145.5
   * - camera_capture
     - cam_clk
     - 99
     - 136.3
     - 121.4
   * - camera_capture
     - mem_clk
     - 133
     - 299.9
     - 293.8
   * - async_fifo_gray
     - write_clk
     - 99
     - not run
     - 292.4
   * - async_fifo_gray
     - read_clk
     - 133
     - not run
     - 293.9
   * - frame_aligner
     - out_clk
     - 99
     - not run
     - 121.7
   * - port_formatter
     - out_clk
     - 99
     - not run
     - 204.6
   * - host_registers
     - ctrl_clk
     - 67
     - not run
     - 83.5
   * - host_registers
     - mem_clk
     - 133
     - not run
     - 329.6
   * - host_registers
     - out_clk
     - 99
     - not run
     - 194.3

The camera core is given for seeds 1, 2 and 3, the others for seed 1. No unit has a hold
violation. Alone, the core's worst path is its own decode (seven LUT levels from token_bad to
the LSR of frame_has_lines, 2.48 ns logic and 4.86 ns routing on seed 1), not the clear, and its
spread over three seeds (136 to 155 MHz) is as wide as the difference between before and after,
so an out-of-context run cannot show the full-chip routing of run 8. The camera clock of the
capture is lower than before because the LUT-RAM address now comes through the pointer's
decrement, a half-period path (4.8 ns of the 5.05 ns half period at 99 MHz). The aligner, 6,344
LUTs for eight after its narrower shift-add datapath (``make synth``), and the formatter were
timed for their output-enable and datapath changes, the host for its REF_STATE bundle.

Full design, seed 1
-------------------

The full design of the same commit was then placed and routed on the committed seed, ``bash
flow/pnr.sh 1`` after ``make synth`` (HeAP placer, no ``ALLOW_FAIL``, 86.9 minutes on a heavily
loaded machine). Every clock meets its target with no hold violation, the capture budget and
the crossing check pass, and the bitstream packs::

  $glbnet$mem_clk     107.69 MHz (100)     $glbnet$out_clk   88.25 MHz (74.25)
  osc_50m (ctrl_clk)   83.67 MHz (50)      mem_clk_90       201.37 MHz (100)
  cam_clk[5]           92.15 MHz (75), the slowest camera; strobes at least 167.67 MHz (100)
  hold/min-time violations reported by nextpnr: 0
  crossing_check: 300 crossings listed, every bounded one within its limit

The crossing check now lists 40 gray pointers instead of 48, because the eight capture FIFOs
no longer send their read pointer back, and host.reference_state_bundle as a bundle. The two
registers of independent bits (host.control, host.channel_control) are listed as such, and no
multi-bit register is left in plain synchronizers.

=====================  ==============  ==============
Item                   Run 8, seed 1   This run, seed 1
=====================  ==============  ==============
mem_clk (MHz)          111.35          107.69
out_clk (MHz)          89.41           88.25
ctrl_clk (MHz)         83.36           83.67
slowest camera clock   128.8           92.15
hold violations        0               0
crossings listed       306             300
=====================  ==============  ==============

The slowest camera clock, 92.15 MHz against 128.8 MHz in run 8, is the new half-period path of
the capture FIFO: the write pointer through its shared incrementer and decrement into the LUT-RAM
write address (1.63 ns logic, 4.05 ns routing, 5.67 ns of the 6.67 ns half period at 75 MHz).

The worst mem_clk path is no longer in a camera core: it runs in channel 1's HyperRAM PHY, from
the read FIFO's write-pointer synchronizer through read_valid and the PHY state into the LSR of
rdata (2.48 ns logic, 6.81 ns routing). The margin of 7.7 % is still short of the third that an
out-of-context unit is given.

Not checked here: seeds 2, 3 and 4, which missed or passed mem_clk in run 8, so whether the
camera-core misses of seeds 2 and 4 are gone is not yet shown.
