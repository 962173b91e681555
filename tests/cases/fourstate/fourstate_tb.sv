`timescale 1ns / 1ps
// Four-state reset check of tbc_top: no unknown output or control signal after reset
module fourstate_tb;

  // Reduced raster, as in the CI testbench
  localparam int ACTIVE_WORDS = 80;
  localparam int ACTIVE_LINES = 24;
  localparam int FIRST_ACTIVE_LN = 4;
  localparam int CAM_LINE_CLOCKS = 300;
  localparam int CAM_TOTAL_LINES = 30;
  localparam int CHANNELS = 8;
  localparam int VIDEO_CAMERAS = 4;

  // Checking starts this many osc_50m cycles after the last domain reset is released
  localparam int CHECK_DELAY = 100;
  localparam real RUN_NS = 150000.0;
  localparam real RESET_LIMIT_NS = 20000.0;

  localparam real OUT_PERIOD_NS = 1000.0 / 74.25;

  // Board clocks and reset
  // The board reset falls 10 ns after time 0 so that the reset synchronizers
  // see an asserting edge.
  logic osc_50m = 1'b0;
  logic vcxo_clk = 1'b0;
  logic rst_n = 1'b1;

  always #10.0 osc_50m = !osc_50m;
  always #(OUT_PERIOD_NS / 2.0) vcxo_clk = !vcxo_clk;

  initial begin
    #10.0 rst_n = 1'b0;
    #1490.0 rst_n = 1'b1;
  end

  // Pins
  logic [7:0]  cam_clk = '0;
  logic [63:0] cam_data = '0;
  wire  [63:0] hr_dq;
  wire  [7:0]  hr_rwds;
  wire  [7:0]  hr_cs_n;
  wire  [7:0]  hr_ck;
  wire         hr_reset_n;
  wire  [31:0] out_data;
  wire  [3:0]  out_clk_fwd;
  wire         dac_sclk;
  wire         dac_sync_n;
  wire         dac_din;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;

  tbc_top dut (
    .osc_50m, .rst_n, .cam_clk, .cam_data,
    .hr_dq, .hr_rwds, .hr_cs_n, .hr_ck, .hr_reset_n,
    .out_data, .out_clk_fwd, .vcxo_clk, .dac_sclk, .dac_sync_n, .dac_din,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .ref_a_line(1'b0), .ref_a_frame(1'b0), .ref_b_line(1'b0), .ref_b_frame(1'b0)
  );

  // Cameras
  // Cameras 0 to 3 send the reduced raster with timing codes and line-number
  // words, and the CRC words carry blanking. Cameras 4 to 7 run their clocks
  // and send blanking only. No HyperRAM is attached, so the memory pins float
  // whenever the design releases them.
  function automatic logic [7:0] timing_code(input bit vertical, input bit horizontal);
    return {1'b1, 1'b0, vertical, horizontal, vertical ^ horizontal, horizontal, vertical, vertical ^ horizontal};
  endfunction

  function automatic logic [7:0] line_byte(input int camera, input int line, input int slot);
    int sav = 2 * CAM_LINE_CLOCKS - 2 * ACTIVE_WORDS;
    bit vertical = line < FIRST_ACTIVE_LN || line >= FIRST_ACTIVE_LN + ACTIVE_LINES;
    logic [10:0] number = 11'(line);
    if (camera >= VIDEO_CAMERAS)
      return slot % 2 == 0 ? 8'h80 : 8'h10;
    case (slot)
      0: return 8'hFF;
      1, 2: return 8'h00;
      3: return timing_code(vertical, 1'b1);
      4: return {~number[6], number[6:0]};
      5: return {4'b1000, number[10:7]};
      default: ;
    endcase
    if (slot == sav - 4)
      return 8'hFF;
    if (slot == sav - 3 || slot == sav - 2)
      return 8'h00;
    if (slot == sav - 1)
      return timing_code(vertical, 1'b0);
    if (slot >= sav && !vertical)
      return 8'(1 + (line * 13 + slot * 7 + camera) % 254);
    return slot % 2 == 0 ? 8'h80 : 8'h10;
  endfunction

  // Each byte changes a quarter period before the edge that carries it
  for (genvar c = 0; c < CHANNELS; c++) begin : camera
    real period = OUT_PERIOD_NS * (1.0 + (c - 3.5) * 100.0e-6);

    initial begin
      #(3.1 * c);
      forever begin
        for (int line = 1; line <= CAM_TOTAL_LINES; line++) begin
          for (int slot = 0; slot < 2 * CAM_LINE_CLOCKS; slot += 2) begin
            cam_data[8 * c +: 8] = line_byte(c, line, slot);
            #(period / 4.0) cam_clk[c] = 1'b1;
            #(period / 4.0) cam_data[8 * c +: 8] = line_byte(c, line, slot + 1);
            #(period / 4.0) cam_clk[c] = 1'b0;
            #(period / 4.0);
          end
        end
      end
    end
  end

  // SPI host, mode 0 at 10 MHz
  logic [31:0] spi_shift;

  task automatic spi_byte(input logic [7:0] out_value);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out_value[i];
      #50.0 spi_sck = 1'b1;
      spi_shift = {spi_shift[30:0], spi_miso};
      #50.0 spi_sck = 1'b0;
    end
  endtask

  task automatic read_register(input logic [15:0] address);
    spi_cs_n = 1'b0;
    #50.0;
    spi_byte(8'h0B);
    spi_byte(address[15:8]);
    spi_byte(address[7:0]);
    spi_byte(8'h00);
    repeat (4)
      spi_byte(8'h00);
    #50.0 spi_cs_n = 1'b1;
  endtask

  // Check bookkeeping
  // Every signal under check has an index. A signal counts as failed from
  // its first unknown sample on, and each is reported once.
  localparam int MAX_SIGNALS = 16384;

  bit  checking = 1'b0;
  bit  stop_on_unknown = 1'b0;
  int  samples = 0;
  int  signals = 0;
  int  failed = 0;
  int  failures = 0;
  bit  seen_unknown [MAX_SIGNALS];
  real check_start_ns;

  function automatic void note(input int index, input string name, input logic value);
    if (index >= MAX_SIGNALS)
      $fatal(1, "more than %0d signals under check", MAX_SIGNALS);
    if (index >= signals)
      signals = index + 1;
    if (value === 1'bx && !seen_unknown[index]) begin
      seen_unknown[index] = 1'b1;
      failed++;
      $display("[%0.3f us] unknown: %s", $realtime / 1000.0, name);
    end
  endfunction

  // A released pin may float. Otherwise a pin must carry 0 or 1.
  function automatic void note_pin(input int index, input string name, input logic value, input logic released);
    if (released === 1'b1)
      note(index, name, value === 1'bz ? 1'b0 : ^value);
    else
      note(index, name, ^{value, released});
  endfunction

  // Top-level outputs
  task automatic check_outputs();
    note(0, "out_data", ^out_data);
    note(1, "out_clk_fwd", ^out_clk_fwd);
    note(2, "hr_cs_n", ^hr_cs_n);
    note(3, "hr_ck", ^hr_ck);
    note(4, "hr_reset_n", hr_reset_n);
    note(5, "dac_sclk", dac_sclk);
    note(6, "dac_sync_n", dac_sync_n);
    note(7, "dac_din", dac_din);
    note(8, "irq_n", irq_n);
    note_pin(9, "spi_miso", spi_miso, spi_cs_n);
    // Nothing else drives the memory pins, so a floating one can only have
    // been released by its own buffer, and an unknown output enable shows as
    // an unknown pin.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < 8; b++)
        note_pin(10 + 9 * c + b, $sformatf("hr_dq[%0d]", 8 * c + b), hr_dq[8 * c + b], 1'b1);
      note_pin(18 + 9 * c, $sformatf("hr_rwds[%0d]", c), hr_rwds[c], 1'b1);
    end
  endtask

  localparam int FIRST_INTERNAL = 10 + 9 * CHANNELS;

  // Internal control signals, expanded from control_signals.list
  `include "fourstate_probes.svh"

  // Schedule
  initial begin
    stop_on_unknown = $test$plusargs("stop_on_unknown");

    wait (rst_n === 1'b1);
    wait (dut.ctrl_rst === 1'b0 && dut.mem_rst === 1'b0 && dut.out_rst === 1'b0);
    repeat (CHECK_DELAY) @(posedge osc_50m);
    check_start_ns = $realtime;
    checking = 1'b1;
    $display("[%0.3f us] checking starts", $realtime / 1000.0);

    #20000.0;
    read_register(16'h0000);
    if (spi_shift !== 32'h5442_4331) begin
      $display("[%0.3f us] ID reads %h", $realtime / 1000.0, spi_shift);
      failures++;
    end

    #(RUN_NS - 8000.0 - $realtime);
    read_register(16'h010C);
    $display("[%0.3f us] FRAMES_IN of channel 0 reads %0d", $realtime / 1000.0, spi_shift);
  end

  always @(negedge osc_50m) begin
    if (checking) begin
      samples++;
      check_outputs();
      check_internal();
      if (stop_on_unknown && failed > 0)
        finish_run();
    end
  end

  // Activity, for the summary
  int bursts [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : burst_count
    initial bursts[c] = 0;
    always @(negedge hr_cs_n[c])
      bursts[c]++;
  end

  // Heartbeats
  // The heartbeat divider has no reset, so it must run with known values from the first camera
  // edges, through the board reset.
  int heartbeat_toggles [CHANNELS];
  int heartbeat_in_reset [CHANNELS];
  bit heartbeat_unknown [CHANNELS];

  task automatic note_heartbeat(input int c, input logic value, inout logic last);
    if (value === 1'bx || value === 1'bz)
      heartbeat_unknown[c] = 1'b1;
    else if (last !== 1'bx && value !== last) begin
      heartbeat_toggles[c]++;
      if (rst_n !== 1'b1)
        heartbeat_in_reset[c]++;
    end
    last = value;
  endtask

  logic heartbeat_last [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      heartbeat_toggles[c] = 0;
      heartbeat_in_reset[c] = 0;
      heartbeat_unknown[c] = 1'b0;
      heartbeat_last[c] = 1'bx;
    end

  always @(dut.\channel[0].path.camera.u_capture.heartbeat ) note_heartbeat(0, dut.\channel[0].path.camera.u_capture.heartbeat , heartbeat_last[0]);
  always @(dut.\channel[1].path.camera.u_capture.heartbeat ) note_heartbeat(1, dut.\channel[1].path.camera.u_capture.heartbeat , heartbeat_last[1]);
  always @(dut.\channel[2].path.camera.u_capture.heartbeat ) note_heartbeat(2, dut.\channel[2].path.camera.u_capture.heartbeat , heartbeat_last[2]);
  always @(dut.\channel[3].path.camera.u_capture.heartbeat ) note_heartbeat(3, dut.\channel[3].path.camera.u_capture.heartbeat , heartbeat_last[3]);
  always @(dut.\channel[4].path.camera.u_capture.heartbeat ) note_heartbeat(4, dut.\channel[4].path.camera.u_capture.heartbeat , heartbeat_last[4]);
  always @(dut.\channel[5].path.camera.u_capture.heartbeat ) note_heartbeat(5, dut.\channel[5].path.camera.u_capture.heartbeat , heartbeat_last[5]);
  always @(dut.\channel[6].path.camera.u_capture.heartbeat ) note_heartbeat(6, dut.\channel[6].path.camera.u_capture.heartbeat , heartbeat_last[6]);
  always @(dut.\channel[7].path.camera.u_capture.heartbeat ) note_heartbeat(7, dut.\channel[7].path.camera.u_capture.heartbeat , heartbeat_last[7]);

  // At 215 ns a toggle, the 1.5 us of board reset hold six
  task automatic check_heartbeats();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("heartbeat of channel %0d reads %0d toggles, %0d of them in the board reset", c,
               heartbeat_toggles[c], heartbeat_in_reset[c]);
      if (heartbeat_unknown[c])
        $display("heartbeat of channel %0d reads unknown", c);
      if (heartbeat_unknown[c] || heartbeat_in_reset[c] < 4)
        failures++;
    end
  endtask

  task automatic finish_run();
    check_heartbeats();
    $display("memory bursts per channel: %0d %0d %0d %0d %0d %0d %0d %0d", bursts[0], bursts[1], bursts[2],
             bursts[3], bursts[4], bursts[5], bursts[6], bursts[7]);
    $display("checked %0d signals (%0d outputs and pins, %0d internal) in %0d samples from %0.3f to %0.3f us",
             signals, FIRST_INTERNAL, signals - FIRST_INTERNAL, samples, check_start_ns / 1000.0,
             $realtime / 1000.0);
    $display("%0d passed, %0d failed", signals - failed, failed + failures);
    $finish;
  endtask

  initial begin
    #(RESET_LIMIT_NS);
    if (!checking) begin
      $display("domain resets not released %0.1f us after time 0", RESET_LIMIT_NS / 1000.0);
      $display("0 passed, 1 failed");
      $finish;
    end
    #(RUN_NS - RESET_LIMIT_NS);
    finish_run();
  end

endmodule
