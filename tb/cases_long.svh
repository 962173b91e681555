// Full-length case with its queue, latency and rate checks

  localparam int  CAMERA_FIFO_DEPTH = 16;
  localparam int  READ_FIFO_DEPTH = 8;
  localparam int  OUTPUT_QUEUE_DEPTH = 4;
  localparam int  INPUT_QUEUE_DEPTH = 4;
  localparam real PORT_BYTES_PER_US = 2 * 74.25;
  localparam real HYPERRAM_BUDGET_BYTES_PER_US = 140.0;

  bit  long_watch = 1'b0;
  int  long_samples [CHANNELS] = '{default: 0};
  int  camera_fifo_most [CHANNELS] = '{default: 0};
  int  input_queue_most [CHANNELS] = '{default: 0};
  int  read_fifo_most [CHANNELS] = '{default: 0};
  int  output_queue_most [CHANNELS] = '{default: 0};
  // Self-test faults: depths of one entry, and stated rates 5 % off
  int  long_depth_limit = 0;
  real long_rate_scale = 1.0;

  initial begin
    if ($test$plusargs("tb_fault=long_depth"))
      long_depth_limit = 1;
    if ($test$plusargs("tb_fault=long_rates"))
      long_rate_scale = 1.05;
  end

  function automatic int gray_to_binary(input int gray);
    int value = gray;
    for (int shift = 1; shift < 32; shift <<= 1)
      value ^= value >> shift;
    return value;
  endfunction

  // Occupancy of the camera FIFO, the read FIFO and the output line queue, on every mem_clk
  // edge of the measured window. Each is a pointer difference taken across both clock
  // domains at once, which a simulation can do and the logic cannot. The netlist build has
  // none of these registers, so there the three checks fail as not exercised.
