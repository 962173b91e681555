`timescale 1ns / 1ps
// VCXO and its DAC: takes each code from the three-wire pins and pulls vcxo_clk from it
module vcxo_model #(
  parameter real NOMINAL_PERIOD_NS = 13.468,
  parameter real PULL_PPM = 50.0
) (
  input  logic run,
  input  logic output_reset,
  input  logic dac_sclk,
  input  logic dac_sync_n,
  input  logic dac_din,
  output logic vcxo_clk
);

  import tb_dpi::*;

  // Pin timing in out_clk cycles, with 2.5 % off for the pull
  localparam real EDGE_NS = 3.9 * NOMINAL_PERIOD_NS;
  localparam real GAP_NS = 7.8 * NOMINAL_PERIOD_NS;
  localparam int  FRAME_BITS = 24;

  real         offset_ppm = 0.0;
  logic [15:0] code = 16'h8000;
  int          frames = 0;
  int          aborted = 0;

  // Self-test faults: the code LSB of the third frame (dac_bit), or a control bit from the third
  // frame on (dac_frame), read inverted
  string       fault = "";

  initial void'($value$plusargs("tb_fault=%s", fault));

  // Clock
  real next_edge = 0.0;

  function automatic real frequency_ppm();
    return offset_ppm + (real'(code) - 32768.0) / 32768.0 * PULL_PPM;
  endfunction

  initial vcxo_clk = 1'b0;

  // The mid-scale period is 13,468 ps (74.25 MHz + 1 ppm), whole on the 1 ps grid, as the
  // reference model takes it. Edges are placed on their exact times and rounded one by one, so
  // the mean rate carries the pull to well below one ppm although a period is resolved to 1 ps.
  always begin
    next_edge += NOMINAL_PERIOD_NS / 2.0 / (1.0 + frequency_ppm() * 1.0e-6);
    if (next_edge - $realtime >= 0.0005)
      #(next_edge - $realtime);
    if (run)
      vcxo_clk = !vcxo_clk;
    else
      vcxo_clk = 1'b0;
  end

  // DAC input register
  logic        in_frame = 1'b0;
  int          bits;
  logic [23:0] shift;
  real         sync_fall = -1.0e9;
  real         sync_rise = -1.0e9;
  real         sclk_rise = -1.0e9;
  real         sclk_fall = -1.0e9;
  real         din_change = -1.0e9;

  function automatic logic planted_bit(input int position);
    if (frames != 2)
      return 1'b0;
    return (fault == "dac_bit" && position == FRAME_BITS - 1) || (fault == "dac_frame" && position == 2);
  endfunction

  function automatic void framing_error(input string message);
    checker_error("dac frames", $sformatf("%s at %.1f ns", message, $realtime));
  endfunction

  always @(negedge dac_sync_n) begin
    if ($realtime - sync_rise < GAP_NS)
      framing_error($sformatf("sync high for only %.1f ns", $realtime - sync_rise));
    if (dac_sclk)
      framing_error("sync falls with dac_sclk high");
    in_frame = 1'b1;
    bits = 0;
    shift = '0;
    sync_fall = $realtime;
  end

  always @(posedge dac_sclk) begin
    if (dac_sync_n)
      framing_error("dac_sclk rises outside a frame");
    else if (bits == 0 && $realtime - sync_fall < EDGE_NS)
      framing_error($sformatf("first dac_sclk rise %.1f ns after sync", $realtime - sync_fall));
    else if ($realtime - sclk_fall < EDGE_NS)
      framing_error($sformatf("dac_sclk low for only %.1f ns", $realtime - sclk_fall));
    sclk_rise = $realtime;
  end

  always @(negedge dac_sclk) begin
    if (!dac_sync_n) begin
      if ($realtime - sclk_rise < EDGE_NS)
        framing_error($sformatf("dac_sclk high for only %.1f ns", $realtime - sclk_rise));
      if ($realtime - din_change < EDGE_NS)
        framing_error($sformatf("dac_din set up only %.1f ns", $realtime - din_change));
      shift = {shift[22:0], dac_din ^ planted_bit(bits)};
      bits++;
    end
    sclk_fall = $realtime;
  end

  always @(dac_din) begin
    din_change = $realtime;
    if (dac_sync_n && dac_din)
      framing_error("dac_din high outside a frame");
    else if (!dac_sync_n && $realtime - sclk_fall < EDGE_NS)
      framing_error($sformatf("dac_din held only %.1f ns", $realtime - sclk_fall));
  end

  // The DAC loads its word at the rising edge of sync. A frame cut by the output reset is
  // dropped, as the DAC drops a frame of fewer than 24 bits.
  always @(posedge dac_sync_n) begin
    sync_rise = $realtime;
    if (in_frame) begin
      in_frame = 1'b0;
      if (bits != FRAME_BITS && output_reset) begin
        aborted++;
        checker_info($sformatf("DAC frame of %0d bits cut by the output reset at %.1f ns", bits, $realtime));
      end else if (bits != FRAME_BITS) begin
        framing_error($sformatf("frame of %0d bits", bits));
      end else if ($realtime - sclk_fall < EDGE_NS) begin
        framing_error($sformatf("sync rises %.1f ns after the last dac_sclk fall", $realtime - sclk_fall));
      end else if (shift[23:16] != 8'h00) begin
        framing_error($sformatf("control bits 0x%02h in the frame", shift[23:16]));
      end else begin
        checker_pass("dac frames", 1);
        code = shift[15:0];
        frames++;
        genlock_check_dac(int'(code), now_ps());
      end
    end
  end

endmodule
