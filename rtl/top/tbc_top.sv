// Eight-channel time-base corrector and frame synchronizer, LFE5U-85F CABGA554
module tbc_top #(
  parameter int ACTIVE_WORDS = 1280,
  parameter int ACTIVE_LINES = 720,
  parameter int FIRST_ACTIVE_LN = 26,
  parameter int BURST_WORDS = 256,
  parameter int BUFFER_STRIDE_WORDS = 1048576,
  parameter int OUT_LINE_CLOCKS = 3300,
  parameter int OUT_TOTAL_LINES = 750,
  parameter int LOSS_TIMEOUT = 256,
  parameter int HYPERRAM_RESET_CLOCKS = 200,
  parameter int HYPERRAM_WAIT_CLOCKS = 15000,
  // DQ input delays, 7 bits a pin in 25 ps steps, HyperRAM 0 in the lowest 56 bits.
  // HyperRAM 1's DQ0 (ball C8) lies across the unbonded columns from its strobe, which
  // reaches it 0.1 to 0.7 ns later than its other bits in the four routes of run 5, so
  // 20 steps (0.5 ns) move its sample point away from its hold edge.
  parameter logic [8*56-1:0] HR_DQ_DELAY = 448'd20 << 56
) (
  input  logic        osc_50m,
  input  logic        rst_n,

  (* noglobal *) input logic [7:0] cam_clk,
  input  logic [63:0] cam_data,

  inout  wire  [63:0] hr_dq,
  inout  wire  [7:0]  hr_rwds,
  output wire  [7:0]  hr_cs_n,
  output wire  [7:0]  hr_ck,
  output logic        hr_reset_n,

  output logic [31:0] out_data,
  output logic [3:0]  out_clk_fwd,
  input  logic        vcxo_clk,
  output logic        dac_sclk,
  output logic        dac_sync_n,
  output logic        dac_din,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq_n,

  input  logic        ref_a_line,
  input  logic        ref_a_frame,
  input  logic        ref_b_line,
  input  logic        ref_b_frame
);

  localparam int CHANNELS = 8;
  localparam int PORTS = 4;

  // Clocks and resets
  logic mem_clk;
  logic mem_clk_90;
  logic out_clk;
  logic out_fwd_clk;
  logic ctrl_clk;
  logic mem_rst;
  logic out_rst;
  logic ctrl_rst;
  logic mem_locked;
  logic out_locked;

  clock_reset clocks (
    .osc_50m, .vcxo_clk, .rst_n,
    .mem_clk, .mem_clk_90, .out_clk, .out_fwd_clk, .ctrl_clk,
    .mem_rst, .out_rst, .ctrl_rst, .mem_locked, .out_locked
  );

  // Memory-domain time base for the camera timing logs
  logic [31:0] mem_time;

  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      mem_time <= '0;
    else
      mem_time <= mem_time + 32'd1;
  end

  // HyperRAM power-up, shared RESET#
  logic powerup_done;

  hyperram_reset #(.RESET_CLOCKS(HYPERRAM_RESET_CLOCKS), .WAIT_CLOCKS(HYPERRAM_WAIT_CLOCKS)) memory_reset (
    .mem_clk, .mem_rst, .powerup_done, .hr_reset_n
  );

  // Output raster
  localparam int LINE_BITS  = $clog2(OUT_TOTAL_LINES);
  localparam int CLOCK_BITS = $clog2(2 * OUT_LINE_CLOCKS - 1);

  logic [LINE_BITS-1:0]  line_count;
  logic [CLOCK_BITS-1:0] clock_count;
  logic                  line_active;
  logic                  frame_start;
  logic                  decide;
  logic                  go;
  logic [15:0]           frame_number;
  logic [31:0]           now;
  logic                  jam_valid;
  logic [LINE_BITS-1:0]  jam_line;
  logic [CLOCK_BITS-1:0] jam_clock;
  logic                  jam_pending;
  logic                  jam_done;

  output_timing #(
    .ACTIVE_LINES(ACTIVE_LINES), .OUT_LINE_CLOCKS(OUT_LINE_CLOCKS), .OUT_TOTAL_LINES(OUT_TOTAL_LINES)
  ) timing (
    .out_clk, .out_rst,
    .line_count, .clock_count, .active(line_active), .line_start(), .frame_start, .decide, .go,
    .frame_number, .now,
    .jam_valid, .jam_line, .jam_clock, .jam_pending, .extending(), .jam_done,
    .ref_pulse(1'b0), .ref_phase_valid(), .ref_phase_line(), .ref_phase_clock()
  );

  // Genlock loop
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved bits of GENLOCK_CONTROL
  logic [31:0] out_genlock_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  out_genlock_window;
  logic [16:0] out_dac_manual;
  logic [1:0]  reference_state;
  logic [31:0] genlock_status;
  logic [15:0] dac_code;
  logic [31:0] genlock_phase;
  logic        reference_lost;
  logic        reference_acquired;

  genlock #(.OUT_LINE_CLOCKS(OUT_LINE_CLOCKS), .OUT_TOTAL_LINES(OUT_TOTAL_LINES)) genlock_loop (
    .out_clk, .out_rst,
    .ref_a_line, .ref_a_frame, .ref_b_line, .ref_b_frame,
    .line_count, .clock_count, .raster_jam_pending(jam_pending), .raster_jam_done(jam_done),
    .jam_valid, .jam_line, .jam_clock,
    .loop_enable(out_genlock_control[0]), .ref_select(out_genlock_control[1]),
    .jam_enable(out_genlock_control[2]), .p_shift(out_genlock_control[7:4]),
    .kp(out_genlock_control[15:8]), .ki(out_genlock_control[23:16]), .i_shift(out_genlock_control[28:24]),
    .window(out_genlock_window), .dac_manual_enable(out_dac_manual[16]), .dac_manual(out_dac_manual[15:0]),
    .dac_sclk, .dac_sync_n, .dac_din,
    .ref_state(reference_state), .status_word(genlock_status), .dac_code, .phase_word(genlock_phase),
    .ref_lost(reference_lost), .ref_acquired(reference_acquired)
  );

  // Host registers
  logic [CHANNELS-1:0][1:0][15:0]  mem_values;
  logic [CHANNELS-1:0][9:0]        mem_events;
  logic [CHANNELS-1:0]             mem_lost;
  logic [CHANNELS-1:0]             mem_loss_event;
  logic [CHANNELS-1:0]             mem_rejoin_event;
  logic [CHANNELS-1:0]             mem_channel_enable;
  logic [CHANNELS-1:0]             mem_ln_enable;
  logic [CHANNELS-1:0]             mem_soft_reset;
  logic [CHANNELS-1:0][3:0][31:0]  out_channel_words;
  logic [CHANNELS-1:0]             out_latency_event;
  logic [CHANNELS-1:0]             out_channel_enable;
  logic [CHANNELS-1:0][7:0]        out_guard_lines;
  logic [CHANNELS-1:0][7:0]        out_band_lines;
  logic [CHANNELS-1:0][8:0][11:0]  out_coefficients;
  logic [CHANNELS-1:0][2:0][8:0]   out_offsets;
  logic [CHANNELS-1:0][5:0]        log_read_index;
  logic [CHANNELS-1:0][95:0]       log_read_data;
  logic [CHANNELS-1:0][5:0]        log_write_index;

  logic output_enable;

  // MISO is released whenever the host deselects the target
  logic spi_miso_data;

  assign spi_miso = spi_cs_n ? 1'bz : spi_miso_data;

  host_registers #(.CHANNELS(CHANNELS)) host (
    .ctrl_clk, .ctrl_rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_data), .irq_n,
    .mem_clk, .mem_rst, .mem_locked, .mem_values, .mem_events, .mem_lost, .mem_loss_event,
    .mem_rejoin_event, .mem_channel_enable, .mem_ln_enable, .mem_soft_reset,
    .out_clk, .out_rst, .out_locked, .out_channel_words,
    .out_global_words({genlock_phase, {16'b0, frame_number}, {16'b0, dac_code}, genlock_status}),
    .out_latency_event, .out_reference_lost_event(reference_lost),
    .out_reference_acquired_event(reference_acquired), .out_reference_state(reference_state),
    .out_channel_enable, .out_guard_lines, .out_band_lines, .out_coefficients, .out_offsets,
    .out_output_enable(output_enable), .out_genlock_control, .out_genlock_window, .out_dac_manual,
    .log_read_index, .log_read_data, .log_write_index
  );

  // Channels
  logic [CHANNELS-1:0]             queue_request;
  logic [PORTS-1:0][9:0]           queue_line_number;
  logic [CHANNELS-1:0]             queue_grant;
  logic [CHANNELS-1:0][18:0]       queue_tag;
  logic [CHANNELS-1:0][10:0]       queue_word_index;
  logic [CHANNELS-1:0]             queue_release;
  logic [CHANNELS-1:0]             amp_valid;
  logic [CHANNELS-1:0][15:0]       amp_word;
  logic [CHANNELS-1:0][3:0]        frame_flags;
  logic [CHANNELS-1:0][22:0]       latency;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    tbc_channel #(
      .ACTIVE_WORDS(ACTIVE_WORDS), .ACTIVE_LINES(ACTIVE_LINES),
      .FIRST_ACTIVE_LN(FIRST_ACTIVE_LN), .BURST_WORDS(BURST_WORDS),
      .BUFFER_STRIDE_WORDS(BUFFER_STRIDE_WORDS), .OUT_LINE_CLOCKS(OUT_LINE_CLOCKS),
      .OUT_TOTAL_LINES(OUT_TOTAL_LINES), .LOSS_TIMEOUT(LOSS_TIMEOUT),
      .DQ_DELAY(HR_DQ_DELAY[56*c +: 56])
    ) path (
      .cam_clk(cam_clk[c]), .cam_data(cam_data[8*c +: 8]),
      .hr_dq(hr_dq[8*c +: 8]), .hr_rwds(hr_rwds[c]), .hr_cs_n(hr_cs_n[c]), .hr_ck(hr_ck[c]),
      .mem_clk, .mem_clk_90, .mem_rst_in(mem_rst), .mem_time, .powerup_done,
      .ln_enable(mem_ln_enable[c]), .soft_reset(mem_soft_reset[c] || !mem_channel_enable[c] || !powerup_done),
      .events(mem_events[c]), .loss_event(mem_loss_event[c]), .rejoin_event(mem_rejoin_event[c]),
      .lost(mem_lost[c]), .line_period(mem_values[c][0]), .lines_per_frame(mem_values[c][1][10:0]),
      .out_clk, .out_rst_in(out_rst), .now, .frame_start, .decide, .go,
      .enable(out_channel_enable[c]), .guard_lines(out_guard_lines[c]), .band_lines(out_band_lines[c]),
      .coefficients(out_coefficients[c]), .offsets(out_offsets[c]),
      .queue_request(queue_request[c]), .queue_line_number(queue_line_number[c / 2]),
      .queue_grant(queue_grant[c]), .queue_tag(queue_tag[c]), .queue_word_index(queue_word_index[c]),
      .queue_release(queue_release[c]), .amp_valid(amp_valid[c]), .amp_word(amp_word[c]),
      .frame_flags(frame_flags[c]), .latency(latency[c]), .latency_update(out_latency_event[c]),
      .host_words(out_channel_words[c]),
      .ctrl_clk, .log_read_index(log_read_index[c]), .log_read_data(log_read_data[c]),
      .log_write_index(log_write_index[c])
    );
    assign mem_values[c][1][15:11] = '0;
  end

  // Output ports, channels 2p and 2p+1
  for (genvar p = 0; p < PORTS; p++) begin : port
    port_formatter #(.PORT(p), .ACTIVE_WORDS(ACTIVE_WORDS), .OUT_LINE_CLOCKS(OUT_LINE_CLOCKS)) formatter (
      .out_clk, .out_fwd_clk, .out_rst,
      .h(clock_count), .v(10'(line_count)), .frame_number, .frame_start, .line_active, .output_enable,
      .source_flags({frame_flags[2*p+1], frame_flags[2*p]}),
      .latency({latency[2*p+1], latency[2*p]}),
      .queue_request(queue_request[2*p +: 2]), .queue_line_number(queue_line_number[p]),
      .queue_grant(queue_grant[2*p +: 2]), .queue_tag(queue_tag[2*p +: 2]),
      .queue_word_index(queue_word_index[2*p +: 2]), .queue_release(queue_release[2*p +: 2]),
      .amp_valid(amp_valid[2*p +: 2]), .amp_word(amp_word[2*p +: 2]),
      .out_data(out_data[8*p +: 8]), .out_clk_fwd(out_clk_fwd[p])
    );
  end

endmodule