`ifndef TB_NETLIST
  for (genvar c = 0; c < CHANNELS; c++) begin : long_monitor
    always @(posedge dut.mem_clk) begin
      if (long_watch && !dut.mem_rst) begin
        int camera_fill;
        int input_fill;
        int read_fill;
        int output_fill;
        int camera_limit;
        int read_limit;
        int output_limit;
        camera_limit = long_depth_limit > 0 ? long_depth_limit : CAMERA_FIFO_DEPTH - 1;
        read_limit = long_depth_limit > 0 ? long_depth_limit : READ_FIFO_DEPTH - 1;
        output_limit = long_depth_limit > 0 ? long_depth_limit : OUTPUT_QUEUE_DEPTH;
        long_samples[c]++;

        camera_fill = int'(5'(dut.channel[c].path.camera.u_capture.u_fifo.write_binary
                              - dut.channel[c].path.camera.u_capture.u_fifo.read_binary));
        camera_fifo_most[c] = camera_fill > camera_fifo_most[c] ? camera_fill : camera_fifo_most[c];
        if (camera_fill > camera_limit)
          checker_error("camera FIFO", $sformatf("channel %0d: %0d of %0d words", c, camera_fill, CAMERA_FIFO_DEPTH));

        // The input line queue has its own overrun check in every case
        input_fill = int'(dut.channel[c].path.store.queue_occupancy);
        input_queue_most[c] = input_fill > input_queue_most[c] ? input_fill : input_queue_most[c];

        // A flush moves the read pointer onto the write pointer, so its cycles are left out
        if (!dut.channel[c].path.phy.fifo_flush) begin
          read_fill = int'(4'(gray_to_binary(int'(dut.channel[c].path.phy.read_fifo.write_gray))
                              - int'(dut.channel[c].path.phy.read_fifo.read_binary)));
          read_fifo_most[c] = read_fill > read_fifo_most[c] ? read_fill : read_fifo_most[c];
          if (read_fill > read_limit)
            checker_error("read FIFO", $sformatf("channel %0d: %0d of %0d words", c, read_fill, READ_FIFO_DEPTH));
        end

        output_fill = int'(3'(dut.channel[c].path.queue.write_pointer - dut.channel[c].path.queue.read_pointer));
        output_queue_most[c] = output_fill > output_queue_most[c] ? output_fill : output_queue_most[c];
        if (output_fill > output_limit || (dut.channel[c].path.queue.write_word_valid
                                           || dut.channel[c].path.queue.write_line_done)
                                          && !dut.channel[c].path.queue.write_accept)
          checker_error("output queue", $sformatf("channel %0d: %0d of %0d lines, write offered %0d", c, output_fill,
                                                  OUTPUT_QUEUE_DEPTH, dut.channel[c].path.queue.write_word_valid));
      end
    end
  end
`endif

  // Thirty frames/s cameras 0.6 to 1.0 % off either way and one at 25 frames/s, their raster
  // phases spread evenly over the frame
  localparam int LONG_PPM_MILLI [CHANNELS] = '{0, 6000000, -6000000, 8000000, -8000000, 10000000, -10000000,
                                               9000000};

  function automatic void long_cameras();
    for (int c = 0; c < CHANNELS; c++)
      tb_plan_camera(c, LONG_PPM_MILLI[c], c == 0 ? LINE_CLOCKS_25 : LINE_CLOCKS_30, 1 + c * CAM_TOTAL_LINES / CHANNELS,
                     0, 20, 1);
  endfunction

  function automatic real camera_bytes_per_us(input int c);
    int  line_clocks = c == 0 ? LINE_CLOCKS_25 : LINE_CLOCKS_30;
    real frames_per_us = 74.25 * (1.0 + LONG_PPM_MILLI[c] * 1.0e-9) / (line_clocks * CAM_TOTAL_LINES);
    return 2.0 * ACTIVE_WORDS * ACTIVE_LINES * frames_per_us;
  endfunction

  task automatic long_memory_counters(output longint written [CHANNELS], output longint read [CHANNELS],
                                      output real busy [CHANNELS]);
    written[0] = memory[0].device.write_traffic;
    written[1] = memory[1].device.write_traffic;
    written[2] = memory[2].device.write_traffic;
    written[3] = memory[3].device.write_traffic;
    written[4] = memory[4].device.write_traffic;
    written[5] = memory[5].device.write_traffic;
    written[6] = memory[6].device.write_traffic;
    written[7] = memory[7].device.write_traffic;
    read[0] = memory[0].device.read_traffic;
    read[1] = memory[1].device.read_traffic;
    read[2] = memory[2].device.read_traffic;
    read[3] = memory[3].device.read_traffic;
    read[4] = memory[4].device.read_traffic;
    read[5] = memory[5].device.read_traffic;
    read[6] = memory[6].device.read_traffic;
    read[7] = memory[7].device.read_traffic;
    busy[0] = memory[0].device.busy_ns;
    busy[1] = memory[1].device.busy_ns;
    busy[2] = memory[2].device.busy_ns;
    busy[3] = memory[3].device.busy_ns;
    busy[4] = memory[4].device.busy_ns;
    busy[5] = memory[5].device.busy_ns;
    busy[6] = memory[6].device.busy_ns;
    busy[7] = memory[7].device.busy_ns;
  endtask

  // Window figures, checked once the run ends
  function automatic void long_report(input real window_us, input longint written [CHANNELS],
                                      input longint read [CHANNELS], input real busy_ns [CHANNELS]);
    real out_bytes_per_us = 2.0 * ACTIVE_WORDS * ACTIVE_LINES / (FRAME_NS / 1000.0);
    real port_share = 4.0 * ACTIVE_WORDS * ACTIVE_LINES / (2.0 * OUT_LINE_CLOCKS * OUT_TOTAL_LINES);
    bit  full_size = ACTIVE_WORDS == 1280;
    checker_info($sformatf("measured window %.1f us, %.1f output frames", window_us, window_us * 1000.0 / FRAME_NS));

    for (int c = 0; c < CHANNELS; c++) begin
      int  repeats;
      int  drops;
      int  max_latency;
      real camera_rate;
      real expected_camera = camera_bytes_per_us(c) * long_rate_scale;
      real demand = expected_camera + out_bytes_per_us;
      real write_rate = written[c] / window_us;
      real read_rate = read[c] / window_us;
      real memory_rate = write_rate + read_rate;
      real read_expected = out_bytes_per_us * (BURST_WORDS + 2.0) / BURST_WORDS;
      real busy = busy_ns[c] / (window_us * 1000.0);
      real useful = written[c] + read[c] * BURST_WORDS / (BURST_WORDS + 2.0);
      real burst_rate = busy_ns[c] > 0.0 ? useful / (busy_ns[c] / 1000.0) : 0.0;
      checker_window_figures(c, repeats, drops, camera_rate, max_latency);

      checker_info($sformatf("channel %0d: %0d repeated and %0d dropped frames, max latency %0d of %0d cycles", c,
                             repeats, drops, max_latency, 2 * OUT_TOTAL_LINES * OUT_LINE_CLOCKS));
      // A format that is not one string literal prints as a number, so these lines stay long
      checker_info($sformatf("channel %0d: camera %.3f MB/s (expected %.3f), memory writes %.3f and reads %.3f MB/s", c,
                             camera_rate, expected_camera, write_rate, read_rate));
      checker_info($sformatf("channel %0d: demand %.3f MB/s (budget %.0f), busy %.1f %%, %.1f MB/s of data when busy",
                             c, demand, HYPERRAM_BUDGET_BYTES_PER_US, 100.0 * busy, burst_rate));
      checker_info($sformatf("channel %0d: camera FIFO at most %0d of %0d words, input line queue %0d of %0d lines",
                             c, camera_fifo_most[c], CAMERA_FIFO_DEPTH, input_queue_most[c], INPUT_QUEUE_DEPTH));
      checker_info($sformatf("channel %0d: read FIFO at most %0d of %0d words, output line queue %0d of %0d lines",
                             c, read_fifo_most[c], READ_FIFO_DEPTH, output_queue_most[c], OUTPUT_QUEUE_DEPTH));

      // The camera rate is set by the raster, the clock offset and the jitter alone. The memory
      // writes the camera's lines and reads the output's, and every read burst carries the two
      // flush clocks of the burst table on top of its words.
      if (camera_rate < expected_camera * 0.999 || camera_rate > expected_camera * 1.001)
        checker_error("stated rates", $sformatf("channel %0d: camera %.3f MB/s, expected %.3f", c, camera_rate,
                                                expected_camera));
      else if (write_rate < expected_camera * 0.99 || write_rate > expected_camera * 1.01)
        checker_error("stated rates", $sformatf("channel %0d: memory writes %.3f MB/s, the camera sends %.3f", c,
                                                write_rate, expected_camera));
      else if (read_rate < read_expected * 0.99 || read_rate > read_expected * 1.01)
        checker_error("stated rates", $sformatf("channel %0d: memory reads %.3f MB/s, expected %.3f for the output",
                                                c, read_rate, read_expected));
      else if (memory_rate > HYPERRAM_BUDGET_BYTES_PER_US || busy >= 1.0)
        checker_error("stated rates", $sformatf("channel %0d: memory %.3f MB/s, %.1f %% busy", c, memory_rate,
                                                100.0 * busy));
      else if (full_size && burst_rate < HYPERRAM_BUDGET_BYTES_PER_US)
        checker_error("stated rates", $sformatf("channel %0d: %.1f MB/s while busy, under the budget", c,
                                                burst_rate));
      else
        checker_pass("stated rates", 1);

      if (long_samples[c] > 0) begin
        checker_pass("camera FIFO", 1);
        checker_pass("read FIFO", 1);
        checker_pass("output queue", 1);
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      real load = checker_port_bytes_per_us(p) / PORT_BYTES_PER_US;
      real expected = port_share * long_rate_scale;
      checker_info($sformatf("port %0d: %.2f %% of its capacity (expected %.2f %%)", p, 100.0 * load,
                             100.0 * expected));
      if (load < expected * 0.995 || load > expected * 1.005)
        checker_error("stated rates", $sformatf("port %0d: %.2f %% of its capacity, expected %.2f %%", p,
                                                100.0 * load, 100.0 * expected));
      else
        checker_pass("stated rates", 1);
    end
  endfunction

  string check_names [5] = '{"slips", "camera FIFO", "read FIFO", "output queue", "stated rates"};

  // Run from the first frame after every channel has settled until each has repeated or
  // dropped a whole frame, and fail when that takes more than +long_frames output frames
  task automatic case_long();
    int          limit = 220;
    int          frames = 0;
    int          slipped = 0;
    real         window_start;
    longint      written_start [CHANNELS];
    longint      written [CHANNELS];
    longint      read_start [CHANNELS];
    longint      read [CHANNELS];
    real         busy_start [CHANNELS];
    real         busy [CHANNELS];
    void'($value$plusargs("long_frames=%d", limit));
    foreach (check_names[k])
      checker_require(check_names[k]);

    wait_output_frames(SETTLE_FRAMES + 3);
    long_watch = 1'b1;
    checker_window(1, now_ps());
    window_start = $realtime;
    long_memory_counters(written_start, read_start, busy_start);

    while (slipped != 8'hFF && frames < limit) begin
      wait_output_frames(1);
      frames++;
      for (int c = 0; c < CHANNELS; c++)
        if (!slipped[c] && checker_slips(c) > 0) begin
          slipped[c] = 1'b1;
          checker_info($sformatf("channel %0d slipped in output frame %0d of the window", c, frames));
        end
    end

    long_watch = 1'b0;
    checker_window(0, now_ps());
    long_memory_counters(written, read, busy);
    for (int c = 0; c < CHANNELS; c++) begin
      written[c] -= written_start[c];
      read[c] -= read_start[c];
      busy[c] -= busy_start[c];
    end
    if (slipped != 8'hFF)
      checker_error("slips", $sformatf("channels 0x%02h slipped within %0d output frames, not all eight", slipped,
                                       limit));
    else
      checker_pass("slips", 1);
    long_report(($realtime - window_start) / 1000.0, written, read, busy);
    run_frames = 1;
  endtask
