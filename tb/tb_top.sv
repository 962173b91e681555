`timescale 1ns / 1ps
// Top-level testbench of tbc_top: eight cameras, eight HyperRAMs, four port receivers, SPI host
module tb #(
  parameter int ACTIVE_WORDS = 80,
  parameter int ACTIVE_LINES = 24,
  parameter int FIRST_ACTIVE_LN = 4,
  parameter int BURST_WORDS = 16,
  parameter int BUFFER_STRIDE_WORDS = 4096,
  parameter int OUT_LINE_CLOCKS = 300,
  parameter int OUT_TOTAL_LINES = 30,
  parameter int HYPERRAM_WAIT_CLOCKS = 300,
  parameter int STORED_WORDS = 4 * 4096
);

  import tb_dpi::*;

  localparam int  CHANNELS = 8;
  localparam int  PORTS = 4;
  localparam int  CAM_TOTAL_LINES = OUT_TOTAL_LINES;
  localparam int  LINE_CLOCKS_30 = OUT_LINE_CLOCKS;
  localparam int  LINE_CLOCKS_25 = OUT_LINE_CLOCKS * 6 / 5;
  localparam real OUT_PERIOD_NS = 1000.0 / 74.25;
  localparam real LINE_NS = OUT_LINE_CLOCKS * OUT_PERIOD_NS;
  localparam real FRAME_NS = OUT_TOTAL_LINES * LINE_NS;
  localparam int  SETTLE_FRAMES = 4;
  localparam int  GUARD_LINES = 10;

  // Self-test faults widen the gate's quiet window past a CK period and report any second
  // queued line as an overrun
  real gate_quiet_ns = 5.0;
  int  queue_limit = 4;

  initial begin
    if ($test$plusargs("tb_fault=gate"))
      gate_quiet_ns = 25.0;
    if ($test$plusargs("tb_fault=queue"))
      queue_limit = 1;
  end

  // Board clocks and reset
  logic osc_50m = 1'b0;
  logic vcxo_clk;
  logic vcxo_run = 1'b1;
  logic rst_n = 1'b1;

  // The board reset falls 10 ns after time 0: a reset level present from time 0 gives no edge,
  // and the asynchronous assertion of the reset synchronizers would be missed
  initial #10.0 rst_n = 1'b0;

  always #10.0 osc_50m = !osc_50m;

  // Pins
  logic [7:0]  cam_clk;
  logic [63:0] cam_data;
  wire  [63:0] hr_dq;
  wire  [7:0]  hr_rwds;
  wire  [7:0]  hr_cs_n;
  wire  [7:0]  hr_ck;
  logic        hr_reset_n;
  logic [31:0] out_data;
  logic [3:0]  out_clk_fwd;
  logic        dac_sclk;
  logic        dac_sync_n;
  logic        dac_din;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        irq_n;
  wire         ref_a_line;
  wire         ref_a_frame;
  logic        generator_ref_line;
  logic        generator_ref_frame;

  tbc_top #(
    .ACTIVE_WORDS(ACTIVE_WORDS), .ACTIVE_LINES(ACTIVE_LINES), .FIRST_ACTIVE_LN(FIRST_ACTIVE_LN),
    .BURST_WORDS(BURST_WORDS), .BUFFER_STRIDE_WORDS(BUFFER_STRIDE_WORDS),
    .OUT_LINE_CLOCKS(OUT_LINE_CLOCKS), .OUT_TOTAL_LINES(OUT_TOTAL_LINES),
    .HYPERRAM_WAIT_CLOCKS(HYPERRAM_WAIT_CLOCKS)
  ) dut (
    .osc_50m, .rst_n, .cam_clk, .cam_data,
    .hr_dq, .hr_rwds, .hr_cs_n, .hr_ck, .hr_reset_n,
    .out_data, .out_clk_fwd, .vcxo_clk, .dac_sclk, .dac_sync_n, .dac_din,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .ref_a_line, .ref_a_frame, .ref_b_line(1'b0), .ref_b_frame(1'b0)
  );

  // VCXO steered through the DAC pins, and house reference A (reference B stays idle)
  vcxo_model vcxo (
    .run(vcxo_run), .output_reset(dut.out_rst), .dac_sclk, .dac_sync_n, .dac_din, .vcxo_clk
  );

  reference_generator #(.OUT_LINE_CLOCKS(OUT_LINE_CLOCKS), .OUT_TOTAL_LINES(OUT_TOTAL_LINES)) reference (
    .sample_clock(dut.out_clk), .ref_line(generator_ref_line), .ref_frame(generator_ref_frame)
  );

  // The reference starts with its frame pulse detected reference_offset_clocks after the
  // raster's second frame start, so that the raster is that many cycles ahead of it
  real reference_offset_clocks = 0.0;

  // The register, channel register and interrupt cases judge the reset state without a house
  // reference, as at power-up, so the generator stays idle there
  initial begin
    @(negedge dut.out_rst);
    if (case_name == "registers" || case_name == "channel_registers" || case_name == "interrupts")
      wait (0);
    reference.start($realtime + (OUT_TOTAL_LINES * OUT_LINE_CLOCKS - 0.5 + reference_offset_clocks) * 13.468);

    // A later output reset restarts the raster at a new phase, and the reference is moved with
    // it, so that a case about the reset sees no jam. The genlock cases test the jam.
    forever begin
      @(negedge dut.out_rst);
      reference.restart($realtime + (OUT_TOTAL_LINES * OUT_LINE_CLOCKS - 0.5 + reference_offset_clocks) * 13.468);
    end
  end

  // Genlock monitor: the testbench's own copy of the reference synchronizer and edge detect,
  // with the raster position and loop settings of the same cycle, for the model's genlock loop
  logic [1:0]  reference_line_sync = '0;
  logic [1:0]  reference_frame_sync = '0;
  logic        reference_line_last = 1'b1;
  logic [1:0]  genlock_state_seen = '0;
  logic [56:0] genlock_settings_seen = '0;

  // Self-test faults: state changes reported 20 cycles late, frame starts one cycle late
  int          state_delay = 0;
  int          frame_delay = 0;

  initial begin
    if ($test$plusargs("tb_fault=genlock_state"))
      state_delay = 20;
    if ($test$plusargs("tb_fault=raster"))
      frame_delay = 1;
  end

  always @(posedge dut.out_clk) begin
    if (!dut.out_rst) begin
      if ({dut.out_genlock_control, dut.out_genlock_window, dut.out_dac_manual} != genlock_settings_seen) begin
        genlock_settings_seen = {dut.out_genlock_control, dut.out_genlock_window, dut.out_dac_manual};
        genlock_check_config(int'(dut.out_genlock_control), int'(dut.out_genlock_window), int'(dut.out_dac_manual));
      end
      if (dut.jam_done)
        genlock_check_jam_done(int'(dut.now));
      genlock_check_cycle(int'(dut.now), int'(dut.line_count), int'(dut.clock_count),
                          int'(reference_line_sync[1] && !reference_line_last), int'(reference_frame_sync[1]));
      if (dut.jam_valid)
        genlock_check_jam_request(int'(dut.now));
      if (dut.frame_start)
        genlock_check_frame_start(int'(dut.now) + ($realtime > 300000.0 ? frame_delay : 0));
    end
    if (dut.out_rst) begin
      genlock_state_seen = '0;
    end else if (dut.reference_state != genlock_state_seen) begin
      genlock_state_seen = dut.reference_state;
      genlock_check_state(int'(dut.reference_state), int'(dut.now) + state_delay);
    end
    reference_line_sync <= {reference_line_sync[0], ref_a_line};
    reference_frame_sync <= {reference_frame_sync[0], ref_a_frame};
    reference_line_last <= dut.out_rst ? 1'b1 : reference_line_sync[1];
  end

  always @(dut.out_rst)
    genlock_check_reset(int'(dut.out_rst), now_ps());

  // Cameras, memories and ports
  logic [CHANNELS-1:0] camera_start = '0;
  logic [CHANNELS-1:0] camera_stop = '0;
  int                  camera_resume_line [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : camera
    camera_generator #(
      .CAMERA(c), .ACTIVE_WORDS(ACTIVE_WORDS), .ACTIVE_LINES(ACTIVE_LINES),
      .FIRST_ACTIVE_LN(FIRST_ACTIVE_LN), .TOTAL_LINES(CAM_TOTAL_LINES), .MAX_LINE_CLOCKS(LINE_CLOCKS_25)
    ) generator (
      .start(camera_start[c]), .stop_request(camera_stop[c]), .resume_line(camera_resume_line[c]),
      .cam_clk(cam_clk[c]), .cam_data(cam_data[8 * c +: 8])
    );
  end

  for (genvar m = 0; m < CHANNELS; m++) begin : memory
    hyperram_model #(
      .INSTANCE(m), .STORED_WORDS(STORED_WORDS), .TVCS_NS(HYPERRAM_WAIT_CLOCKS * 10.0)
    ) device (
      .dq(hr_dq[8 * m +: 8]), .rwds(hr_rwds[m]), .cs_n(hr_cs_n[m]), .ck(hr_ck[m]), .reset_n(hr_reset_n),
      .phy_clock(dut.mem_clk), .phy_dq_enable(dut.channel[m].path.phy.dq_oe),
      .phy_rwds_enable(dut.channel[m].path.phy.rwds_oe)
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : port
    port_receiver #(
      .PORT(p), .ACTIVE_WORDS(ACTIVE_WORDS), .ACTIVE_LINES(ACTIVE_LINES),
      .OUT_LINE_CLOCKS(OUT_LINE_CLOCKS), .OUT_TOTAL_LINES(OUT_TOTAL_LINES)
    ) receiver (
      .out_data(out_data[8 * p +: 8]), .out_clk_fwd(out_clk_fwd[p]), .output_reset(dut.out_rst)
    );
  end

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  event finishing;

  // Read gate: it may change only while the strobe at the capture registers is quiet
  for (genvar c = 0; c < CHANNELS; c++) begin : gate_monitor
    real gate_change = -1.0e9;
    real strobe_edge = -1.0e9;
    real closest = 1.0e9;
    int  changes = 0;

    always @(dut.channel[c].path.phy.read_gate) begin
      gate_change = $realtime;
      changes++;
      if ($realtime - strobe_edge < closest)
        closest = $realtime - strobe_edge;
      if ($realtime - strobe_edge < gate_quiet_ns)
        checker_error("read gate", $sformatf("channel %0d: gate changed %.2f ns after a strobe edge", c,
                                             $realtime - strobe_edge));
      else
        checker_pass("read gate", 1);
    end

    always @(posedge dut.channel[c].path.phy.rwds or negedge dut.channel[c].path.phy.rwds) begin
      strobe_edge = $realtime;
      if ($realtime - gate_change < closest)
        closest = $realtime - gate_change;
      if ($realtime - gate_change < gate_quiet_ns)
        checker_error("read gate", $sformatf("channel %0d: strobe edge %.2f ns after the gate changed", c,
                                             $realtime - gate_change));
    end

    always @(finishing)
      checker_info($sformatf("channel %0d: %0d read gate changes, nearest strobe edge %.2f ns away", c, changes,
                             closest));
  end

  // Input line queue: never overrun
  for (genvar c = 0; c < CHANNELS; c++) begin : queue_monitor
    int most = 0;
    int samples = 0;

    always @(posedge dut.mem_clk) begin
      if (!dut.mem_rst) begin
        samples++;
        if (int'(dut.channel[c].path.store.queue_occupancy) > most)
          most = int'(dut.channel[c].path.store.queue_occupancy);
        if (dut.channel[c].path.store.queue_overrun || int'(dut.channel[c].path.store.queue_occupancy) > queue_limit)
          checker_error("input queue", $sformatf("channel %0d: overrun", c));
      end
    end

    always @(finishing) begin
      checker_pass("input queue", samples > 0 ? 1 : 0);
      checker_info($sformatf("channel %0d: input line queue held at most %0d lines", c, most));
    end
  end

  // Output decide and go times for the reference model
  always @(posedge dut.out_clk) begin
    if (dut.decide)
      checker_out_decide(now_ps(), longint'(dut.now), int'(dut.frame_number) + 1);
    if (dut.go)
      checker_out_go(now_ps(), longint'(dut.now), int'(dut.frame_number) + 1);
  end

  // Domain resets for the reference model, from the DUT's own reset nets, so that a PLL lock
  // loss is reported like a board reset
  always @(dut.mem_rst)
    checker_mem_reset(int'(dut.mem_rst), now_ps());

  always @(dut.out_rst)
    checker_out_reset(int'(dut.out_rst), now_ps());

  // Common tasks

  function automatic int channel_base(input int c);
    return 16'h0100 + 16'h0080 * c;
  endfunction

  // A wait that rounds to 0 ps is skipped
  task automatic wait_ns(input real duration);
    if (duration >= 0.0005)
      #(duration);
  endtask

  // Wait for output line v, h = 0
  task automatic wait_output_line(input int v);
    do
      @(posedge dut.out_clk);
    while (!(int'(dut.line_count) == v && int'(dut.clock_count) == 0));
  endtask

  task automatic wait_output_frames(input int count);
    repeat (count) begin
      do
        @(posedge dut.out_clk);
      while (!dut.frame_start);
    end
  endtask

  task automatic expect_register(input int address, input logic [31:0] value, input string what);
    logic [31:0] data;
    host.read_register(16'(address), data);
    if (data !== value)
      checker_error("registers", $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, value));
    else
      checker_pass("registers", 1);
  endtask

  // Mem line period of a camera, as the core measures it, and the aligner's safe phase
  function automatic int safe_phase_clocks(input int line_clocks, input int ppm_milli);
    real mem_cycles = line_clocks * 100.0 / 74.25 / (1.0 + ppm_milli * 1.0e-9);
    longint line_period = longint'(mem_cycles);
    longint lo = (line_period * 24330) >>> 15;
    longint excess = (ACTIVE_LINES - 1) * (lo - OUT_LINE_CLOCKS);
    return int'((excess > 0 ? excess : 0) + GUARD_LINES * OUT_LINE_CLOCKS);
  endfunction

  // Camera start delay that puts its frame start (SAV of the first active line) at `target`
  function automatic longint start_delay_for(input real target, input int line_clocks, input int ppm_milli,
                                             input int start_line);
    real period = OUT_PERIOD_NS / (1.0 + ppm_milli * 1.0e-9);
    real clocks = (FIRST_ACTIVE_LN - start_line) * line_clocks + (line_clocks - ACTIVE_WORDS) - 0.5;
    return longint'((target - $realtime - clocks * period - period) * 1000.0);
  endfunction

  // Eight cameras at 30 frames/s with small offsets and staggered phases
  function automatic void default_cameras();
    int ppm [CHANNELS] = '{0, 200, -200, 500, -500, 1000, -1000, 300};
    for (int c = 0; c < CHANNELS; c++)
      tb_plan_camera(c, ppm[c] * 1000, LINE_CLOCKS_30, 1 + (3 * c) % CAM_TOTAL_LINES, longint'(c) * 731000, 20, 1);
  endfunction

  // Cases

  string case_name;
  int    run_frames;
  logic [31:0] crc_errors_before;
  logic [31:0] dropped_before;

  task automatic case_steady();
    run_frames = 8;
  endtask

  // Camera at the output rate whose newest frame start is parked two lines below the safe phase
  task automatic case_chase_parked();
    int  safe = safe_phase_clocks(LINE_CLOCKS_30, 0);
    real target;
    checker_watch_gap(8'h01);
    wait_output_frames(1);
    target = $realtime + FRAME_NS - (safe - 2 * OUT_LINE_CLOCKS) * OUT_PERIOD_NS;
    tb_plan_camera(0, 0, LINE_CLOCKS_30, 1, start_delay_for(target, LINE_CLOCKS_30, 0, 1), 0, 1);
    camera_start[0] = 1'b1;
    checker_info($sformatf("camera 0 frame start parked %0d cycles before the output frame start, safe phase %0d",
                           safe - 2 * OUT_LINE_CLOCKS, safe));
    run_frames = 10;
  endtask

  // Camera 0.3 % slow whose phase starts just above the safe phase and drifts through it
  task automatic case_chase_slow();
    int  ppm_milli = -3000000;
    int  safe = safe_phase_clocks(LINE_CLOCKS_30, ppm_milli);
    real target;
    checker_watch_gap(8'h01);
    wait_output_frames(1);
    target = $realtime + FRAME_NS - (safe + 0.3 * OUT_LINE_CLOCKS) * OUT_PERIOD_NS;
    tb_plan_camera(0, ppm_milli, LINE_CLOCKS_30, 1, start_delay_for(target, LINE_CLOCKS_30, ppm_milli, 1), 0, 1);
    camera_start[0] = 1'b1;
    checker_info($sformatf("camera 0 at -0.3 %%, safe phase %0d cycles", safe));
    run_frames = 14;
  endtask

  task automatic case_chase_25fps();
    checker_watch_gap(8'h01);
    tb_plan_camera(0, 0, LINE_CLOCKS_25, 2, 0, 20, 1);
    run_frames = 16;
  endtask

  // Soft reset of one channel's capture in mid-traffic; the other seven stay quiet
  task automatic soft_reset_channel(input int c, input int lines);
    logic [31:0] control;
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(1 << c, now_ps(), 0);
    checker_channel_control(c, 1, 1, 1, GUARD_LINES, 16, now_ps());
    host.write_register(16'h0008, 32'h100 | (1 << c));
    wait_ns(lines * LINE_NS);
    host.write_register(16'h0008, 32'h100);
    checker_channel_control(c, 0, 1, 1, GUARD_LINES, 16, now_ps());
    // Read straight after the soft reset reaches the memory domain
    wait (dut.mem_soft_reset[c] == 1'b0);
    host.read_register(16'h0008, control);
    if (control != 32'h100)
      checker_error("registers", $sformatf("CONTROL reads 0x%08h after the soft reset", control));
    else
      checker_pass("registers", 1);
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);
  endtask

  task automatic case_reset_camera();
    wait_output_frames(4);
    soft_reset_channel(2, 3);
    run_frames = 6;
  endtask

  task automatic case_soft_reset_isolation();
    wait_output_frames(4);
    soft_reset_channel(6, ACTIVE_LINES);
    wait_output_frames(2);
    soft_reset_channel(6, 2);
    run_frames = 6;
  endtask

  // Memory PLL lock lost for 2 us: every channel loses its frames and must come back
  task automatic case_reset_memory();
    logic [31:0] value;
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES / 3);
    checker_disturb(8'hFF, now_ps(), 1);
    // The PLL model sets LOCK only once, so the lock is forced high again before release
    force dut.clocks.memory_pll.LOCK = 1'b0;
    wait_ns(2000.0);
    force dut.clocks.memory_pll.LOCK = 1'b1;
    release dut.clocks.memory_pll.LOCK;
    @(negedge dut.mem_rst);
    expect_register(16'h0128, 32'h0000_0000, "LINE_PERIOD of channel 0 after the memory reset");
    expect_register(16'h0000, 32'h5442_4331, "ID");
    host.read_register(16'h000C, value);
    if (value[2] !== 1'b1)
      checker_error("registers", $sformatf("STATUS reads 0x%08h, MEM_LOCK_LOST not set", value));
    else
      checker_pass("registers", 1);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);
    run_frames = 8;
  endtask

  // Output PLL loses its reference: the ports stop and restart on a new raster
  task automatic case_reset_output();
    logic [31:0] value;
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'hFF, now_ps(), 1);
    vcxo_run = 1'b0;
    wait_ns(1000.0);
    vcxo_run = 1'b1;
    @(negedge dut.out_rst);
    host.read_register(16'h0028, value);
    if (value[15:0] > 16'd1)
      checker_error("registers", $sformatf("OUTPUT_FRAME reads 0x%08h after the output reset", value));
    else
      checker_pass("registers", 1);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES);
    run_frames = 7;
  endtask

  // Board reset: every domain at once, with the PLLs left running
  task automatic pulse_board_reset(input real duration_ns);
    rst_n = 1'b0;
    wait_ns(duration_ns);
    rst_n = 1'b1;
  endtask

  // Twelve board resets of 1 us while the memories run bursts, each a drawn time into a burst of a
  // drawn memory. The gaps of 20 to 100 us let the captures rejoin and write again, and the longer
  // ones let the read engines start.
  task automatic case_reset_board_bursts();
    wait_output_frames(3);
    checker_disturb(8'hFF, now_ps(), 1);
    for (int pulse = 1; pulse <= 12; pulse++) begin
      int memory = tb_random(0, CHANNELS - 1);
      int into_ps = tb_random(0, 400000);
      wait_ns(tb_random(20, 100) * 1000.0);
      wait (hr_cs_n[memory] === 1'b1);
      wait (hr_cs_n[memory] === 1'b0);
      wait_ns(into_ps / 1000.0);
      checker_info($sformatf("board reset %0d, %.3f ns after CS# of memory %0d fell", pulse, into_ps / 1000.0,
                             memory));
      pulse_board_reset(1000.0);
    end
    @(negedge dut.out_rst);
    wait (!dut.mem_rst);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // Board reset of 1 to 4 us in the first active lines of the output raster, both drawn. The output
  // line queues then hold lines less than half a frame ahead of line 0, which the first frame after
  // the release asks for again.
  task automatic case_reset_output_active();
    int  line = tb_random(1, ACTIVE_LINES / 2 - 6);
    real duration_ns = tb_random(1000, 4000);
    checker_require("reset frame");
    wait_output_frames(4);
    wait_output_line(line);
    checker_disturb(8'hFF, now_ps(), 1);
    checker_info($sformatf("board reset for %.0f ns from output line %0d", duration_ns, line));
    pulse_board_reset(duration_ns);
    @(negedge dut.out_rst);
    wait (!dut.mem_rst);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // Control domain reset alone: video runs on, SPI answers in the first cycle after release
  task automatic case_reset_control();
    wait_output_frames(4);
    host.write_register(16'h0014, 32'h0000_00FF);
    wait_output_line(ACTIVE_LINES / 2);
    force dut.clocks.ctrl_reset.rst_in = 1'b1;
    wait_ns(1000.0);
    release dut.clocks.ctrl_reset.rst_in;
    @(negedge dut.ctrl_rst);
    expect_register(16'h0000, 32'h5442_4331, "ID after the control reset");
    expect_register(16'h0014, 32'h0000_0000, "IRQ_ENABLE after the control reset");
    expect_register(16'h0008, 32'h0000_0100, "CONTROL after the control reset");
    expect_register(channel_base(3), 32'h0010_0A03, "CH_CONTROL after the control reset");
    run_frames = 6;
  endtask

  // Frames of 600-class length on cameras 0 to 3 (scaled to the raster), long frames on 4 and 5
  task automatic case_short_frames();
    int short_lines = ACTIVE_LINES * 600 / 720;
    for (int c = 0; c < 4; c++)
      for (int f = 3; f < 3 + 1 + c; f++)
        tb_plan_frame(c, f, short_lines - c, -1);
    tb_plan_frame(4, 4, ACTIVE_LINES + 2, -1);
    tb_plan_frame(5, 4, ACTIVE_LINES + 1, -1);
    tb_plan_frame(5, 5, ACTIVE_LINES + 1, -1);
    run_frames = 12;
  endtask

  task automatic case_restart_no_blanking();
    tb_plan_frame(4, 3, -1, ACTIVE_LINES / 2);
    tb_plan_frame(5, 3, -1, ACTIVE_LINES / 2);
    tb_plan_frame(5, 4, -1, ACTIVE_LINES - 3);
    tb_plan_frame(6, 4, -1, 2);
    tb_plan_frame(7, 3, ACTIVE_LINES * 600 / 720, ACTIVE_LINES / 3);
    run_frames = 12;
  endtask

  // Camera 1 stops: loss at an output phase, return at a camera phase
  task automatic case_loss(input string phase, input bit line_numbers);
    int loss_line;
    int resume_line;
    case (phase)
      "after": begin
        loss_line = 1;
        resume_line = FIRST_ACTIVE_LN + 1;
      end
      "before": begin
        loss_line = OUT_TOTAL_LINES - 1;
        resume_line = FIRST_ACTIVE_LN - 1;
      end
      default: begin
        loss_line = ACTIVE_LINES / 2;
        resume_line = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
      end
    endcase
    checker_watch_loss(1);
    if (!line_numbers) begin
      host.write_register(16'(channel_base(1)), 32'h0010_0A01);
      checker_channel_control(1, 0, 1, 0, GUARD_LINES, 16, now_ps());
    end
    wait_output_frames(4);
    wait_output_line(loss_line);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = resume_line;
    camera_stop[1] = 1'b1;
    wait_ns(1.5 * FRAME_NS);
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    run_frames = 6;
  endtask

  // Camera 4: a restart whose restart line fails its CRC, and a line-number error that reads as
  // line 0 in mid-frame. Neither may start a frame.
  task automatic case_restart_bad_crc();
    int first = FIRST_ACTIVE_LN;
    host.read_register(16'(channel_base(4) + 16'h24), crc_errors_before);
    host.read_register(16'(channel_base(4) + 16'h18), dropped_before);
    tb_plan_frame(4, 3, -1, ACTIVE_LINES / 2);
    tb_plan_code(4, 4, first, 3, 32'h01);
    tb_plan_code(4, 6, first + 8, 2, 32'h08);
    checker_disturb(8'h10, now_ps(), 0);
    fork
      begin
        wait_output_frames(10);
        checker_undisturb(8'h10, now_ps(), SETTLE_FRAMES);
      end
    join_none
    run_frames = 14;
  endtask

  task automatic check_crc_counters();
    logic [31:0] crc_errors;
    logic [31:0] dropped;
    logic [31:0] frames;
    host.read_register(16'(channel_base(4) + 16'h24), crc_errors);
    host.read_register(16'(channel_base(4) + 16'h18), dropped);
    host.read_register(16'(channel_base(4) + 16'h0C), frames);
    crc_errors -= crc_errors_before;
    dropped -= dropped_before;
    checker_info($sformatf("channel 4: CRC_ERRORS +%0d, DROPPED_LINES +%0d, FRAMES_IN %0d", crc_errors, dropped,
                           frames));
    // The restart line and the 11 lines after it are not above line 11 of the cut frame, and the
    // line that reads as line 0 is dropped too
    if (crc_errors != 2 || dropped < ACTIVE_LINES / 2 + 1)
      checker_error("registers", $sformatf("channel 4: CRC_ERRORS +%0d (2 planted), DROPPED_LINES +%0d (at least %0d)",
                                           crc_errors, dropped, ACTIVE_LINES / 2 + 1));
    else
      checker_pass("registers", 1);
  endtask

  // CH_CONTROL.ENABLE of channel 2 cleared for one output frame: a loss without a clock stop
  task automatic case_enable_off();
    int          c = 2;
    logic [31:0] losses_before;
    logic [31:0] losses;
    logic [31:0] status;
    logic [31:0] shown;
    logic [31:0] value;
    wait_output_frames(4);
    host.read_register(16'(channel_base(c) + 16'h30), losses_before);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    wait_output_line(ACTIVE_LINES / 2);
    host.read_register(16'(channel_base(c) + 16'h04), shown);

    checker_disturb(1 << c, now_ps(), 0);
    checker_watch_lines(c);
    host.write_register(16'(channel_base(c)), 32'h0010_0A02);
    checker_channel_control(c, 0, 0, 1, GUARD_LINES, 16, now_ps());
    host.read_register(16'h000C, status);
    if (status[8 + c] !== 1'b1)
      checker_error("registers", $sformatf("STATUS reads 0x%08h with ENABLE of channel %0d cleared", status, c));
    else
      checker_pass("registers", 1);

    // The decide after the write repeats the frame shown, without a claim
    wait_output_frames(1);
    wait_output_line(2);
    host.read_register(16'(channel_base(c) + 16'h04), value);
    checker_info($sformatf("channel %0d: CH_STATUS 0x%08h before ENABLE = 0, 0x%08h after", c, shown, value));
    if (value[1:0] !== 2'b11 || value[3] !== shown[3] || value[15:8] !== shown[15:8])
      checker_error("registers", $sformatf({"channel %0d: CH_STATUS 0x%08h with ENABLE = 0 after 0x%08h, expected ",
                                            "REPEAT, LOST, HOLD and SHOWN_SEQ kept"}, c, value, shown));
    else
      checker_pass("registers", 1);

    wait_output_line(ACTIVE_LINES / 2);
    host.write_register(16'(channel_base(c)), 32'h0010_0A03);
    checker_channel_control(c, 0, 1, 1, GUARD_LINES, 16, now_ps());
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);

    wait_output_frames(2);
    host.read_register(16'(channel_base(c) + 16'h30), losses);
    host.read_register(16'h000C, status);
    host.read_register(16'h0010, value);
    checker_info($sformatf("channel %0d: LOSSES %0d -> %0d, STATUS 0x%08h, IRQ_STATUS 0x%08h", c, losses_before,
                           losses, status, value));
    if (losses - losses_before != 1)
      checker_error("registers", $sformatf("channel %0d: LOSSES went from %0d to %0d", c, losses_before, losses));
    else
      checker_pass("registers", 1);
    if (status[15:8] !== 8'h00)
      checker_error("registers", $sformatf("STATUS reads 0x%08h after ENABLE returned", status));
    else
      checker_pass("registers", 1);
    if (value[23:8] !== 16'((32'h10100 << c) >> 8))
      checker_error("registers", $sformatf("IRQ_STATUS reads 0x%08h, expected LOSS and REJOIN of channel %0d only",
                                           value, c));
    else
      checker_pass("registers", 1);
    run_frames = 5;
  endtask

  // Camera 1 without line numbers stops and returns in mid-frame. end_lost: the first blanking
  // line of the frame after the return has its EAV and SAV uncorrectable. Otherwise the SAV of
  // the first line numbered after the capture release is uncorrectable.
  task automatic case_provisional(input bit end_lost);
    int resume_line = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    int resumed_frame;
    // The capture leaves reset 64 heartbeat toggles (1024 camera clocks) after the return, so
    // the first EAV after that begins this line
    int release_line = resume_line + 1024 / LINE_CLOCKS_30 + 1;
    checker_watch_loss(1);
    host.write_register(16'(channel_base(1)), 32'h0010_0A01);
    checker_channel_control(1, 0, 1, 0, GUARD_LINES, 16, now_ps());
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = resume_line;
    camera_stop[1] = 1'b1;
    wait_ns(1.5 * FRAME_NS);
    resumed_frame = camera[1].generator.frame_index + 1;
    if (end_lost) begin
      tb_plan_code(1, resumed_frame, FIRST_ACTIVE_LN + ACTIVE_LINES, 1, 32'h21);
      tb_plan_code(1, resumed_frame, FIRST_ACTIVE_LN + ACTIVE_LINES, 0, 32'h21);
    end else begin
      tb_plan_code(1, resumed_frame, release_line, 0, 32'h21);
    end
    checker_info($sformatf("camera 1 resumes frame %0d at line %0d", resumed_frame, resume_line));
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    run_frames = 6;
  endtask

  task automatic case_corrupted_codes();
    int first = FIRST_ACTIVE_LN;
    // Camera 3: two corrected codes and two uncorrectable ones inside frame 3
    tb_plan_code(3, 3, first + 5, 0, 32'h04);
    tb_plan_code(3, 3, first + 7, 1, 32'h10);
    tb_plan_code(3, 3, first + 9, 0, 32'h14);
    tb_plan_code(3, 3, first + 12, 1, 32'h21);
    tb_plan_code(3, 3, 2, 0, 32'h41);
    // Camera 6: the first active line of frame 4 is lost, so its output line is substituted
    tb_plan_code(6, 4, first, 0, 32'h0C);
    // Channel 6 shows camera frame 4 with line 0 substituted somewhere in output frames 3 to 5
    checker_disturb(8'h40, now_ps(), 0);
    fork
      begin
        wait_output_frames(7);
        checker_undisturb(8'h40, now_ps(), SETTLE_FRAMES);
      end
    join_none
    run_frames = 12;
  endtask

  task automatic check_code_counters();
    logic [31:0] errors;
    logic [31:0] corrections;
    logic [31:0] repeats;
    host.read_register(16'(channel_base(3) + 16'h20), errors);
    host.read_register(16'(channel_base(3) + 16'h38), corrections);
    host.read_register(16'(channel_base(3) + 16'h1C), repeats);
    checker_info($sformatf("channel 3: CODE_ERRORS %0d, CODE_CORRECTIONS %0d, REPEATED_LINES %0d", errors,
                           corrections, repeats));
    if (errors != 3 || corrections != 2 || repeats < 2)
      checker_error("code counters",
                    $sformatf("CODE_ERRORS %0d (3 planted), CODE_CORRECTIONS %0d (2 planted), REPEATED_LINES %0d",
                              errors, corrections, repeats));
    else
      checker_pass("code counters", 1);
  endtask

// The review cases reach RTL internals that a netlist does not keep
`ifndef TB_NETLIST
`include "cases_review.svh"
`endif
`include "cases_procamp.svh"
`include "cases_ownership.svh"
`include "cases_long.svh"
`include "cases_loss.svh"
`include "cases_genlock.svh"
// The host cases reach RTL internals that a netlist does not keep
`ifndef TB_NETLIST
`include "cases_host.svh"
`else
  assign ref_a_line = generator_ref_line;
  assign ref_a_frame = generator_ref_frame;
