// Cases for the rows of doc/design_review.rst

  localparam int REVIEW_BLANK_LINE = FIRST_ACTIVE_LN + ACTIVE_LINES;
  localparam int REVIEW_PROVISIONAL_RETURN = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;

  // Self-test faults of these cases: +review_fault=fifo keeps stale words in the capture FIFO
  // scoreboard, pointers leaves one pointer value out, queue lowers the occupancy limit to one
  // line, losses expects one loss more, close puts the provisional close after go, overlap
  // clears the soft reset before the clock returns, codes expects one code error more, inflight
  // stops the VCXO after the status instead of before it
  string review_fault = "";

  initial
    void'($value$plusargs("review_fault=%s", review_fault));

  // Cameras whose rate differs from the default. The generators read their plans at time 0 and
  // then wait out their start delay, so camera 1 (731 ns) can still be changed at 1 ns.
  initial begin
    string name;
    void'($value$plusargs("case=%s", name));
    #1.0;
    if (name == "loss_after_ln_25fps" || name == "loss_mid_ln_25fps")
      camera[1].generator.line_clocks = LINE_CLOCKS_25;
    if (name == "max_settings_24_75fps") begin
      camera[1].generator.line_clocks = LINE_CLOCKS_25;
      camera[1].generator.period_ns = OUT_PERIOD_NS / 0.99;
    end
  end

  // Common steps

  function automatic logic [31:0] review_ch_control(input bit enable, input bit ln_enable, input int guard,
                                                    input int band);
    return {9'd0, 7'(band), 1'b0, 7'(guard), 6'd0, ln_enable, enable};
  endfunction

  task automatic review_set_channel(input int c, input bit enable, input bit ln_enable, input int guard,
                                    input int band);
    host.write_register(16'(channel_base(c)), review_ch_control(enable, ln_enable, guard, band));
    checker_channel_control(c, 0, enable, ln_enable, guard, band, now_ps());
  endtask

  task automatic review_expect(input bit good, input string check, input string message);
    if (good)
      checker_pass(check, 1);
    else
      checker_error(check, message);
  endtask

  function automatic real review_period(input int c);
    case (c)
      0: return camera[0].generator.period_ns;
      1: return camera[1].generator.period_ns;
      2: return camera[2].generator.period_ns;
      3: return camera[3].generator.period_ns;
      4: return camera[4].generator.period_ns;
      5: return camera[5].generator.period_ns;
      6: return camera[6].generator.period_ns;
      default: return camera[7].generator.period_ns;
    endcase
  endfunction

  function automatic int review_line_number(input int c);
    case (c)
      0: return camera[0].generator.line_number;
      1: return camera[1].generator.line_number;
      2: return camera[2].generator.line_number;
      3: return camera[3].generator.line_number;
      4: return camera[4].generator.line_number;
      5: return camera[5].generator.line_number;
      6: return camera[6].generator.line_number;
      default: return camera[7].generator.line_number;
    endcase
  endfunction

  // A clock returning at line `line` reaches the SAV code of line `code_line` after this long
  function automatic real review_code_delay(input int c, input int line, input int code_line, input int line_clocks);
    int lines = code_line - line;
    if (lines < 0)
      lines += CAM_TOTAL_LINES;
    return (1.0 + lines * line_clocks + (line_clocks - ACTIVE_WORDS - 1) + 0.5) * review_period(c);
  endfunction

  task automatic wait_until_ns(input real t);
    if (t - $realtime >= 0.0005)
      #(t - $realtime);
  endtask

  // Capture FIFO scoreboard, and the write pointer value at each clock stop
  logic [CHANNELS-1:0] review_fifo_watch = '0;
  logic [CHANNELS-1:0] review_stop_request = '0;
  logic [CHANNELS-1:0] review_stop_done = '0;
  bit   [31:0]         review_pointers_seen = '0;
  int                  review_stops [CHANNELS];
  real                 review_frame_start_ns = 0.0;
  bit                  review_align = 1'b1;

  always @(posedge dut.frame_start)
    review_frame_start_ns = $realtime;

  for (genvar c = 0; c < CHANNELS; c++) begin : capture_scoreboard
    logic [15:0] expected [$];
    bit          armed = 1'b0;
    longint      words = 0;

    initial review_stops[c] = 0;

    // Both sides run only once the case starts the scoreboard, to keep other cases fast
    initial begin
      wait (review_fifo_watch[c]);
      forever begin
        @(negedge cam_clk[c]);
        if (armed && dut.channel[c].path.camera.u_capture.u_fifo.falling_write.write_pending)
          expected.push_back(dut.channel[c].path.camera.u_capture.u_fifo.write_data);
      end
    end

    initial begin
      wait (review_fifo_watch[c]);
      forever begin
        @(posedge dut.mem_clk);
        if (dut.channel[c].path.camera.u_capture.u_fifo.read_flush) begin
          armed = 1'b1;
          if (review_fault != "fifo")
            expected.delete();
        end else if (armed && dut.channel[c].path.camera.u_capture.u_fifo.read_enable &&
                     !dut.channel[c].path.camera.u_capture.u_fifo.empty) begin
          if (expected.size() == 0) begin
            checker_error("capture fifo", $sformatf("channel %0d: word 0x%04h read with none written", c,
                                                    dut.channel[c].path.camera.u_capture.u_fifo.read_data));
          end else begin
            if (dut.channel[c].path.camera.u_capture.u_fifo.read_data !== expected[0])
              checker_error("capture fifo", $sformatf("channel %0d: read 0x%04h, written 0x%04h", c,
                                                      dut.channel[c].path.camera.u_capture.u_fifo.read_data,
                                                      expected[0]));
            void'(expected.pop_front());
            words++;
          end
        end
      end
    end

    always @(finishing) begin
      if (review_fifo_watch[c]) begin
        checker_pass("capture fifo", words > 0 ? 1 : 0);
        checker_info($sformatf("channel %0d: %0d capture FIFO words read in order, %0d clock stops", c, words,
                               review_stops[c]));
      end
    end

    // Once per camera frame, in its vertical blanking, stop the clock with the write pointer at
    // the next value of c modulo 8 that no camera has stopped at yet. The generator checks for a
    // stop before this block sees the falling edge, so one more word is written after it. The
    // clock stays off until the frame start after the return falls between output lines 3 and
    // 13, away from decide and go (the first stop of each camera moves it there).
    initial begin
      wait (review_stop_request[c]);
      for (int attempt = 0; attempt < 6; attempt++) begin
        int  target = c;
        real period;
        real landing;
        real phase;
        while (target < 32 && review_pointers_seen[target])
          target += 8;
        if (target >= 32 || (target == 31 && review_fault == "pointers"))
          break;
        // Aligned stops start in the first blanking line and move the loss (3 us after the stop)
        // past go when it would fall within a line of decide or go
        if (review_align) begin
          real loss_phase;
          wait (camera[c].generator.line_number == REVIEW_BLANK_LINE);
          #200.0;
          loss_phase = ($realtime + 3000.0 - review_frame_start_ns) / LINE_NS;
          loss_phase -= OUT_TOTAL_LINES * $floor(loss_phase / OUT_TOTAL_LINES);
          if (loss_phase > ACTIVE_LINES - 1.5 && loss_phase < ACTIVE_LINES + 3.5)
            #((ACTIVE_LINES + 3.5 - loss_phase) * LINE_NS);
        end else begin
          wait (camera[c].generator.line_number == REVIEW_BLANK_LINE + 1);
        end
        do
          @(negedge cam_clk[c]);
        while (int'(dut.channel[c].path.camera.u_capture.u_fifo.write_binary) != (target + 31) % 32);
        camera_resume_line[c] = REVIEW_BLANK_LINE + 1;
        camera_stop[c] = 1'b1;
        period = camera[c].generator.period_ns;
        landing = $realtime + 4000.0 + (1.0 + 5 * LINE_CLOCKS_30 + (LINE_CLOCKS_30 - ACTIVE_WORDS - 1) + 0.5) * period;
        phase = (landing - review_frame_start_ns) / LINE_NS;
        phase -= OUT_TOTAL_LINES * $floor(phase / OUT_TOTAL_LINES);
        // The loss is declared 2.82 us after the last edge
        #4000.0;
        if (review_align && (phase < 3.0 || phase > 13.0))
          #(((phase < 8.0 ? 8.0 - phase : OUT_TOTAL_LINES + 8.0 - phase)) * LINE_NS);
        review_pointers_seen[int'(dut.channel[c].path.camera.u_capture.u_fifo.write_binary)] = 1'b1;
        review_stops[c]++;
        camera_stop[c] = 1'b0;
        wait (camera[c].generator.line_number == FIRST_ACTIVE_LN);
      end
      review_stop_done[c] = 1'b1;
    end
  end

  // Review row A5: every camera clock stopped in vertical blanking at four values of the capture
  // FIFO's write pointer, 32 values in all. The capture restarts after each return with exactly
  // the words written after its release.
  task automatic case_capture_pointer_stops(input bit align);
    logic [31:0] losses_before [CHANNELS];
    logic [31:0] losses;
    // The unaligned variant keeps the stops at each camera's own phase from power-up on, where
    // some losses and rejoins fall between decide and go
    review_align = align;
    if (align)
      wait_output_frames(2);
    for (int c = 0; c < CHANNELS; c++)
      host.read_register(16'(channel_base(c) + 16'h30), losses_before[c]);
    review_fifo_watch = 8'hFF;
    checker_disturb(8'hFF, now_ps(), 0);
    review_stop_request = 8'hFF;
    wait (review_stop_done == 8'hFF);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES);
    checker_info($sformatf("write pointer values at the clock stops: 0x%08h", review_pointers_seen));
    review_expect(review_pointers_seen == 32'hFFFF_FFFF, "pointer values",
                  $sformatf("clock stopped at write pointer values 0x%08h, not all 32", review_pointers_seen));
    wait_ns(3000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      host.read_register(16'(channel_base(c) + 16'h30), losses);
      review_expect(losses - losses_before[c] == review_stops[c] + (review_fault == "losses" ? 1 : 0), "registers",
                    $sformatf("channel %0d: LOSSES went up by %0d after %0d clock stops", c,
                              losses - losses_before[c], review_stops[c]));
    end
    run_frames = 3;
  endtask

  // Review row F9: ten consecutive lines of camera 3 with both timing codes uncorrectable, so each
  // line is declared missing in its own slot; the input queue never holds more than three lines
  int review_queue_most = 0;
  bit review_queue_watch = 1'b0;

  initial begin
    wait (review_queue_watch);
    forever begin
      @(posedge dut.mem_clk);
      if (!dut.mem_rst) begin
        if (int'(dut.channel[3].path.store.queue_occupancy) > review_queue_most)
          review_queue_most = int'(dut.channel[3].path.store.queue_occupancy);
        if (int'(dut.channel[3].path.store.queue_occupancy) > (review_fault == "queue" ? 1 : 3))
          checker_error("queue occupancy", $sformatf("channel 3: %0d lines queued",
                                                     dut.channel[3].path.store.queue_occupancy));
      end
    end
  end

  task automatic case_code_burst();
    int          first = FIRST_ACTIVE_LN + 6;
    logic [31:0] errors_before;
    logic [31:0] repeats_before;
    host.read_register(16'(channel_base(3) + 16'h20), errors_before);
    host.read_register(16'(channel_base(3) + 16'h1C), repeats_before);
    for (int n = 0; n < 10; n++) begin
      tb_plan_code(3, 4, first + n, 0, 32'h21);
      tb_plan_code(3, 4, first + n, 1, 32'h21);
    end
    review_queue_watch = 1'b1;
    fork
      begin
        logic [31:0] errors;
        logic [31:0] repeats;
        wait_output_frames(5);
        host.read_register(16'(channel_base(3) + 16'h20), errors);
        host.read_register(16'(channel_base(3) + 16'h1C), repeats);
        errors -= errors_before;
        repeats -= repeats_before;
        checker_info($sformatf("channel 3: CODE_ERRORS +%0d, REPEATED_LINES +%0d, input queue held at most %0d lines",
                               errors, repeats, review_queue_most));
        review_expect(errors == (review_fault == "codes" ? 21 : 20) && repeats >= 10, "registers",
                      $sformatf("channel 3: CODE_ERRORS +%0d (20 planted), REPEATED_LINES +%0d (at least 10)", errors,
                                repeats));
        review_expect(review_queue_most > 0, "queue occupancy", "channel 3: occupancy never sampled");
      end
    join_none
    run_frames = 6;
  endtask

  // Review row C4: camera 1 at exactly the output rate, its frame start jittering by up to 45
  // cycles either side of decide; guard 4 and band 1 put S + BAND (5 lines) under the 6 lines
  // from decide to the frame start, so only the band on max(S, blanking) keeps it from dropping
  // and repeating in turn
  int review_jitter_before = 0;
  int review_jitter_after = 0;

  task automatic case_jitter_at_decide();
    int          band = 1;
    real         period = OUT_PERIOD_NS;
    real         decide_time;
    real         target;
    real         resume;
    logic [31:0] dropped_before;
    logic [31:0] repeated_before;
    logic [31:0] dropped;
    logic [31:0] repeated;
    // +jitter_band=0 is the bad input that the counts must catch
    void'($value$plusargs("jitter_band=%d", band));
    review_set_channel(1, 1'b1, 1'b1, 4, band);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = REVIEW_BLANK_LINE + 1;
    camera_stop[1] = 1'b1;

    // Park the frame start 15 cycles (the stamp delay) before a decide
    wait_output_line(ACTIVE_LINES);
    decide_time = $realtime;
    camera[1].generator.period_ns = period;
    target = decide_time + FRAME_NS - 15.0 * OUT_PERIOD_NS;
    resume = target - review_code_delay(1, REVIEW_BLANK_LINE + 1, FIRST_ACTIVE_LN, LINE_CLOCKS_30);
    wait_until_ns(resume);
    camera_stop[1] = 1'b0;

    fork
      // A new offset every camera frame, reached by the camera rate over the frame (at most 1 %)
      begin
        int offset = 0;
        forever begin
          int next;
          @(camera[1].generator.frame_index);
          next = tb_random(-45, 45);
          camera[1].generator.period_ns = period * (1.0 + (next - offset) / (CAM_TOTAL_LINES * 300.0));
          offset = next;
        end
      end
      // Frame start against decide
      forever begin
        real last_start = -1.0e9;
        @(posedge camera[1].generator.frame_open);
        last_start = $realtime;
        @(posedge dut.decide);
        if ($realtime - last_start < 0.5 * FRAME_NS)
          review_jitter_before++;
        else
          review_jitter_after++;
      end
    join_none

    wait_output_frames(2);
    checker_undisturb(8'h02, now_ps(), 2);
    wait_output_frames(1);
    wait_output_line(2);
    host.read_register(16'(channel_base(1) + 16'h10), dropped_before);
    host.read_register(16'(channel_base(1) + 16'h14), repeated_before);
    review_jitter_before = 0;
    review_jitter_after = 0;
    wait_output_frames(6);
    wait_output_line(2);
    host.read_register(16'(channel_base(1) + 16'h10), dropped);
    host.read_register(16'(channel_base(1) + 16'h14), repeated);
    dropped -= dropped_before;
    repeated -= repeated_before;
    checker_info($sformatf("channel 1: frame start before decide %0d times, after %0d times; %0d frames dropped, %0d repeated",
                           review_jitter_before, review_jitter_after, dropped, repeated));
    review_expect(review_jitter_before > 0 && review_jitter_after > 0, "jitter at decide",
                  $sformatf("frame start before decide %0d times, after %0d times", review_jitter_before,
                            review_jitter_after));
    review_expect(dropped == 0 && repeated == 0, "jitter at decide",
                  $sformatf("channel 1: %0d frames dropped and %0d repeated in 6 output frames", dropped, repeated));
    run_frames = 1;
  endtask

  // Review row R9: camera 0 0.3 % slow, chased with a guard of 6 lines from just above S through
  // it. Lines may be substituted at the top of a chased frame, but never read ahead of the writer.
  // The band is 0 because the camera comes back from a clock stop, and with a band the frames
  // after the hold would stay one behind instead of being chased.
  task automatic case_chase_guard_6();
    int          guard = 6;
    real         period = OUT_PERIOD_NS / (1.0 - 0.003);
    real         mem_cycles = LINE_CLOCKS_30 * period * 0.1;
    longint      lo = (longint'(mem_cycles) * 24330) >>> 15;
    longint      excess = (ACTIVE_LINES - 1) * (lo - OUT_LINE_CLOCKS);
    int          safe = int'((excess > 0 ? excess : 0) + guard * OUT_LINE_CLOCKS);
    real         frame_time;
    real         target;
    logic [31:0] substituted_before;
    logic [31:0] substituted;
    host.read_register(16'(channel_base(0) + 16'h34), substituted_before);
    review_set_channel(0, 1'b1, 1'b1, guard, 0);
    checker_disturb(8'h01, now_ps(), 0);
    camera_resume_line[0] = REVIEW_BLANK_LINE + 1;
    camera_stop[0] = 1'b1;
    wait_output_frames(1);
    frame_time = $realtime;
    camera[0].generator.period_ns = period;
    target = frame_time + FRAME_NS - (safe + 0.3 * OUT_LINE_CLOCKS) * OUT_PERIOD_NS;
    wait_until_ns(target - review_code_delay(0, REVIEW_BLANK_LINE + 1, FIRST_ACTIVE_LN, LINE_CLOCKS_30));
    camera_stop[0] = 1'b0;
    checker_info($sformatf("camera 0 at -0.3 %%, guard 6 lines, safe phase %0d cycles", safe));
    fork
      begin
        wait_output_frames(7);
        host.read_register(16'(channel_base(0) + 16'h34), substituted);
        checker_info($sformatf("channel 0: SUBSTITUTED_LINES +%0d", substituted - substituted_before));
      end
    join_none
    run_frames = 8;
  endtask

  // Review row V2: camera 1 without line numbers is lost again four lines after its provisional
  // numbering began, before the provisional frame closes
  task automatic case_provisional_loss();
    logic [31:0] losses_before;
    review_set_channel(1, 1'b1, 1'b0, GUARD_LINES, 16);
    host.read_register(16'(channel_base(1) + 16'h30), losses_before);
    wait_output_frames(3);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = REVIEW_PROVISIONAL_RETURN;
    camera_stop[1] = 1'b1;
    wait_ns(0.5 * FRAME_NS);
    camera_stop[1] = 1'b0;

    // Released in stored line 15, so stored line 16 is q = 0 and stored line 20 is q = 4
    wait (camera[1].generator.line_number == REVIEW_PROVISIONAL_RETURN);
    wait (camera[1].generator.line_number == FIRST_ACTIVE_LN + 20);
    camera_stop[1] = 1'b1;
    wait_ns(10000.0);
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    fork
      begin
        logic [31:0] losses;
        wait_output_frames(3);
        host.read_register(16'(channel_base(1) + 16'h30), losses);
        review_expect(losses - losses_before == (review_fault == "losses" ? 3 : 2), "registers",
                      $sformatf("channel 1: LOSSES went up by %0d after two clock stops", losses - losses_before));
      end
    join_none
    run_frames = 5;
  endtask

  // Review row V13: ENABLE = 0, a clock stop and a soft reset overlap on channel 2. The loss is
  // counted once and released 64 heartbeat toggles after the last cause clears.
  task automatic case_loss_causes_overlap();
    int          c = 2;
    logic [31:0] losses_before;
    logic [31:0] value;
    real         cleared;
    wait_output_frames(3);
    host.write_register(16'h0010, 32'hFFFF_FFFF);
    host.read_register(16'(channel_base(c) + 16'h30), losses_before);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(1 << c, now_ps(), 0);

    review_set_channel(c, 1'b0, 1'b1, GUARD_LINES, 16);
    wait_ns(2 * LINE_NS);
    camera_resume_line[c] = REVIEW_PROVISIONAL_RETURN;
    camera_stop[c] = 1'b1;
    wait_ns(2 * LINE_NS);
    host.write_register(16'h0008, 32'h100 | (1 << c));
    checker_channel_control(c, 1, 0, 1, GUARD_LINES, 16, now_ps());
    wait_ns(2 * LINE_NS);
    host.write_register(16'(channel_base(c)), review_ch_control(1'b1, 1'b1, GUARD_LINES, 16));
    checker_channel_control(c, 1, 1, 1, GUARD_LINES, 16, now_ps());
    wait_ns(2 * LINE_NS);

    // Clock back while the soft reset still holds the capture (+review_fault=overlap clears the
    // soft reset first)
    if (review_fault == "overlap") begin
      host.write_register(16'h0008, 32'h100);
      checker_channel_control(c, 0, 1, 1, GUARD_LINES, 16, now_ps());
    end
    camera_stop[c] = 1'b0;
    wait_ns(20000.0);
    host.read_register(16'h0010, value);
    review_expect(value[16 + c] === 1'b0 && value[8 + c] === 1'b1, "registers",
                  $sformatf("IRQ_STATUS 0x%08h with the soft reset of channel %0d still held", value, c));
    host.read_register(16'h000C, value);
    review_expect(value[8 + c] === 1'b1, "registers",
                  $sformatf("STATUS 0x%08h with the soft reset of channel %0d still held", value, c));

    // The last cause clears: no rejoin before 64 toggles (13.8 us), and one after
    host.write_register(16'h0008, 32'h100);
    checker_channel_control(c, 0, 1, 1, GUARD_LINES, 16, now_ps());
    cleared = $realtime;
    wait_until_ns(cleared + 2000.0);
    host.read_register(16'h0010, value);
    review_expect(value[16 + c] === 1'b0, "registers",
                  $sformatf("IRQ_STATUS 0x%08h within 10 us of the last cause clearing", value));
    wait_until_ns(cleared + 20000.0);
    host.read_register(16'h0010, value);
    review_expect(value[23:8] === 16'((32'h10100 << c) >> 8), "registers",
                  $sformatf("IRQ_STATUS 0x%08h 20 us after the last cause cleared, expected LOSS and REJOIN of channel %0d only",
                            value, c));
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);
    wait_ns(3000.0);
    host.read_register(16'(channel_base(c) + 16'h30), value);
    review_expect(value - losses_before == (review_fault == "losses" ? 2 : 1), "registers",
                  $sformatf("channel %0d: LOSSES went up by %0d for three overlapping causes", c, value - losses_before));
    run_frames = 5;
  endtask

  // Review row R1: camera 1 without line numbers returns in mid-frame so that its provisionally
  // numbered frame closes one line after decide, before go; the re-check at go takes it, and the
  // next output frame shows it without HOLD or LOST
  task automatic case_provisional_close_before_go();
    real         target;
    real         close_time;
    int          close_line;
    logic [31:0] value;
    checker_watch_loss(1);
    review_set_channel(1, 1'b1, 1'b0, GUARD_LINES, 16);
    wait_output_frames(3);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = REVIEW_PROVISIONAL_RETURN;
    camera_stop[1] = 1'b1;
    wait_output_line(ACTIVE_LINES);
    target = $realtime + FRAME_NS + (review_fault == "close" ? 3.0 : 1.0) * LINE_NS;
    wait_until_ns(target - review_code_delay(1, REVIEW_PROVISIONAL_RETURN, REVIEW_BLANK_LINE, LINE_CLOCKS_30));
    camera_stop[1] = 1'b0;

    wait (camera[1].generator.line_number == REVIEW_PROVISIONAL_RETURN);
    wait (camera[1].generator.line_number == REVIEW_BLANK_LINE);
    wait_ns((LINE_CLOCKS_30 - ACTIVE_WORDS) * review_period(1));
    close_time = $realtime;
    close_line = int'(dut.line_count);
    checker_info($sformatf("provisional frame ends at output line %0d", close_line));
    review_expect(close_line >= ACTIVE_LINES && close_line < ACTIVE_LINES + 2, "close before go",
                  $sformatf("provisional frame ends at output line %0d, not between decide and go", close_line));

    wait_output_frames(1);
    wait_output_line(2);
    host.read_register(16'(channel_base(1) + 16'h04), value);
    review_expect(value[3] === 1'b0 && value[0] === 1'b0, "close before go",
                  $sformatf("channel 1: CH_STATUS 0x%08h in the frame after the close, expected no HOLD or LOST", value));
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // Review row B1: provisionally numbered frames that are short (20 lines) and long (26 lines).
  // Their lines are placed low or high by the missing or extra lines, for that one frame only.
  task automatic case_provisional_short_long();
    int lines [2] = '{ACTIVE_LINES - 4, ACTIVE_LINES + 2};
    review_set_channel(1, 1'b1, 1'b0, GUARD_LINES, 16);
    wait_output_frames(3);
    for (int round = 0; round < 2; round++) begin
      wait_output_line(ACTIVE_LINES / 2);
      checker_disturb(8'h02, now_ps(), 0);
      camera_resume_line[1] = REVIEW_PROVISIONAL_RETURN;
      camera_stop[1] = 1'b1;
      wait_ns(0.5 * FRAME_NS);
      tb_plan_frame(1, camera[1].generator.frame_index + 1, lines[round], -1);
      checker_info($sformatf("camera 1 resumes frame %0d with %0d active lines", camera[1].generator.frame_index + 1,
                             lines[round]));
      camera_stop[1] = 1'b0;
      checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
      wait_output_frames(3);
    end
    run_frames = 3;
  endtask

  // Review row F6: GUARD_LINES and BAND_LINES at 127 with a camera at 24.75 frames/s. The
  // reduced raster does not scale the two fields, so only the full-size run can hold the
  // latency to two frames (58.5 ms).
  task automatic case_max_settings_24_75fps();
    logic [31:0] value;
    review_set_channel(1, 1'b1, 1'b1, 127, 127);
    host.read_register(16'(channel_base(1)), value);
    review_expect(value == 32'h007F_7F03, "registers", $sformatf("CH_CONTROL of channel 1 reads 0x%08h", value));
    checker_disturb(8'h02, now_ps(), 0);
    fork
      begin
        wait_output_frames(2);
        checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
      end
    join_none
    run_frames = 10;
  endtask

  // Review row F7: the output domain in reset (VCXO stopped, so the output PLL unlocks) while
  // channel 0's writer status request toggles, once to each value. Camera 0 runs at the output
  // rate, so its next frame-start status comes one camera frame after the last one, and the VCXO
  // stops 500 ns before it, for 1 us in all. The status is delivered after the release and takes
  // no stamp.
  task automatic case_reset_output_in_flight();
    real  camera_frame = CAM_TOTAL_LINES * LINE_CLOCKS_30 * review_period(0);
    real  last;
    logic first_value;
    logic value;
    wait_output_frames(2);
    for (int round = 0; round < 2; round++) begin
      // The toggle before the one in reset must leave the request at first_value in round 1
      do begin
        @(dut.channel[0].path.status_bundle.request);
        last = $realtime;
      end while (round == 1 && dut.channel[0].path.status_bundle.request != first_value);
      wait_until_ns(last + camera_frame + (review_fault == "inflight" ? 500.0 : -500.0));
      checker_disturb(8'hFF, now_ps(), 1);
      vcxo_run = 1'b0;
      fork
        @(dut.channel[0].path.status_bundle.request);
        #5000.0;
      join_any
      disable fork;
      value = dut.channel[0].path.status_bundle.request;
      if (round == 0)
        first_value = value;
      checker_info($sformatf("channel 0's status request at %0d, %.0f ns after the VCXO stopped", value,
                             $realtime - (last + camera_frame - 500.0)));
      review_expect(dut.out_rst === 1'b1 && $realtime < last + camera_frame + 4000.0 &&
                    (round == 0 || value != first_value), "reset in flight",
                    $sformatf("status request at %0d with out_rst %0d", value, dut.out_rst));
      wait_ns(500.0);
      vcxo_run = 1'b1;
      @(negedge dut.out_rst);
      checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES);
      wait_output_frames(2);
    end
    run_frames = 3;
  endtask

  // Review row V11: CH_CONTROL.ENABLE of channel 2 cleared until the repeated frame's latency
  // passes 2^23 cycles (113 ms), when it must saturate at 0x7FFFFF and the frame be flagged HOLD.
  // That takes four output frames at full size and 932 in the reduced raster, so only the
  // full-size build runs it.
  task automatic case_enable_off_saturates();
    int          c = 2;
    logic [31:0] status;
    logic [31:0] latency;
    bit          saturated = 1'b0;
    wait_output_frames(1);
    checker_disturb(1 << c, now_ps(), 0);
    review_set_channel(c, 1'b0, 1'b1, GUARD_LINES, 16);
    for (int frame = 0; frame < 6 && !saturated; frame++) begin
      wait_output_frames(1);
      wait_output_line(2);
      host.read_register(16'(channel_base(c) + 16'h04), status);
      host.read_register(16'(channel_base(c) + 16'h08), latency);
      checker_info($sformatf("channel %0d with ENABLE = 0: CH_STATUS 0x%08h, LATENCY %0d", c, status, latency));
      if (frame > 0) begin
        saturated = latency[22:0] == 23'h7F_FFFF;
        review_expect(status[3] === saturated, "latency saturation",
                      $sformatf("channel %0d: LATENCY %0d with HOLD %0d", c, latency, status[3]));
      end
    end
    review_expect(saturated, "latency saturation", $sformatf("channel %0d: LATENCY never saturated", c));
    review_set_channel(c, 1'b1, 1'b1, GUARD_LINES, 16);
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);
    run_frames = 6;
  endtask

  // Camera c stops in its vertical blanking (line 29) and returns so that its next frame start
  // falls at output line `line` of a later frame
  task automatic review_stop_in_blanking(input int c, input real line);
    real landing;
    real phase;
    do
      @(posedge dut.out_clk);
    while (review_line_number(c) != REVIEW_BLANK_LINE + 1);
    camera_resume_line[c] = REVIEW_BLANK_LINE + 1;
    camera_stop[c] = 1'b1;
    landing = $realtime + 4000.0 + review_code_delay(c, REVIEW_BLANK_LINE + 1, FIRST_ACTIVE_LN, LINE_CLOCKS_30);
    phase = (landing - review_frame_start_ns) / LINE_NS;
    phase = line - phase;
    phase -= OUT_TOTAL_LINES * $floor(phase / OUT_TOTAL_LINES);
    wait_ns(4000.0 + phase * LINE_NS);
    camera_stop[c] = 1'b0;
    checker_info($sformatf("camera %0d returns in vertical blanking, next frame start at output line %.1f", c, line));
  endtask

  // A return in vertical blanking, released before the camera frame start, so the rejoin opens a
  // whole frame: on camera 2 the frame starts between decide and go, on camera 4 three lines
  // before decide
  task automatic case_return_in_blanking();
    wait_output_frames(2);
    checker_disturb(8'h14, now_ps(), 0);
    fork
      review_stop_in_blanking(2, real'(ACTIVE_LINES) + 1.0);
      review_stop_in_blanking(4, real'(ACTIVE_LINES) - 3.0);
    join
    checker_undisturb(8'h14, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // The VCXO stopped for three quarters of an output frame in mid-frame. The specification sends
  // every segment of the first output frame after the release LATE.
  task automatic case_reset_output_long();
    wait_output_frames(2);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'hFF, now_ps(), 1);
    vcxo_run = 1'b0;
    wait_ns(0.75 * FRAME_NS);
    vcxo_run = 1'b1;
    @(negedge dut.out_rst);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask
