  // Host block cases: register map, event counters, interrupts, PLL lock loss, latency reads
  // and the timing log, all through the SPI pins

  localparam logic [31:0] CH_CONTROL_RESET = 32'h0010_0A03;
  localparam int          LATENCY_LIMIT = 2 * OUT_TOTAL_LINES * OUT_LINE_CLOCKS;

  // A write takes effect when its last bit is sampled, T_CSH + T_CSW before the task returns
  localparam real         T_CSW_NS = 300.0;

  // +tb_fault=host makes every host check expect a wrong value
  bit  host_fault = 1'b0;
  real host_mem_zero_ns = 0.0;

  initial begin
    host_fault = $test$plusargs("tb_fault=host");
    host_checks_fault(int'(host_fault));
  end

  // mem_time counts from 0 at the last mem_clk edge of the memory reset
  always @(posedge dut.mem_clk)
    if (dut.mem_rst)
      host_mem_zero_ns = $realtime;

  always @(finishing) begin
    host_checks_finish();
    host.report_timing();
  end

  // Checks

  function automatic void host_expect(input string check, input string what, input logic [31:0] value,
                                      input logic [31:0] expected);
    if (host_fault)
      expected ^= 32'h1;
    if (value !== expected)
      checker_error(check, $sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
    else
      checker_pass(check, 1);
  endfunction

  function automatic void host_expect_range(input string check, input string what, input longint value,
                                            input longint low, input longint high);
    if (host_fault)
      high = low - 1;
    if (value < low || value > high)
      checker_error(check, $sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
    else
      checker_pass(check, 1);
  endfunction

  function automatic void host_expect_true(input string check, input bit condition, input string message);
    if (!condition || host_fault)
      checker_error(check, message);
    else
      checker_pass(check, 1);
  endfunction

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int bits);
    logic [31:0] upper = ~((32'h1 << bits) - 32'h1);
    logic [31:0] kept = value & ~upper;
    return kept[bits-1] ? kept | upper : kept;
  endfunction

  function automatic logic [31:0] coefficient_reset(input int k);
    return (k == 0 || k == 4 || k == 8) ? 32'h400 : 32'h0;
  endfunction

  // Line period of camera c in mem_clk cycles, from its plan
  function automatic int planned_line_period(input int c);
    int     ppm_milli;
    int     line_clocks;
    int     start_line;
    longint delay;
    int     jitter;
    int     send_ln;
    tb_camera_plan(c, ppm_milli, line_clocks, start_line, delay, jitter, send_ln);
    return int'(line_clocks * 100.0 / 74.25 / (1.0 + ppm_milli * 1.0e-9));
  endfunction

  function automatic int channel_address(input int c, input int offset);
    return channel_base(c) + offset;
  endfunction

  task automatic wait_irq_n(input logic level, input real limit_ns, output real waited);
    real start = $realtime;
    while (irq_n !== level && $realtime - start < limit_ns)
      #(5.0);
    waited = $realtime - start;
  endtask

  // Register map

  // Global words 0x00 to 0x30 with the values the testbench expects
  task automatic check_globals(input logic [31:0][31:0] words, input logic [31:0] irq_status,
                               input logic [31:0] irq_enable, input int frame_low, input int frame_high,
                               input string when);
    host_expect("registers", {"ID ", when}, words[0], 32'h5442_4331);
    host_expect("registers", {"VERSION ", when}, words[1], 32'h0001_0000);
    host_expect("registers", {"CONTROL ", when}, words[2], 32'h0000_0100);
    host_expect("registers", {"STATUS ", when}, words[3], 32'h0000_0003);
    host_expect("registers", {"IRQ_STATUS ", when}, words[4], irq_status);
    host_expect("registers", {"IRQ_ENABLE ", when}, words[5], irq_enable);
    host_expect("registers", {"GENLOCK_CONTROL ", when}, words[6], 32'h10FE_9D25);
    host_expect("registers", {"GENLOCK_STATUS ", when}, words[7], 32'h0000_0000);
    host_expect("registers", {"DAC_CODE ", when}, words[8], 32'h0000_8000);
    host_expect("registers", {"DAC_MANUAL ", when}, words[9], 32'h0000_8000);
    host_expect_range("registers", {"OUTPUT_FRAME ", when}, words[10], frame_low, frame_high);
    host_expect("registers", {"GENLOCK_PHASE ", when}, words[11], 32'h0000_0000);
    host_expect("registers", {"GENLOCK_WINDOW ", when}, words[12], 32'h0000_0010);
  endtask

  // Channel block after power-up or after a control reset in steady state. Counters are
  // exact only after the control reset, which clears them.
  task automatic check_channel_block(input int c, input logic [31:0][31:0] words, input int count,
                                     input bit counters_cleared, input longint since_ps, input longint read_ps,
                                     input string when);
    string name = $sformatf("channel %0d ", c);
    int    low = host_frame_starts(c, since_ps, read_ps - 2000000);
    int    high = host_frame_starts(c, counters_cleared ? since_ps - 2000000 : 0, read_ps);
    host_expect("registers", {name, "CH_CONTROL ", when}, words[0], CH_CONTROL_RESET);
    host_expect("registers", {name, "CH_STATUS ", when}, words[1] & 32'hFFFF_00FF, 32'h0);
    host_expect_range("registers", {name, "LATENCY ", when}, words[2], 1, LATENCY_LIMIT);
    host_expect_range("registers", {name, "FRAMES_IN ", when}, words[3], counters_cleared ? low : 1, high);
    host_expect("registers", {name, "CODE_ERRORS ", when}, words[8], 32'h0);
    host_expect("registers", {name, "LOSSES ", when}, words[12], 32'h0);
    host_expect("registers", {name, "CODE_CORRECTIONS ", when}, words[14], 32'h0);
    if (counters_cleared) begin
      host_expect("registers", {name, "DROPPED_LINES ", when}, words[6], 32'h0);
      host_expect("registers", {name, "REPEATED_LINES ", when}, words[7], 32'h0);
      host_expect("registers", {name, "CRC_ERRORS ", when}, words[9], 32'h0);
      host_expect("registers", {name, "SUBSTITUTED_LINES ", when}, words[13], 32'h0);
      host_expect("registers", {name, "SHORT_LONG_FRAMES ", when}, words[15], 32'h0);
    end
    host_expect_range("registers", {name, "LINE_PERIOD ", when}, words[10], planned_line_period(c) - 1,
                      planned_line_period(c) + 1);
    host_expect("registers", {name, "LINES_PER_FRAME ", when}, words[11], 32'(ACTIVE_LINES));
    if (count < 32)
      return;
    for (int k = 0; k < 9; k++)
      host_expect("registers", {name, $sformatf("M%0d%0d ", k / 3, k % 3), when}, words[16 + k],
                  coefficient_reset(k));
    for (int k = 0; k < 3; k++)
      host_expect("registers", {name, $sformatf("OFFSET %0d ", k), when}, words[25 + k], 32'h0);
    host_expect("registers", {name, "LOG_INDEX read index and reserved bits ", when}, words[28] & 32'hFFFF_C0FF,
                32'h0);
    host_expect_range("registers", {name, "LOG_INDEX write index ", when}, words[28][13:8], 1, 63);
    host_expect("registers", {name, "LOG_DATA1 reserved bits ", when}, words[30] & 32'hF800_0000, 32'h0);
    host_expect("registers", {name, "LOG_DATA2 reserved bits ", when}, words[31] & 32'hFFFF_E000, 32'h0);
  endtask

  // One RW register: each value written reads back as `kept`
  task automatic write_and_read(input int address, input logic [31:0] value, input logic [31:0] kept,
                                input string name);
    logic [31:0] data;
    host.write_register(16'(address), value);
    host.read_register(16'(address), data);
    host_expect("registers", $sformatf("%s after writing 0x%08h", name, value), data, kept);
  endtask

  task automatic case_registers();
    logic [31:0][31:0] words;
    logic [31:0][31:0] kept;
    logic [31:0][31:0] pattern;
    logic [31:0]       value;
    longint            read_ps;
    longint            release_ps;
    int                frame_low;
    real               waited;

    // Reset and live values after power-up
    wait_output_frames(3);
    wait_output_line(2);
    frame_low = int'(dut.frame_number);
    host.read_words(16'h0000, 13, words);
    check_globals(words, 32'h00FF_00FF, 32'h0, frame_low, int'(dut.frame_number), "after power-up");
    for (int c = 0; c < CHANNELS; c++) begin
      read_ps = now_ps();
      host.read_words(16'(channel_base(c)), 32, words);
      check_channel_block(c, words, 32, 1'b0, 0, read_ps, "after power-up");
    end

    // Unmapped addresses, the address wrap and the ignored address bits
    host.read_words(16'h0034, 32, words);
    host_expect("registers", "0x0034 to 0x00B0", words == '0 ? 32'h0 : 32'h1, 32'h0);
    host.read_words(16'h00B4, 19, words);
    host_expect("registers", "0x00B4 to 0x00FC", words == '0 ? 32'h0 : 32'h1, 32'h0);
    host.read_words(16'h0500, 32, words);
    host_expect("registers", "0x0500 to 0x057C", words == '0 ? 32'h0 : 32'h1, 32'h0);
    host.read_words(16'hFFF8, 3, words);
    host_expect("registers", "0xFFF8 and 0xFFFC", words[0] | words[1], 32'h0);
    host_expect("registers", "burst wrapping from 0xFFFC to 0x0000", words[2], 32'h5442_4331);
    host.read_register(16'h0007, value);
    host_expect("registers", "address 0x0007 (VERSION)", value, 32'h0001_0000);

    // Global RW registers, IRQ_ENABLE with irq_n at the pin
    wait_output_frames(1);
    wait_output_line(2);
    write_and_read(16'h0014, 32'hFFFF_FFFF, 32'h07FF_FFFF, "IRQ_ENABLE");
    #(100.0);
    host_expect_true("registers", irq_n === 1'b0, "irq_n high with IRQ_ENABLE all set and LATENCY bits pending");
    write_and_read(16'h0014, 32'h0000_0000, 32'h0000_0000, "IRQ_ENABLE");
    #(100.0);
    host_expect_true("registers", irq_n === 1'b1, "irq_n low with IRQ_ENABLE clear");
    write_and_read(16'h0018, 32'hFFFF_FFFF, 32'h1FFF_FFF7, "GENLOCK_CONTROL");
    write_and_read(16'h0018, 32'hAAAA_AAAA, 32'h0AAA_AAA2, "GENLOCK_CONTROL");
    write_and_read(16'h0018, 32'h10FE_9D25, 32'h10FE_9D25, "GENLOCK_CONTROL");
    write_and_read(16'h0030, 32'hFFFF_FFFF, 32'h0000_00FF, "GENLOCK_WINDOW");
    write_and_read(16'h0030, 32'h0000_005A, 32'h0000_005A, "GENLOCK_WINDOW");
    write_and_read(16'h0030, 32'h0000_0010, 32'h0000_0010, "GENLOCK_WINDOW");
    write_and_read(16'h0008, 32'hFFFF_FE00 | 32'h100, 32'h0000_0100, "CONTROL");

    // Writes to read-only words, unmapped words and STATUS leave them as they were
    for (int k = 0; k < 13; k++)
      pattern[k] = 32'hFFFF_FFFF;
    pattern[2] = 32'h0000_0100;
    pattern[4] = 32'h0000_0000;
    pattern[5] = 32'h0000_0000;
    pattern[6] = 32'h10FE_9D25;
    pattern[9] = 32'h0000_8000;
    pattern[12] = 32'h0000_0010;
    host.write_words(16'h0000, 13, pattern);
    host.write_register(16'h0034, 32'hFFFF_FFFF);
    host.write_register(16'h00FC, 32'hFFFF_FFFF);
    host.write_register(16'h0500, 32'hFFFF_FFFF);
    host.write_register(16'hFFFC, 32'hFFFF_FFFF);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    frame_low = int'(dut.frame_number);
    host.read_words(16'h0000, 13, words);
    check_globals(words, 32'h0, 32'h0, frame_low, int'(dut.frame_number), "after writes to read-only words");
    host.read_register(16'h0034, value);
    host_expect("registers", "0x0034 after a write", value, 32'h0);
    host.read_register(16'h00FC, value);
    host_expect("registers", "0x00FC after a write", value, 32'h0);
    host.read_register(16'h0500, value);
    host_expect("registers", "0x0500 after a write", value, 32'h0);
    host.read_register(16'hFFFC, value);
    host_expect("registers", "0xFFFC after a write", value, 32'h0);

    // A word cut short, an unknown command and a write to an address with bits 1:0 set
    host.write_cut(16'h0014, 32'hFFFF_FFFF, 31);
    host.read_register(16'h0014, value);
    host_expect("registers", "IRQ_ENABLE after a write cut after 31 bits", value, 32'h0);
    host.send_command(8'h03, 16'h0014, 32'hFFFF_FFFF);
    host.read_register(16'h0014, value);
    host_expect("registers", "IRQ_ENABLE after command 0x03", value, 32'h0);
    write_and_read(16'h0016, 32'h0000_0300, 32'h0000_0300, "IRQ_ENABLE written at 0x0016");
    write_and_read(16'h0014, 32'h0000_0000, 32'h0000_0000, "IRQ_ENABLE");

    // DAC_MANUAL takes the DAC at once; DAC_CODE and GENLOCK_STATUS.MANUAL follow
    write_and_read(16'h0024, 32'hFFFF_1234, 32'h0001_1234, "DAC_MANUAL");
    #(5000.0);
    host.read_register(16'h0020, value);
    host_expect("registers", "DAC_CODE with DAC_MANUAL enabled", value, 32'h0000_1234);
    host.read_register(16'h001C, value);
    host_expect("registers", "GENLOCK_STATUS with DAC_MANUAL enabled", value, 32'h0000_0008);
    write_and_read(16'h0024, 32'hFFFF_FFFF, 32'h0001_FFFF, "DAC_MANUAL");
    write_and_read(16'h0024, 32'h0000_8000, 32'h0000_8000, "DAC_MANUAL");
    #(5000.0);
    host.read_register(16'h001C, value);
    host_expect("registers", "GENLOCK_STATUS after DAC_MANUAL", value, 32'h0000_0000);

    // OUTPUT_ENABLE off and on again inside the vertical blanking, where no segment is sent
    wait_output_line(ACTIVE_LINES);
    write_and_read(16'h0008, 32'h0000_0000, 32'h0000_0000, "CONTROL");
    host.write_register(16'h0008, 32'h0000_0100);
    host_expect_true("registers", int'(dut.line_count) >= ACTIVE_LINES,
                     "CONTROL.OUTPUT_ENABLE test did not finish inside the vertical blanking");

    // Writes to the read-only words of channels 0 and 7
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
      wait_output_frames(1);
      wait_output_line(1);
      host.read_words(16'(channel_address(c, 'h04)), 15, kept);
      for (int k = 0; k < 15; k++)
        pattern[k] = 32'hFFFF_FFFF;
      host.write_words(16'(channel_address(c, 'h04)), 15, pattern);
      host.write_words(16'(channel_address(c, 'h74)), 3, pattern);
      host.read_words(16'(channel_address(c, 'h04)), 15, words);
      for (int k = 0; k < 15; k++) begin
        int offset = 4 + 4 * k;
        string what = $sformatf("channel %0d word 0x%02h after a write of 0xFFFFFFFF", c, offset);
        if (offset == 'h0C || offset == 'h04 || offset == 'h08 || offset == 'h28)
          host_expect_true("registers", words[k] != 32'hFFFF_FFFF, {what, " took the write"});
        else
          host_expect("registers", what, words[k], kept[k]);
      end
    end

    // LOG_INDEX of every channel: bits 5:0 RW, 13:8 read-only
    for (int c = 0; c < CHANNELS; c++) begin
      host.read_register(16'(channel_address(c, 'h70)), value);
      host.write_register(16'(channel_address(c, 'h70)), 32'hFFFF_FFFF);
      host.read_register(16'(channel_address(c, 'h70)), words[0]);
      host_expect("registers", $sformatf("channel %0d LOG_INDEX after writing 0xFFFFFFFF", c), words[0] & 32'hFFFF_C0FF,
                  32'h0000_003F);
      host_expect_range("registers", $sformatf("channel %0d LOG_INDEX write index", c), words[0][13:8], value[13:8],
                        value[13:8] + 1);
      host.write_register(16'(channel_address(c, 'h70)), 32'h0);
    end
    run_frames = 2;
  endtask

  // CH_CONTROL and the proc amp words of every channel, one channel per output frame. Each
  // value is restored before decide (CH_CONTROL) or before the next frame start (proc amp),
  // so the output domain never takes it. The proc amp pattern goes into words 0x40 to 0x54 of
  // even channels and 0x58 to 0x6C of odd ones. Then CH_CONTROL.ENABLE and LN_ENABLE at 0 on
  // channel 7, which is a loss of that channel, and a control reset alone.
  task automatic case_channel_registers();
    logic [31:0][31:0] words;
    logic [31:0][31:0] pattern;
    logic [31:0]       value;
    longint            read_ps;
    longint            release_ps;
    int                frame_low;
    int                first;

    wait_output_frames(3);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_output_frames(1);
      #(1000.0);
      write_and_read(channel_address(c, 'h00), 32'hFFFF_FFFF, 32'h007F_7F03, $sformatf("channel %0d CH_CONTROL", c));
      write_and_read(channel_address(c, 'h00), 32'h5A5A_5A5B, 32'h005A_5A03, $sformatf("channel %0d CH_CONTROL", c));
      host.write_register(16'(channel_address(c, 'h00)), CH_CONTROL_RESET);
      host_expect_true("registers", int'(dut.line_count) < ACTIVE_LINES,
                       $sformatf("channel %0d CH_CONTROL not restored before decide", c));
      first = c % 2 == 0 ? 0 : 6;
      for (int k = 0; k < 6; k++)
        pattern[k] = 32'h1234_5000 + 32'h0000_0357 * (first + k + 1) + (k[0] ? 32'h800 : 32'h0);
      host.write_words(16'(channel_address(c, 'h40 + 4 * first)), 6, pattern);
      host.read_words(16'(channel_address(c, 'h40 + 4 * first)), 6, words);
      for (int k = 0; k < 6; k++)
        host_expect("registers", $sformatf("channel %0d word 0x%02h after writing 0x%08h", c, 'h40 + 4 * (first + k),
                                           pattern[k]), words[k], sign_extend(pattern[k], first + k < 9 ? 12 : 9));
      for (int k = 0; k < 6; k++)
        pattern[k] = first + k < 9 ? coefficient_reset(first + k) : 32'h0;
      host.write_words(16'(channel_address(c, 'h40 + 4 * first)), 6, pattern);
      host_expect_true("registers", int'(dut.line_count) < OUT_TOTAL_LINES - 1,
                       $sformatf("channel %0d proc amp words not restored before the frame start", c));
      host.read_register(16'(channel_address(c, 'h00)), value);
      host_expect("registers", $sformatf("channel %0d CH_CONTROL restored", c), value, CH_CONTROL_RESET);
      host.read_words(16'(channel_address(c, 'h40 + 4 * first)), 6, words);
      for (int k = 0; k < 6; k++)
        host_expect("registers", $sformatf("channel %0d word 0x%02h restored", c, 'h40 + 4 * (first + k)), words[k],
                    pattern[k]);
    end

    // ENABLE and LN_ENABLE
    wait_output_frames(1);
    wait_output_line(2);
    checker_disturb(8'h80, now_ps(), 0);
    host.write_register(16'(channel_address(7, 'h00)), 32'h0010_0A00);
    checker_channel_control(7, 0, 0, 0, GUARD_LINES, 16, now_ps());
    host.read_register(16'(channel_address(7, 'h00)), value);
    host_expect("registers", "channel 7 CH_CONTROL after writing 0x00100A00", value, 32'h0010_0A00);
    host.write_register(16'(channel_address(7, 'h00)), CH_CONTROL_RESET);
    checker_channel_control(7, 0, 1, 1, GUARD_LINES, 16, now_ps());
    checker_undisturb(8'h80, now_ps(), SETTLE_FRAMES);
    wait_output_frames(SETTLE_FRAMES + 1);

    // Control reset alone, with RW registers away from their reset values; the counters
    // read 0 afterwards, apart from the frames that started since
    wait_output_line(2);
    host.write_register(16'h0014, 32'h0000_0001);
    host.write_register(16'h0030, 32'h0000_0033);
    host.write_register(16'h0024, 32'h0000_4321);
    host.write_register(16'h0018, 32'h10FE_9D21);
    host.write_register(16'(channel_address(0, 'h70)), 32'h0000_0005);
    force dut.clocks.ctrl_reset.rst_in = 1'b1;
    wait_ns(1000.0);
    release dut.clocks.ctrl_reset.rst_in;
    @(negedge dut.ctrl_rst);
    release_ps = now_ps();
    frame_low = int'(dut.frame_number);
    host.read_words(16'h0000, 13, words);
    check_globals(words, 32'h0, 32'h0, frame_low, int'(dut.frame_number), "after the control reset");
    for (int c = 0; c < CHANNELS; c++) begin
      read_ps = now_ps();
      host.read_words(16'(channel_base(c)), 16, words);
      check_channel_block(c, words, 16, 1'b1, release_ps, read_ps, "after the control reset");
    end
    host.read_register(16'(channel_address(0, 'h70)), value);
    host_expect("registers", "channel 0 LOG_INDEX read index after the control reset", value & 32'h3F, 32'h0);
    run_frames = 2;
  endtask

  // Event counters

  // Counter words 0x0C to 0x3C of every channel, two channels early in each output frame,
  // with the start time and the output frame of each read
  task automatic read_counters(output logic [31:0] counts [CHANNELS][13], output longint read_ps [CHANNELS],
                               output int frames [CHANNELS]);
    logic [31:0][31:0] words;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % 2 == 0) begin
        wait_output_frames(1);
        wait_output_line(1);
      end
      read_ps[c] = now_ps();
      frames[c] = int'(dut.frame_number);
      host.read_words(16'(channel_address(c, 'h0C)), 13, words);
      for (int k = 0; k < 13; k++)
        counts[c][k] = words[k];
      host_expect_true("counters", int'(dut.frame_number) == frames[c],
                       $sformatf("channel %0d counters not read inside one output frame", c));
    end
  endtask

  // Sets a counter word in the block RAM near its wrap. The arrival bits (the low 4 bits of
  // a code counter, the low 2 of the others, and bits 33:32 of SHORT_LONG_FRAMES) are kept,
  // because the scanner takes them as the count of events already added. The write waits
  // until the scanner is on another channel.
  task automatic preset_counter(input int c, input int word, input logic [31:0] value);
    logic [33:0] old;
    logic [33:0] kept;
    bit          bursty = word == 'h8 || word == 'hE;
    do
      @(negedge dut.ctrl_clk);
    while (int'(dut.host.counters.scan_channel) != (c + 4) % CHANNELS);
    old = dut.host.counters.storage[c * 16 + word];
    kept = bursty ? 34'hF : 34'h3;
    if (word == 'hF)
      kept |= 34'h3_0000_0000;
    dut.host.counters.storage[c * 16 + word] = (old & kept) | ({2'b0, value} & ~kept);
    checker_info($sformatf("channel %0d counter word 0x%0h preset from 0x%09h to 0x%09h", c, 4 * word, old,
                           dut.host.counters.storage[c * 16 + word]));
  endtask

  // The events planted per channel, counted by the testbench: offsets 0x18 DROPPED_LINES,
  // 0x1C REPEATED_LINES, 0x20 CODE_ERRORS, 0x24 CRC_ERRORS, 0x30 LOSSES, 0x38
  // CODE_CORRECTIONS, 0x3C SHORT_LONG_FRAMES
  int planted [CHANNELS][13];

  task automatic plant_counter_events();
    int first = FIRST_ACTIVE_LN;
    int last = FIRST_ACTIVE_LN + ACTIVE_LINES - 1;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 13; k++)
        planted[c][k] = 0;

    // Camera 0: every SAV and EAV of frame 8 corrected, two codes per line and a SAV and the
    // EAV after it 80 words apart, the densest a camera can send. Each EAV after an active
    // line also fails that line's CRC.
    for (int n = 1; n <= CAM_TOTAL_LINES; n++) begin
      tb_plan_code(0, 8, n, 0, 32'h01 << (n % 7));
      tb_plan_code(0, 8, n, 1, 32'h01 << ((n + 3) % 7));
    end
    planted[0][11] = 2 * CAM_TOTAL_LINES;
    planted[0][6] = ACTIVE_LINES;

    // Camera 1: frame 8 restarts after 12 lines and frame 9 after 3, two short frames
    tb_plan_frame(1, 8, -1, ACTIVE_LINES / 2);
    tb_plan_frame(1, 9, -1, 3);
    planted[1][12] = 2;

    // Camera 2: frames 7 to 11 six lines long, so the camera falls a frame behind
    for (int f = 7; f <= 11; f++)
      tb_plan_frame(2, f, ACTIVE_LINES + 6, -1);
    planted[2][3] = 5 * 6;
    planted[2][12] = 5 * 32'h1_0000;

    // Camera 3: SAV and ending EAV of three consecutive active lines uncorrectable, so three
    // lines are lost, each with two code errors. A line whose SAV is in error has no CRC check.
    for (int n = first + 4; n <= first + 6; n++) begin
      tb_plan_code(3, 8, n, 0, 32'h03);
      tb_plan_code(3, 8, n + 1, 1, 32'h03);
    end
    planted[3][5] = 6;
    planted[3][4] = 3;

    // Camera 4: bad CR0 words after six active lines
    for (int i = 0; i < 3; i++) begin
      int n = first + (i == 0 ? 2 : (i == 1 ? 6 : 16));
      tb_plan_code(4, 8, n, 3, 32'h04);
      tb_plan_code(4, 9, n, 3, 32'h04);
    end
    planted[4][6] = 6;

    // Camera 6: twenty corrected codes in the blanking of frames 8 and 9, four short frames
    // and a long one
    for (int n = 1; n < first; n++) begin
      tb_plan_code(6, 8, n, 0, 32'h02);
      tb_plan_code(6, 8, n, 1, 32'h10);
      tb_plan_code(6, 9, n, 0, 32'h20);
      tb_plan_code(6, 9, n, 1, 32'h04);
    end
    for (int n = last + 2; n <= last + 3; n++) begin
      tb_plan_code(6, 8, n, 0, 32'h02);
      tb_plan_code(6, 8, n, 1, 32'h10);
      tb_plan_code(6, 9, n, 0, 32'h20);
      tb_plan_code(6, 9, n, 1, 32'h04);
    end
    planted[6][11] = 4 * (first - 1) + 8;
    for (int f = 10; f <= 13; f++)
      tb_plan_frame(6, f, ACTIVE_LINES - 4, -1);
    tb_plan_frame(6, 14, ACTIVE_LINES + 1, -1);
    planted[6][12] = 4 + 32'h1_0000;
    planted[6][3] = 1;
  endtask

  task automatic case_counters();
    logic [31:0] start_counts [CHANNELS][13];
    logic [31:0] end_counts [CHANNELS][13];
    longint      start_ps [CHANNELS];
    longint      end_ps [CHANNELS];
    int          start_frame [CHANNELS];
    int          end_frame [CHANNELS];
    string       names [13] = '{"FRAMES_IN", "DROPPED_FRAMES", "REPEATED_FRAMES", "DROPPED_LINES", "REPEATED_LINES",
                                "CODE_ERRORS", "CRC_ERRORS", "LINE_PERIOD", "LINES_PER_FRAME", "LOSSES",
                                "SUBSTITUTED_LINES", "CODE_CORRECTIONS", "SHORT_LONG_FRAMES"};

    plant_counter_events();

    // Counters of channel 6 near their wrap
    preset_counter(6, 'h3, 32'hFFFF_FFFC);
    preset_counter(6, 'hE, 32'hFFFF_FFF0);
    preset_counter(6, 'hF, 32'h0000_FFFC);
    read_counters(start_counts, start_ps, start_frame);

    // Camera 5 stops in its vertical blanking for a third of a frame and returns in the
    // blanking after the active lines, so that its capture is released before the next frame
    // start and no frame is cut
    wait (camera[5].generator.frame_index == 9);
    wait (camera[5].generator.line_number == FIRST_ACTIVE_LN + ACTIVE_LINES + 1);
    checker_disturb(8'h20, now_ps(), 0);
    camera_resume_line[5] = FIRST_ACTIVE_LN + ACTIVE_LINES + 1;
    camera_stop[5] = 1'b1;
    wait_ns(FRAME_NS / 3.0);
    camera_stop[5] = 1'b0;
    checker_undisturb(8'h20, now_ps(), SETTLE_FRAMES);
    planted[5][9] = 1;

    // Every planted frame has passed once cameras 2 and 6 are at frame 16
    wait (camera[2].generator.frame_index >= 16);
    wait (camera[6].generator.frame_index >= 16);
    read_counters(end_counts, end_ps, end_frame);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 5)
        host_frame_counts(c, start_frame[c], end_frame[c], int'(end_counts[c][1] - start_counts[c][1]),
                          int'(end_counts[c][2] - start_counts[c][2]), int'(end_counts[c][10] - start_counts[c][10]));

    // Every counter against the planted events; FRAMES_IN against the camera frame starts
    for (int c = 0; c < CHANNELS; c++) begin
      int starts_low = host_frame_starts(c, start_ps[c], end_ps[c] - 2000000);
      int starts_high = host_frame_starts(c, start_ps[c] - 2000000, end_ps[c]);
      for (int k = 0; k < 13; k++) begin
        logic [31:0] delta = end_counts[c][k] - start_counts[c][k];
        string what = $sformatf("channel %0d %s went from 0x%08h to 0x%08h", c, names[k], start_counts[c][k], end_counts[c][k]);
        if (k == 1 || k == 2 || k == 7 || k == 8 || k == 10)
          continue;
        if (k == 0)
          host_expect_range("counters", what, delta, starts_low + planted[c][0], starts_high + planted[c][0]);
        else
          host_expect("counters", what, delta, 32'(planted[c][k]));
      end
    end
    checker_info($sformatf("channel 6: FRAMES_IN 0x%08h, CODE_CORRECTIONS 0x%08h, SHORT_LONG_FRAMES 0x%08h",
                           end_counts[6][0], end_counts[6][11], end_counts[6][12]));
    host_expect_true("counters", end_counts[6][0] < 32'h40 && end_counts[6][11] < 32'h20 && end_counts[6][12][31:16] == 16'h2 &&
                     end_counts[6][12][15:0] < 16'h10, "channel 6 counters did not wrap");
    run_frames = 3;
  endtask

  // Interrupts

  // Clears one cause and enables it alone; irq_n must be high then
  task automatic arm_interrupt(input int bit_index, input string name);
    host.write_register(16'h0010, 32'h1 << bit_index);
    host.write_register(16'h0014, 32'h1 << bit_index);
    #(100.0);
    host_expect_true("interrupts", irq_n === 1'b1, $sformatf("%s: irq_n low before the event", name));
  endtask

  // The cause pulls irq_n low within `limit_ns` of `since`, its bit reads set, a W1C of every
  // other bit leaves it set, and a W1C of the bit releases irq_n
  task automatic check_interrupt(input int bit_index, input real since, input real limit_ns, input string name);
    logic [31:0] value;
    real         waited;
    wait_irq_n(1'b0, limit_ns - ($realtime - since), waited);
    host_expect_true("interrupts", irq_n === 1'b0,
                     $sformatf("%s: irq_n still high %.0f ns after the event", name, $realtime - since));
    host.read_register(16'h0010, value);
    host_expect_true("interrupts", value[bit_index] === 1'b1,
                     $sformatf("%s: IRQ_STATUS 0x%08h without bit %0d", name, value, bit_index));
    host.write_register(16'h0010, ~(32'h1 << bit_index));
    #(100.0);
    host_expect_true("interrupts", irq_n === 1'b0, $sformatf("%s: irq_n released by a W1C of the other bits", name));
    host.write_register(16'h0010, 32'h1 << bit_index);
    #(100.0);
    host.read_register(16'h0010, value);
    host_expect_true("interrupts", irq_n === 1'b1 && value[bit_index] === 1'b0,
                     $sformatf("%s: irq_n %b and IRQ_STATUS 0x%08h after the W1C", name, irq_n, value));
    host.write_register(16'h0014, 32'h0);
  endtask

  // Reference pulses at the output line rate, at any phase; the loop and the jam are
  // switched off, so the raster never moves
  bit   reference_run = 1'b0;
  logic host_ref_line = 1'b0;
  logic host_ref_frame = 1'b0;

  assign ref_a_line = reference_run ? host_ref_line : generator_ref_line;
  assign ref_a_frame = reference_run ? host_ref_frame : generator_ref_frame;

  initial begin
    forever begin
      wait (reference_run);
      for (int line = 0; reference_run; line++) begin
        host_ref_frame = line % OUT_TOTAL_LINES == 0;
        #(100.0);
        host_ref_line = 1'b1;
        #(200.0);
        host_ref_line = 1'b0;
        #(100.0);
        host_ref_frame = 1'b0;
        #(LINE_NS - 400.0);
      end
    end
  end

  task automatic case_interrupts();
    logic [31:0] value;
    real         since;

    // Causes are set whatever the enables hold, and irq_n stays high with nothing enabled
    wait_output_frames(3);
    wait_output_line(2);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    host.read_register(16'h0010, value);
    host_expect("interrupts", "IRQ_STATUS after a W1C of every bit", value, 32'h0);
    wait_output_frames(1);
    #(1000.0);
    host.read_register(16'h0010, value);
    host_expect("interrupts", "IRQ_STATUS after a frame start with nothing enabled", value, 32'h0000_00FF);
    host_expect_true("interrupts", irq_n === 1'b1, "irq_n low with IRQ_ENABLE clear");

    // LATENCY of each channel at the output frame start
    for (int c = 0; c < CHANNELS; c++) begin
      arm_interrupt(c, $sformatf("LATENCY %0d", c));
      wait_output_frames(1);
      check_interrupt(c, $realtime, 500.0, $sformatf("LATENCY %0d", c));
    end

    // LOSS and REJOIN of camera 3 stopping its clock
    wait_output_frames(1);
    wait_output_line(ACTIVE_LINES / 2);
    arm_interrupt(11, "LOSS 3");
    checker_disturb(8'h08, now_ps(), 0);
    camera_resume_line[3] = FIRST_ACTIVE_LN + ACTIVE_LINES + 1;
    camera_stop[3] = 1'b1;
    since = $realtime;
    check_interrupt(11, since, 3500.0, "LOSS 3 after a clock stop");
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[11] === 1'b1, $sformatf("STATUS 0x%08h without CH_LOST of camera 3", value));
    arm_interrupt(19, "REJOIN 3");
    wait_ns(FRAME_NS / 4.0);
    camera_stop[3] = 1'b0;
    since = $realtime;
    check_interrupt(19, since, 16000.0, "REJOIN 3 after the clock returns");
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[11] === 1'b0, $sformatf("STATUS 0x%08h with CH_LOST of camera 3", value));
    checker_undisturb(8'h08, now_ps(), SETTLE_FRAMES);

    // REF_ACQUIRED after two accepted frame pulses, REF_LOST when the pulses stop
    host.write_register(16'h0018, 32'h10FE_9D20);
    arm_interrupt(25, "REF_ACQUIRED");
    reference_run = 1'b1;
    check_interrupt(25, $realtime, 3.5 * FRAME_NS, "REF_ACQUIRED");
    host.read_register(16'h001C, value);
    host_expect_true("interrupts", value[1:0] == 2'd1 || value[1:0] == 2'd2,
                     $sformatf("GENLOCK_STATUS 0x%08h, expected ACQUIRING or LOCKED", value));
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[5:4] == 2'd1 || value[5:4] == 2'd2,
                     $sformatf("STATUS 0x%08h, expected REF_STATE ACQUIRING or LOCKED", value));
    arm_interrupt(24, "REF_LOST");
    reference_run = 1'b0;
    check_interrupt(24, $realtime, 2.0 * LINE_NS, "REF_LOST");
    host.read_register(16'h001C, value);
    host_expect_true("interrupts", value[1:0] == 2'd3, $sformatf("GENLOCK_STATUS 0x%08h, expected HOLDOVER", value));
    host.read_register(16'h0020, value);
    host_expect("interrupts", "DAC_CODE with the loop disabled", value, 32'h0000_8000);
    host.write_register(16'h0018, 32'h10FE_9D25);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // LOSS and REJOIN of channel 6 in a soft reset of about 45 us in mid-frame
  task automatic case_soft_reset_interrupts();
    wait (int'(dut.frame_number) == 15);
    wait_output_line(ACTIVE_LINES / 2);
    arm_interrupt(14, "LOSS 6");
    checker_disturb(8'h40, now_ps(), 0);
    checker_channel_control(6, 1, 1, 1, GUARD_LINES, 16, now_ps());
    host.write_register(16'h0008, 32'h0000_0140);
    check_interrupt(14, $realtime - T_CSW_NS, 1000.0, "LOSS 6 after a soft reset");
    arm_interrupt(22, "REJOIN 6");
    host.write_register(16'h0008, 32'h0000_0100);
    checker_channel_control(6, 0, 1, 1, GUARD_LINES, 16, now_ps());
    check_interrupt(22, $realtime - T_CSW_NS, 16000.0, "REJOIN 6 after the soft reset");
    checker_undisturb(8'h40, now_ps(), SETTLE_FRAMES);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // Camera 5 stops in mid-frame while the output shows the frame it is writing
  task automatic case_loss_chased_frame();
    checker_watch_loss(5);
    wait (camera[5].generator.frame_index == 9);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'h20, now_ps(), 0);
    camera_resume_line[5] = FIRST_ACTIVE_LN + ACTIVE_LINES + 1;
    camera_stop[5] = 1'b1;
    wait_ns(FRAME_NS / 3.0);
    camera_stop[5] = 1'b0;
    checker_undisturb(8'h20, now_ps(), SETTLE_FRAMES);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // Each PLL loses lock for 10 us: its sticky bit, the shared interrupt and the LOCKED bit.
  // The memory PLL's LOCK is forced low. The output PLL loses lock because the VCXO stops,
  // which also stops the forwarded clocks, so that the port receivers start again; with
  // out_clk running they would take the fill of the output reset as a cut segment.
  task automatic pll_lock_loss(input bit output_pll);
    logic [31:0] value;
    real         since;
    real         waited;
    int          lock_bit = output_pll ? 1 : 0;
    int          lost_bit = output_pll ? 3 : 2;
    string       name = output_pll ? "output PLL" : "memory PLL";

    wait_output_frames(1);
    wait_output_line(3);
    host.write_register(16'h000C, 32'h0000_000C);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    host.write_register(16'h0014, 32'h0400_0000);
    checker_disturb(8'hFF, now_ps(), 1);
    if (output_pll)
      vcxo_run = 1'b0;
    else
      force dut.clocks.memory_pll.LOCK = 1'b0;
    since = $realtime;
    wait_irq_n(1'b0, 500.0, waited);
    host_expect_true("interrupts", irq_n === 1'b0, $sformatf("PLL_LOCK_LOST: irq_n high 500 ns after the %s lost lock", name));
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[lock_bit] === 1'b0 && value[lost_bit] === 1'b1 && value[5 - lost_bit] === 1'b0,
                     $sformatf("STATUS 0x%08h while the %s is unlocked", value, name));
    wait_ns(10000.0 - ($realtime - since));
    if (output_pll) begin
      vcxo_run = 1'b1;
      @(negedge dut.out_rst);
    end else begin
      force dut.clocks.memory_pll.LOCK = 1'b1;
      release dut.clocks.memory_pll.LOCK;
      @(negedge dut.mem_rst);
    end
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[lock_bit] === 1'b1 && value[lost_bit] === 1'b1,
                     $sformatf("STATUS 0x%08h after the %s locked again", value, name));
    host.read_register(16'h0010, value);
    host_expect_true("interrupts", value[26] === 1'b1, $sformatf("IRQ_STATUS 0x%08h without PLL_LOCK_LOST", value));
    host.write_register(16'h000C, 32'h1 << lost_bit);
    host.read_register(16'h000C, value);
    host_expect_true("interrupts", value[lost_bit] === 1'b0, $sformatf("STATUS 0x%08h after the W1C", value));
    host.write_register(16'h0010, 32'h0400_0000);
    #(100.0);
    host_expect_true("interrupts", irq_n === 1'b1, "irq_n low after the W1C of PLL_LOCK_LOST");
    host.write_register(16'h0014, 32'h0);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);

    // A memory reset releases every capture again, which raises REJOIN of every channel
    if (!output_pll) begin
      wait_ns(20000.0);
      host.read_register(16'h0010, value);
      host_expect("interrupts", "IRQ_STATUS REJOIN bits after the memory reset", value & 32'h00FF_0000, 32'h00FF_0000);
    end
  endtask

  task automatic case_pll_lock();
    wait_output_frames(3);
    pll_lock_loss(1'b0);
    wait_output_frames(SETTLE_FRAMES + 2);
    pll_lock_loss(1'b1);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // Latency reads

  // The host takes the LATENCY interrupt of every output frame and reads IRQ_STATUS, clears
  // it and reads OUTPUT_FRAME and the eight LATENCY registers, all within the frame
  task automatic case_latency_read();
    logic [31:0] value;
    logic [31:0] frame;
    real         start;
    real         waited;
    real         longest = 0.0;
    int          frame_number;

    wait_output_frames(SETTLE_FRAMES + 1);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    host.write_register(16'h0014, 32'h0000_00FF);
    for (int n = 0; n < 12; n++) begin
      wait_output_frames(1);
      start = $realtime;
      frame_number = int'(dut.frame_number);
      wait_irq_n(1'b0, 1000.0, waited);
      host_expect_true("latency read", irq_n === 1'b0, "irq_n still high 1 us after the output frame start");
      host.read_register(16'h0010, value);
      host_expect("latency read", "IRQ_STATUS LATENCY bits", value & 32'hFF, 32'hFF);
      host.write_register(16'h0010, 32'hFF);
      #(100.0);
      host_expect_true("latency read", irq_n === 1'b1, "irq_n low after the LATENCY bits were cleared");
      host.read_register(16'h0028, frame);
      host_expect("latency read", "OUTPUT_FRAME", frame, 32'(frame_number));
      for (int c = 0; c < CHANNELS; c++) begin
        host.read_register(16'(channel_address(c, 'h08)), value);
        host_latency_read(c, frame_number, int'(value));
      end
      if ($realtime - start > longest)
        longest = $realtime - start;
      host_expect_true("latency read", int'(dut.frame_number) == frame_number,
                       $sformatf("reads of output frame %0d ended in the next frame", frame_number));
    end
    checker_info($sformatf("latency reads: at most %.1f us of the %.1f us frame after the frame start", longest / 1000.0,
                           FRAME_NS / 1000.0));
    run_frames = 2;
  endtask

  // Timing log

  // Reads every record of the camera's ring from the oldest, and checks that each record is
  // the camera frame after the one before
  task automatic read_timing_log(input int c, input int first_frame);
    logic [31:0]       index;
    logic [31:0][31:0] words;
    int                next;
    int                frame;
    int                previous = -1;
    int                compared = 0;
    host.read_register(16'(channel_address(c, 'h70)), index);
    next = int'(index[13:8]);
    for (int k = 0; k < next; k++) begin
      host.write_register(16'(channel_address(c, 'h70)), 32'(k));
      host.read_words(16'(channel_address(c, 'h70)), 4, words);
      host_expect("timing log", $sformatf("camera %0d LOG_INDEX", c), words[0] & 32'h3F, 32'(k));
      if (words[3][0]) begin
        checker_info($sformatf("camera %0d record %0d: joined in the middle, flags 0x%03h", c, k, words[3][12:0]));
        continue;
      end
      frame = host_log_record(c, int'(words[1]), int'(words[2]), int'(words[3]), longint'(host_mem_zero_ns * 1000.0),
                              first_frame);
      if (frame >= first_frame) begin
        compared++;
        if (previous >= 0)
          host_expect_true("timing log", frame == previous + 1,
                           $sformatf("camera %0d record %0d is frame %0d after frame %0d", c, k, frame, previous));
      end
      previous = frame;
    end
    host_expect_range("timing log", $sformatf("camera %0d records compared", c), compared, 8, 64);
  endtask

  task automatic case_timing_log();
    int first = FIRST_ACTIVE_LN;
    tb_plan_frame(3, 4, ACTIVE_LINES - 4, -1);
    host_log_expect(3, 4, 32'h004);
    tb_plan_frame(3, 5, ACTIVE_LINES + 2, -1);
    host_log_expect(3, 5, 32'h008);
    tb_plan_code(3, 6, 2, 0, 32'h08);
    host_log_expect(3, 6, 32'h020);
    tb_plan_code(3, 7, 2, 0, 32'h0C);
    host_log_expect(3, 7, 32'h010);
    tb_plan_code(3, 8, first + 8, 3, 32'h01);
    host_log_expect(3, 8, 32'h040);
    wait (camera[3].generator.frame_index >= 12);
    read_timing_log(3, 2);
    read_timing_log(0, 2);
    run_frames = 1;
  endtask
