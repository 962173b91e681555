// Loss, hold and rejoin cases, output enable and frame counts; included in module tb

  // Camera plans that must be set before the cameras start
  function automatic void plan_loss_cases(input string name);
    if (name == "rejoin_25fps") begin
      tb_plan_camera(1, 200000, LINE_CLOCKS_25, 4, 731000, 20, 1);
      tb_plan_camera(3, 500000, LINE_CLOCKS_25, 10, 3 * 731000, 20, 1);
    end
  endfunction

  task automatic stop_camera_for(input int c, input real delay_ns, input real outage_ns);
    wait_ns(delay_ns);
    camera_stop[c] = 1'b1;
    wait_ns(outage_ns);
    camera_stop[c] = 1'b0;
  endtask

  // Cameras stop at the given output lines of one frame and return 1.5 frames later at the given
  // camera lines; the line checks only, with the whole-frame times printed
  task automatic staggered_losses(input real stop_line [CHANNELS], input int resume_line [CHANNELS],
                                  input logic [CHANNELS-1:0] mask);
    int first_line = OUT_TOTAL_LINES - 10;
    real last_stop = 0.0;
    wait_output_frames(4);
    checker_disturb(mask, now_ps(), 0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        checker_watch_lines(c);
        camera_resume_line[c] = resume_line[c];
        if (stop_line[c] > last_stop)
          last_stop = stop_line[c];
      end
    end

    wait_output_line(first_line);
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int k = c;
      if (mask[k])
        fork
          stop_camera_for(k, (stop_line[k] - first_line) * LINE_NS, 1.5 * FRAME_NS);
        join_none
    end
    wait_ns((last_stop - first_line + 1.0) * LINE_NS + 1.5 * FRAME_NS);
    checker_undisturb(mask, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // Decide and go, in output lines
  localparam real DECIDE_LINE = ACTIVE_LINES;
  localparam real GO_LINE = OUT_TOTAL_LINES - 4;

  // Losses before decide, 1.2 us before go (declared about 1.6 us after it), and in each of the last
  // four lines before the frame start. Channels 5 and 6 run without line numbers.
  task automatic case_loss_sweep();
    real stop_line [CHANNELS] = '{0.0, DECIDE_LINE - 1.0, GO_LINE - 1200.0 / LINE_NS, GO_LINE, GO_LINE + 0.5,
                                  GO_LINE + 1.0, GO_LINE + 2.0, GO_LINE + 3.0};
    int  resume_line [CHANNELS] = '{1, FIRST_ACTIVE_LN + 1, FIRST_ACTIVE_LN + ACTIVE_LINES / 2, FIRST_ACTIVE_LN - 1,
                                    FIRST_ACTIVE_LN + 5, FIRST_ACTIVE_LN + ACTIVE_LINES / 3, FIRST_ACTIVE_LN + 2,
                                    FIRST_ACTIVE_LN + ACTIVE_LINES - 4};
    for (int c = 5; c <= 6; c++) begin
      host.write_register(16'(channel_base(c)), 32'h0010_0A01);
      checker_channel_control(c, 0, 1, 0, GUARD_LINES, 16, now_ps());
    end
    staggered_losses(stop_line, resume_line, 8'hFE);
  endtask

  // Losses declared between decide and go, the last one 3.2 us before go (declared about 0.4 us
  // before it), which the re-check at go turns into a hold
  task automatic case_loss_decide_go();
    real stop_line [CHANNELS] = '{0.0, DECIDE_LINE + 0.2, DECIDE_LINE + 0.7, GO_LINE - 3200.0 / LINE_NS,
                                  0.0, 0.0, 0.0, 0.0};
    int  resume_line [CHANNELS] = '{1, FIRST_ACTIVE_LN + 3, FIRST_ACTIVE_LN - 2, FIRST_ACTIVE_LN + ACTIVE_LINES - 2,
                                    1, 1, 1, 1};
    staggered_losses(stop_line, resume_line, 8'h0E);
  endtask

  // Cameras 1 and 3 at 25 frames/s without line numbers. Camera 1 returns at the start of its last
  // active line, timed so that its rejoined frame just misses a decide, with BAND_LINES 1 (the
  // reset band of 16 lines scaled to the reduced raster). Camera 3 returns as its first active
  // line begins, with the reset band.
  task automatic case_rejoin_25fps();
    host.write_register(16'(channel_base(1)), 32'h0001_0A01);
    checker_channel_control(1, 0, 1, 0, GUARD_LINES, 1, now_ps());
    host.write_register(16'(channel_base(3)), 32'h0010_0A01);
    checker_channel_control(3, 0, 1, 0, GUARD_LINES, 16, now_ps());
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(8'h0A, now_ps(), 0);
    checker_watch_lines(1);
    checker_watch_lines(3);
    camera_resume_line[1] = FIRST_ACTIVE_LN + ACTIVE_LINES - 1;
    camera_resume_line[3] = FIRST_ACTIVE_LN;
    camera_stop[1] = 1'b1;
    camera_stop[3] = 1'b1;

    wait_output_frames(1);
    wait_ns(0.5 * FRAME_NS);
    camera_stop[3] = 1'b0;

    // The frame start after the return comes 7.8 camera lines (9.3 output lines) later and needs
    // max(S, 6 lines) + BAND, about 15.5 lines of phase, so a return at output line 5.7 misses the
    // decide at line 24 by about half a line
    wait_output_frames(1);
    wait_output_line(5);
    wait_ns(0.7 * LINE_NS);
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h0A, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // Camera 1 without line numbers rejoins in mid-frame and the SAV of the last active line of the
  // rejoined frame is lost, so the provisional frame keeps its counted lines and ends one line short
  task automatic case_provisional_last_line_lost();
    int resume_line = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    int resumed_frame;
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
    tb_plan_code(1, resumed_frame, FIRST_ACTIVE_LN + ACTIVE_LINES - 1, 0, 32'h21);
    checker_info($sformatf("camera 1 resumes frame %0d at line %0d", resumed_frame, resume_line));
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // Frame counts of a hold claim granted two frames past cur. Camera 1 without line numbers stops
  // in mid-frame, returns so that its provisional frame closes four lines before a decide, and
  // stops again before that decide, which claims hold and is granted the provisional frame.
  task automatic case_hold_drop();
    int          c = 1;
    int          resume_line = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    // The provisional frame ends at the EAV of the first blanking line
    int          end_lines = FIRST_ACTIVE_LN + ACTIVE_LINES - resume_line;
    logic [31:0] status_before;
    logic [31:0] dropped_before;
    logic [31:0] repeated_before;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] repeated;
    int          moved;
    // Self-test fault: one dropped frame too many expected
    int          dropped_expected = $test$plusargs("tb_fault=frame_counts") ? 2 : 1;
    checker_require("frame counts");
    host.write_register(16'(channel_base(c)), 32'h0010_0A01);
    checker_channel_control(c, 0, 1, 0, GUARD_LINES, 16, now_ps());
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES / 2);
    checker_disturb(1 << c, now_ps(), 0);
    camera_resume_line[c] = resume_line;
    camera_stop[c] = 1'b1;

    // Counters of the frame before the hold that is granted the provisional frame
    wait_output_frames(2);
    host.read_register(16'(channel_base(c) + 16'h04), status_before);
    host.read_register(16'(channel_base(c) + 16'h10), dropped_before);
    host.read_register(16'(channel_base(c) + 16'h14), repeated_before);

    wait_output_line(ACTIVE_LINES - 4 - end_lines);
    camera_stop[c] = 1'b0;
    wait_output_line(ACTIVE_LINES - 2);
    wait_ns(0.5 * LINE_NS);
    camera_stop[c] = 1'b1;
    wait_output_frames(1);
    wait_output_line(1);
    host.read_register(16'(channel_base(c) + 16'h04), status);
    host.read_register(16'(channel_base(c) + 16'h10), dropped);
    host.read_register(16'(channel_base(c) + 16'h14), repeated);
    moved = int'((status[15:8] - status_before[15:8]) & 8'hFF);
    checker_info($sformatf("channel %0d: CH_STATUS 0x%08h -> 0x%08h, DROPPED_FRAMES %0d -> %0d, REPEATED_FRAMES %0d -> %0d",
                           c, status_before, status, dropped_before, dropped, repeated_before, repeated));
    if (moved != 2 || status[3:0] !== 4'b1101 || dropped - dropped_before != dropped_expected ||
        repeated != repeated_before)
      checker_error("frame counts", {$sformatf("channel %0d: SHOWN_SEQ moved by %0d with flags 0x%0h, ", c, moved,
                                               status[3:0]),
                                     $sformatf("DROPPED_FRAMES +%0d, REPEATED_FRAMES +%0d; expected 2, 0xd, +%0d and +0",
                                               dropped - dropped_before, repeated - repeated_before,
                                               dropped_expected)});
    else
      checker_pass("frame counts", 1);

    wait_ns(1.5 * FRAME_NS);
    camera_stop[c] = 1'b0;
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // Output enable: each write's last SCK edge and value, and the state of every port in each frame
  real last_sck_rise = 0.0;
  real enable_write_time [$];
  bit  enable_write_value [$];
  bit  enable_watch = 1'b0;

  always @(posedge spi_sck)
    last_sck_rise = $realtime;

  // A write clocked in at least 1 us before a frame start acts from that frame, one clocked in after
  // it from the next; one in between may act from either and is not judged. The self-test fault
  // expects a write to act at once instead.
  task automatic judge_output_enable(input real start);
    bit expected = 1'b1;
    bit either = 1'b0;
    bit at_once = $test$plusargs("tb_fault=output_enable");
    int frame = int'(dut.frame_number);
    // Line 0 has reached the pins 1 us after the frame start
    wait_ns(1000.0);
    for (int k = 0; k < enable_write_time.size(); k++) begin
      if (enable_write_time[k] <= (at_once ? $realtime : start - 1000.0))
        expected = enable_write_value[k];
      else if (enable_write_time[k] < start)
        either = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      bit video = 1'b0;
      case (p)
        0: video = port[0].receiver.synced && port[0].receiver.active_line;
        1: video = port[1].receiver.synced && port[1].receiver.active_line;
        2: video = port[2].receiver.synced && port[2].receiver.active_line;
        default: video = port[3].receiver.synced && port[3].receiver.active_line;
      endcase
      if (!either && video != expected)
        checker_error("output enable", $sformatf("port %0d out frame %0d: %s, expected %s", p, frame,
                                                 video ? "video" : "blanking", expected ? "video" : "blanking"));
      else if (!either)
        checker_pass("output enable", 1);
    end
  endtask

  always @(posedge dut.out_clk) begin
    if (enable_watch && dut.frame_start)
      fork
        judge_output_enable($realtime);
      join_none
  end

  // Write CONTROL.OUTPUT_ENABLE so that its last bit is clocked in `offset_ns` into output line
  // `line` (a negative line counts back from the next frame start). A write shifts 56 bits at
  // 100 ns from 100 ns after CS# falls.
  task automatic write_output_enable_at(input int line, input real offset_ns, input bit value);
    real lead_ns = 5600.0;
    real position = (line < 0 ? line + OUT_TOTAL_LINES : line) * LINE_NS + offset_ns - lead_ns;
    int  start_line = $floor(position / LINE_NS);
    if (start_line < 0)
      start_line += OUT_TOTAL_LINES;
    wait_output_line(start_line);
    wait_ns(position - $floor(position / LINE_NS) * LINE_NS);
    host.write_register(16'h0008, value ? 32'h100 : 32'h000);
    enable_write_time.push_back(last_sck_rise);
    enable_write_value.push_back(value);
    checker_info($sformatf("OUTPUT_ENABLE = %0d, last bit clocked in at %.3f us, aimed at output line %0d + %.0f ns",
                           value, last_sck_rise / 1000.0, line, offset_ns));
  endtask

  // OUTPUT_ENABLE toggled inside segments, inside a line's blanking, 2 us before a frame start and
  // just after one
  task automatic case_output_enable();
    checker_require("output enable");
    wait_output_frames(4);
    enable_watch = 1'b1;
    write_output_enable_at(5, 500.0, 1'b0);
    wait_output_frames(1);
    write_output_enable_at(12, 1800.0, 1'b1);
    wait_output_frames(1);
    write_output_enable_at(-1, LINE_NS - 2000.0, 1'b0);
    write_output_enable_at(0, 300.0, 1'b1);
    wait_output_frames(1);
    write_output_enable_at(ACTIVE_LINES - 1, 1500.0, 1'b0);
    wait_output_frames(1);
    write_output_enable_at(ACTIVE_LINES - 4, 3000.0, 1'b1);
    run_frames = 4;
  endtask

  // Cameras that a case starts itself, at a phase of its own against the output raster
  function automatic logic [CHANNELS-1:0] cameras_started_late(input string name);
    if (name == "latency_mid_frame" || name == "short_loss_after_go" || name == "rejoin_after_go")
      return 8'h03;
    return 8'h00;
  endfunction

  // Called at an output frame start: camera c starts at 0 ppm without jitter, with its frame starts
  // `lines` output lines after the start of the next output frame
  task automatic start_camera_at(input int c, input int line_clocks, input real lines);
    real target = $realtime + FRAME_NS + lines * LINE_NS;
    tb_plan_camera(c, 0, line_clocks, 1, start_delay_for(target, line_clocks, 0, 1), 0, 1);
    camera_start[c] = 1'b1;
    checker_info($sformatf("camera %0d at %0d clocks a line, frame start %.1f output lines after the frame start",
                           c, line_clocks, lines));
  endtask

  // Latency of frames opened in mid-frame. Camera 1: the clock stops at camera line 7 before a
  // decide and returns 4 lines later at line 16, so the generator starts its next frame there and
  // line 0 of that frame lies 5 lines before the start of the frame the loss cut. Camera 0: a board
  // reset of 2 us between decide and go, while the output line queues are empty, releases its
  // capture about 18.8 us later (power-up wait and 64 heartbeat toggles) in camera line 11, so the
  // channel opens that frame at line 12.
  localparam real LATENCY_RESET_LINE = ACTIVE_LINES + 0.3;
  localparam real LATENCY_CAMERA0_PHASE = 18.5;
  localparam real LATENCY_CAMERA1_PHASE = 13.0;

  task automatic case_latency_mid_frame();
    int frame;
    wait_output_frames(1);
    start_camera_at(0, LINE_CLOCKS_30, LATENCY_CAMERA0_PHASE);
    start_camera_at(1, LINE_CLOCKS_30, LATENCY_CAMERA1_PHASE);

    wait_output_frames(3);
    checker_disturb(8'h02, now_ps(), 0);
    wait (camera[1].generator.line_number == FIRST_ACTIVE_LN + 7);
    wait_ns(1000.0);
    camera_resume_line[1] = FIRST_ACTIVE_LN + 16;
    camera_stop[1] = 1'b1;
    wait_ns(4.0 * LINE_NS);
    camera_stop[1] = 1'b0;
    wait_ns(100.0);
    checker_watch_latency(1, camera[1].generator.frame_index);
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);

    wait_output_frames(3);
    wait_output_line(ACTIVE_LINES);
    wait_ns((LATENCY_RESET_LINE - ACTIVE_LINES) * LINE_NS);
    checker_disturb(8'hFF, now_ps(), 1);
    pulse_board_reset(2000.0);
    wait_ns(18800.0);
    frame = camera[0].generator.frame_index;
    checker_info($sformatf("camera 0 sends line %0d of frame %0d 18.8 us after the board reset",
                           camera[0].generator.line_number - FIRST_ACTIVE_LN, frame));
    checker_watch_latency(0, frame);
    checker_undisturb(8'hFF, now_ps(), SETTLE_FRAMES + 1);
    run_frames = SETTLE_FRAMES + 1;
  endtask

  // A loss that starts after go and is over by the next decide. Cameras 0 and 1 run at 25 frames/s
  // with their frame starts 10.5 output lines before a decide, which claims that frame N (phase 16.5
  // lines against S = 14.5). After go, in line 11 of N, channel 0 gets CONTROL.CH_RESET and camera 1
  // stops its clock, both for 58 us. Both captures are released in vertical blanking and frame N + 1
  // opens with the status not lost, and at the next decide its phase is under S. Camera 1 returns at
  // raster line 1, because a return in the blanking lines after the active ones makes the generator
  // skip a frame number; its capture is then released about as line 4 begins, so its frame N + 1
  // opens at line 0 or 1. The phase of a 25 frames/s camera moves 6 lines a frame, so it comes back
  // every six output frames.
  localparam real SHORT_LOSS_PHASE = 13.5;
  localparam real SHORT_LOSS_NS = 58000.0;

  // Last frame start and frame end of cameras 0 and 1
  real frame_open_time [2] = '{0.0, 0.0};
  real frame_close_time [2] = '{0.0, 0.0};

  always @(posedge camera[0].generator.frame_open)
    frame_open_time[0] = $realtime;

  always @(posedge camera[1].generator.frame_open)
    frame_open_time[1] = $realtime;

  always @(negedge camera[0].generator.frame_open)
    frame_close_time[0] = $realtime;

  always @(negedge camera[1].generator.frame_open)
    frame_close_time[1] = $realtime;

  function automatic bit raster_in_blanking(input int raster_line);
    return raster_line >= FIRST_ACTIVE_LN + ACTIVE_LINES || raster_line < FIRST_ACTIVE_LN;
  endfunction

  task automatic case_short_loss_after_go();
    real line_ns = LINE_CLOCKS_25 * OUT_PERIOD_NS;
    real phase;
    real go_time;
    real stop_time;
    real return_time;
    int  frame;
    int  lines [2];
    wait_output_frames(1);
    start_camera_at(0, LINE_CLOCKS_25, SHORT_LOSS_PHASE);
    start_camera_at(1, LINE_CLOCKS_25, SHORT_LOSS_PHASE);
    checker_watch_lines(0);
    checker_watch_lines(1);
    checker_require("loss timing");

    // The decide that claims N, once the channels have settled
    do begin
      @(posedge dut.decide);
      phase = ($realtime - frame_open_time[0]) / LINE_NS;
    end while (int'(dut.frame_number) < 6 || phase < 9.5 || phase > 11.5);
    frame = camera[0].generator.frame_index;
    @(posedge dut.go);
    go_time = $realtime;

    // The soft reset is reported before its write, which ends 5.6 us later
    checker_disturb(8'h03, now_ps(), 0);
    camera_resume_line[1] = 1;
    wait_ns(frame_open_time[0] + 11.0 * line_ns + 500.0 - 5600.0 - $realtime);
    checker_channel_control(0, 1, 1, 1, GUARD_LINES, 16, now_ps());
    host.write_register(16'h0008, 32'h0000_0101);
    stop_time = last_sck_rise;
    camera_stop[1] = 1'b1;
    checker_info($sformatf("channel 0 soft reset and camera 1 stop %.2f us after go, %.2f camera lines into frame %0d",
                           (stop_time - go_time) / 1000.0, (stop_time - frame_open_time[0]) / line_ns, frame));
    if (stop_time > go_time && stop_time < go_time + 2.0 * LINE_NS && camera[0].generator.frame_index == frame)
      checker_pass("loss timing", 1);
    else
      checker_error("loss timing", $sformatf("stop %.2f us after go in camera frame %0d, decided on frame %0d",
                                             (stop_time - go_time) / 1000.0, camera[0].generator.frame_index, frame));

    wait_ns(stop_time + SHORT_LOSS_NS - 5600.0 - $realtime);
    host.write_register(16'h0008, 32'h0000_0100);
    return_time = last_sck_rise;
    camera_stop[1] = 1'b0;
    checker_channel_control(0, 0, 1, 1, GUARD_LINES, 16, now_ps());

    // Both captures are released 64 heartbeat toggles (13.8 us) after the return
    wait_ns(return_time + 14000.0 - $realtime);
    lines[0] = camera[0].generator.line_number;
    lines[1] = camera[1].generator.line_number;
    checker_info($sformatf("loss of %.2f us; raster lines %0d and %0d 14 us after the return",
                           (return_time - stop_time) / 1000.0, lines[0], lines[1]));
    if (raster_in_blanking(lines[0]) && raster_in_blanking(lines[1]))
      checker_pass("loss timing", 1);
    else
      checker_error("loss timing", $sformatf("captures released in raster lines %0d and %0d, not both in blanking",
                                             lines[0], lines[1]));

    // The next decide sees frame N + 1 started, with a phase under S
    @(posedge dut.decide);
    for (int c = 0; c < 2; c++) begin
      phase = ($realtime + (OUT_TOTAL_LINES - ACTIVE_LINES) * LINE_NS - frame_open_time[c]) / LINE_NS;
      checker_info($sformatf("camera %0d: frame after the return %.2f output lines before the next frame start",
                             c, phase));
      if (frame_open_time[c] > return_time && phase > OUT_TOTAL_LINES - ACTIVE_LINES && phase < 14.3)
        checker_pass("loss timing", 1);
      else
        checker_error("loss timing", $sformatf("camera %0d: phase %.2f lines at the decide after the return", c,
                                               phase));
    end
    checker_undisturb(8'h03, now_ps(), SETTLE_FRAMES);
    run_frames = SETTLE_FRAMES;
  endtask

  // Losses seen after go and over by the next decide, where rule 2 can claim a frame opened after
  // the return. Cameras 0 and 1 run at 30 frames/s with line numbers and BAND_LINES 1, their frame
  // starts 29.5 and 12.5 lines before T_next, so every decide claims the newest frame N by rule 2.
  // Both clocks stop a quarter line after the go of the frame that shows N. Camera 0 is then in
  // raster line 30, after N has ended, so the loss cuts no frame. It returns at raster line 3 in
  // output line 4 of the next frame, and its frame N + 1 starts 1.7 lines later, before the capture
  // release, so the channel opens it in mid-frame with a phase of about 24 lines at the next decide.
  // Camera 1 is inside N and returns 22 us later at raster line 10, so its frame N + 1 opens in
  // mid-frame and ends about 4.3 lines before the next decide, and N + 2 starts 2.4 lines after it.
  localparam real REJOIN_START_0 = 0.5;
  localparam real REJOIN_START_1 = 17.5;
  localparam real REJOIN_STOP_LINES = 0.25;
  localparam real REJOIN_RETURN_0_LINES = 8.0;
  localparam real REJOIN_OUTAGE_1_NS = 22000.0;
  localparam real CAPTURE_RELEASE_NS = 13800.0;

  // Case 1 of the hold and rejoin limits on the reduced raster, 30 frames/s with BAND_LINES 1
  localparam real REJOIN_CASE1_LINES = 52.4;

  task automatic loss_timing(input bit ok, input string message);
    checker_info(message);
    if (ok)
      checker_pass("loss timing", 1);
    else
      checker_error("loss timing", message);
  endtask

  task automatic case_rejoin_after_go();
    real   decide_time;
    real   go_time;
    real   stop_time;
    real   return_time [2];
    real   phase [2];
    real   close_lines;
    int    frame [2];
    string state [2];

    for (int c = 0; c < 2; c++) begin
      host.write_register(16'(channel_base(c)), 32'h0001_0A03);
      checker_channel_control(c, 0, 1, 1, GUARD_LINES, 1, now_ps());
      checker_watch_lines(c);
      checker_watch_whole_rejoin(c, REJOIN_CASE1_LINES);
    end
    checker_require("loss timing");
    wait_output_frames(1);
    start_camera_at(0, LINE_CLOCKS_30, REJOIN_START_0);
    start_camera_at(1, LINE_CLOCKS_30, REJOIN_START_1);

    // The decide that claims N, once the channels have settled
    do
      @(posedge dut.decide);
    while (int'(dut.frame_number) < 6);
    decide_time = $realtime;
    for (int c = 0; c < 2; c++)
      phase[c] = (decide_time + (OUT_TOTAL_LINES - ACTIVE_LINES) * LINE_NS - frame_open_time[c]) / LINE_NS;
    frame[0] = camera[0].generator.frame_index;
    frame[1] = camera[1].generator.frame_index;
    @(posedge dut.go);
    go_time = $realtime;

    // Both stops after go
    checker_disturb(8'h03, now_ps(), 0);
    camera_resume_line[0] = FIRST_ACTIVE_LN - 1;
    camera_resume_line[1] = FIRST_ACTIVE_LN + 6;
    wait_ns(REJOIN_STOP_LINES * LINE_NS);
    stop_time = $realtime;
    camera_stop[0] = 1'b1;
    camera_stop[1] = 1'b1;
    state[0] = camera[0].generator.frame_open ? "open" : "ended";
    state[1] = camera[1].generator.frame_open ? "open" : "ended";
    loss_timing(stop_time > go_time && stop_time < go_time + LINE_NS &&
                phase[0] >= GUARD_LINES + 1 && !camera[0].generator.frame_open &&
                raster_in_blanking(camera[0].generator.line_number) && camera[0].generator.frame_index == frame[0],
                $sformatf("camera 0 stops %.2f us after go in raster line %0d, frame %0d %s, phase %.2f lines at decide",
                          (stop_time - go_time) / 1000.0, camera[0].generator.line_number, frame[0], state[0],
                          phase[0]));
    loss_timing(stop_time > go_time && stop_time < go_time + LINE_NS &&
                phase[1] >= GUARD_LINES + 1 && camera[1].generator.frame_open &&
                camera[1].generator.frame_index == frame[1],
                $sformatf("camera 1 stops %.2f us after go in raster line %0d, frame %0d %s, phase %.2f lines at decide",
                          (stop_time - go_time) / 1000.0, camera[1].generator.line_number, frame[1], state[1],
                          phase[1]));

    // Returns
    wait_ns(stop_time + REJOIN_OUTAGE_1_NS - $realtime);
    camera_stop[1] = 1'b0;
    return_time[1] = $realtime;
    wait_ns(go_time + REJOIN_RETURN_0_LINES * LINE_NS - $realtime);
    camera_stop[0] = 1'b0;
    return_time[0] = $realtime;

    // At the next decide camera 0's frame after the return, started before its capture release, is
    // still being sent, and camera 1's has ended early enough to be complete, with the next frame
    // still to start
    @(posedge dut.decide);
    decide_time = $realtime;
    phase[0] = (decide_time + (OUT_TOTAL_LINES - ACTIVE_LINES) * LINE_NS - frame_open_time[0]) / LINE_NS;
    state[0] = camera[0].generator.frame_open ? "open" : "ended";
    loss_timing(frame_open_time[0] > return_time[0] &&
                frame_open_time[0] < return_time[0] + CAPTURE_RELEASE_NS - 1000.0 &&
                return_time[0] + CAPTURE_RELEASE_NS + 3.0 * LINE_NS < decide_time &&
                camera[0].generator.frame_open && camera[0].generator.frame_index == frame[0] + 1 &&
                phase[0] >= GUARD_LINES + 2,
                {$sformatf("camera 0 back after %.2f us, frame %0d starts %.2f us after the return, ",
                           (return_time[0] - stop_time) / 1000.0, camera[0].generator.frame_index,
                           (frame_open_time[0] - return_time[0]) / 1000.0),
                 $sformatf("%s at the next decide with a phase of %.2f lines", state[0], phase[0])});
    close_lines = (decide_time - frame_close_time[1]) / LINE_NS;
    loss_timing(frame_open_time[1] > return_time[1] && camera[1].generator.frame_mid &&
                !camera[1].generator.frame_open && frame_close_time[1] > frame_open_time[1] &&
                close_lines >= 2.0 && close_lines <= 5.5,
                {$sformatf("camera 1 back after %.2f us, its frame after the return starts at line %0d ",
                           (return_time[1] - stop_time) / 1000.0, camera[1].generator.frame_first_line),
                 $sformatf("and ends %.2f lines before the next decide", close_lines)});
    checker_undisturb(8'h03, now_ps(), SETTLE_FRAMES);
    run_frames = SETTLE_FRAMES;
  endtask