`endif

  // Run

  // Run length limit: +stop_us ends a run early for debugging, and no case may run past
  // 40 output frames (+limit_frames), so that a stuck case ends with its summary
  initial begin
    int  stop_us;
    int  limit_frames = 40;
    real limit_ns;
    bit  early;
    void'($value$plusargs("limit_frames=%d", limit_frames));
    limit_ns = limit_frames * FRAME_NS;
    early = $value$plusargs("stop_us=%d", stop_us);
    if (early)
      limit_ns = stop_us * 1000.0;
    #(limit_ns);
    if (!early)
      checker_error("run time", $sformatf("case still running after %.0f us", limit_ns / 1000.0));
    genlock_check_finish();
    void'(checker_finish(now_ps()));
    $finish;
  end

`ifdef TB_TRACE
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb.vcd");
      $dumpvars(0, tb);
    end
  end
`endif

  initial begin
    int seed;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "steady";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    tb_seed(seed);
    checker_init(ACTIVE_WORDS, ACTIVE_LINES, OUT_LINE_CLOCKS, OUT_TOTAL_LINES, FIRST_ACTIVE_LN, OUT_PERIOD_NS * 1000.0);
    checker_set_case(case_name);
    checker_verbose(int'($test$plusargs("verbose")));
    checker_info($sformatf("case %s, seed %0d", case_name, seed));
    genlock_check_init(OUT_LINE_CLOCKS, OUT_TOTAL_LINES);
    genlock_plan();
    for (int c = 0; c < CHANNELS; c++)
      camera_resume_line[c] = 1;

    default_cameras();
    if (case_name == "chase_25fps")
      case_chase_25fps();
    if (case_name == "long")
      long_cameras();
    plan_loss_cases(case_name);
    checker_disturb(8'hFF, 0, 1);
    camera_start = 8'hFF;
    if (case_name == "chase_parked" || case_name == "chase_slow")
      camera_start[0] = 1'b0;
    camera_start &= ~cameras_started_late(case_name);

    wait_ns(1500.0);
    rst_n = 1'b1;
    @(negedge dut.out_rst);
    wait (!dut.mem_rst);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);
    expect_register(16'h0000, 32'h5442_4331, "ID");
    expect_register(16'h0004, 32'h0001_0000, "VERSION");

    case (case_name)
      "steady": case_steady();
      "chase_parked": case_chase_parked();
      "chase_slow": case_chase_slow();
      "chase_25fps": ;
      "reset_camera": case_reset_camera();
      "soft_reset_isolation": case_soft_reset_isolation();
      "reset_memory": case_reset_memory();
      "reset_output": case_reset_output();
      "reset_control": case_reset_control();
      "reset_board_bursts": case_reset_board_bursts();
      "reset_output_active": case_reset_output_active();
      "short_frames": case_short_frames();
      "restart_no_blanking": case_restart_no_blanking();
      "loss_after_ln": case_loss("after", 1'b1);
      "loss_before_ln": case_loss("before", 1'b1);
      "loss_mid_ln": case_loss("mid", 1'b1);
      "loss_after_noln": case_loss("after", 1'b0);
      "loss_before_noln": case_loss("before", 1'b0);
      "loss_mid_noln": case_loss("mid", 1'b0);
      "corrupted_codes": case_corrupted_codes();
      "restart_bad_crc": case_restart_bad_crc();
      "enable_off": case_enable_off();
      "provisional_end_lost": case_provisional(1'b1);
      "provisional_first_line_lost": case_provisional(1'b0);
`ifndef TB_NETLIST
      "capture_pointer_stops": case_capture_pointer_stops(1'b1);
      "capture_stops_unaligned": case_capture_pointer_stops(1'b0);
      "code_burst": case_code_burst();
      "jitter_at_decide": case_jitter_at_decide();
      "chase_guard_6": case_chase_guard_6();
      "provisional_loss": case_provisional_loss();
      "loss_causes_overlap": case_loss_causes_overlap();
      "provisional_close_before_go": case_provisional_close_before_go();
      "provisional_short_long": case_provisional_short_long();
      "loss_after_ln_25fps": case_loss("after", 1'b1);
      "loss_mid_ln_25fps": case_loss("mid", 1'b1);
      "max_settings_24_75fps": case_max_settings_24_75fps();
      "reset_output_in_flight": case_reset_output_in_flight();
      "enable_off_saturates": case_enable_off_saturates();
      "return_in_blanking": case_return_in_blanking();
      "reset_output_long": case_reset_output_long();
`endif
      "proc_amp": case_proc_amp();
      "proc_amp_change": case_proc_amp_change();
      "phase_at_guard": case_phase_at_guard();
      "frame_start_at_decision": case_frame_start_at_decision();
      "loss_during_read_chase": case_loss_during_read_chase();
      "loss_rejoin_loss_at_decision": case_loss_rejoin_loss_at_decision();
      "substitute_missing_line": case_substitute_missing_line();
      "long": case_long();
      "loss_sweep": case_loss_sweep();
      "loss_decide_go": case_loss_decide_go();
      "latency_mid_frame": case_latency_mid_frame();
      "short_loss_after_go": case_short_loss_after_go();
      "rejoin_25fps": case_rejoin_25fps();
      "rejoin_after_go": case_rejoin_after_go();
      "provisional_last_line_lost": case_provisional_last_line_lost();
      "hold_drop": case_hold_drop();
      "output_enable": case_output_enable();
      "genlock_acquire_ahead": case_genlock_acquire();
      "genlock_acquire_behind": case_genlock_acquire();
      "genlock_holdover": case_genlock_holdover();
      "genlock_glitches": case_genlock_glitches();
      "genlock_return_late": case_genlock_return();
      "genlock_return_early": case_genlock_return();
`ifndef TB_NETLIST
      "registers": case_registers();
      "channel_registers": case_channel_registers();
      "counters": case_counters();
      "interrupts": case_interrupts();
      "soft_reset_interrupts": case_soft_reset_interrupts();
      "loss_chased_frame": case_loss_chased_frame();
      "pll_lock": case_pll_lock();
      "latency_read": case_latency_read();
      "timing_log": case_timing_log();
`endif
      default: $fatal(1, "unknown case %s", case_name);
    endcase

    void'($value$plusargs("frames=%d", run_frames));
    wait_output_frames(run_frames);
    if (case_name == "corrupted_codes")
      check_code_counters();
    if (case_name == "restart_bad_crc")
      check_crc_counters();
    wait_output_frames(1);

    -> finishing;
    #1;
    if (tb_rtl_error_count() > 0)
      checker_error("rtl assertions", $sformatf("%0d assertion failures in the RTL", tb_rtl_error_count()));
    else
      checker_pass("rtl assertions", 1);
    genlock_check_finish();
    void'(checker_finish(now_ps()));
    $finish;
  end

endmodule
