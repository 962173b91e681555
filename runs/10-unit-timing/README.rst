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

Not checked here: the full design on four seeds, which decides whether the mem_clk paths of run
8 are gone.
