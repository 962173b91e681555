// Directed cases from the buffer ownership and aligner pipeline models

  // Stops camera c and restarts it at camera line 1 so that its frame start lies
  // phase_clocks before an output frame start, two frames on
  task automatic park_camera(input int c, input int phase_clocks);
    real target;
    longint delay_ps;
    checker_disturb(1 << c, now_ps(), 0);
    wait_output_frames(1);
    target = $realtime + 2 * FRAME_NS - phase_clocks * OUT_PERIOD_NS;
    camera_resume_line[c] = 1;
    camera_stop[c] = 1'b1;
    wait_ns(LINE_NS);
    delay_ps = start_delay_for(target, LINE_CLOCKS_30, 0, 1);
    wait_ns(delay_ps / 1000.0);
    camera_stop[c] = 1'b0;
    checker_info($sformatf("camera %0d parked %0d cycles before the output frame start", c, phase_clocks));
    checker_undisturb(1 << c, now_ps(), SETTLE_FRAMES);
    wait_output_frames(SETTLE_FRAMES + 1);
  endtask

  // CH_STATUS of channel c in output line 2, after the frame start has taken the new flags
  task automatic frame_status(input int c, output logic [31:0] value);
    wait_output_line(2);
    host.read_register(16'(channel_base(c) + 16'h04), value);
  endtask

  task automatic expect_hold(input int c, input logic [31:0] value, input string what);
    if (value[0] !== 1'b1 || value[3] !== 1'b1)
      checker_error("ownership", $sformatf("channel %0d: CH_STATUS 0x%08h %s, expected HOLD and LOST", c, value, what));
    else
      checker_pass("ownership", 1);
  endtask

  // AP-3 and BO-6: camera 0 at the output rate, parked a little above the safe phase S, so that
  // every frame is claimed while written and read at the guard. Quiet channels and the chase gap
  // require no substituted line, the last line included.
  task automatic case_phase_at_guard();
    int safe = safe_phase_clocks(LINE_CLOCKS_30, 0);
    checker_require("ownership");
    checker_watch_gap(8'h01);
    park_camera(0, safe + 200);
    checker_pass("ownership", 1);
    run_frames = 4;
  endtask

  // AP-2: camera 0 at the output rate with its frame start 80 cycles before decide, so that its
  // status lands around the decide cycle. The frame before it is taken, and no line of the next
  // output frame is substituted.
  task automatic case_frame_start_at_decision();
    checker_require("ownership");
    checker_watch_gap(8'h01);
    park_camera(0, (OUT_TOTAL_LINES - ACTIVE_LINES) * OUT_LINE_CLOCKS + 80);
    checker_pass("ownership", 1);
    run_frames = 4;
  endtask

  // BO-4: camera 0 chased two lines above S; its clock stops one line after decide, so the frame
  // claimed at decide is cut and the re-check at go claims a hold. The hold shows the frame before
  // the one claimed, which is the frame shown in the output frame before.
  task automatic case_loss_during_read_chase();
    int          safe = safe_phase_clocks(LINE_CLOCKS_30, 0);
    logic [31:0] status_first;
    logic [31:0] status_next;
    checker_require("ownership");
    park_camera(0, safe + 2 * OUT_LINE_CLOCKS);
    frame_status(0, status_first);
    wait_output_line(ACTIVE_LINES + 1);
    checker_disturb(8'h01, now_ps(), 0);
    camera_resume_line[0] = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    camera_stop[0] = 1'b1;
    frame_status(0, status_next);
    checker_info($sformatf("channel 0: CH_STATUS 0x%08h before the stop, 0x%08h after it", status_first, status_next));
    expect_hold(0, status_next, "after a stop between decide and go");
    if (status_next[15:8] !== status_first[15:8])
      checker_error("ownership", $sformatf("channel 0: hold shows seq %0d, the frame before showed %0d",
                                           status_next[15:8], status_first[15:8]));
    else
      checker_pass("ownership", 1);
    wait_ns(1.5 * FRAME_NS);
    camera_stop[0] = 1'b0;
    checker_undisturb(8'h01, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // AP-1: camera 1 with line numbers stops before decide and returns so that its rejoin frame is
  // announced around decide, then stops again before go. The next output frame is a hold.
  task automatic case_loss_rejoin_loss_at_decision();
    logic [31:0] value;
    checker_require("ownership");
    wait_output_frames(4);
    wait_output_line(ACTIVE_LINES - 10);
    checker_disturb(8'h02, now_ps(), 0);
    camera_resume_line[1] = FIRST_ACTIVE_LN + ACTIVE_LINES / 3;
    camera_stop[1] = 1'b1;
    wait_ns(4.5 * LINE_NS);
    camera_stop[1] = 1'b0;
    wait_output_line(ACTIVE_LINES + 1);
    camera_resume_line[1] = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    camera_stop[1] = 1'b1;
    frame_status(1, value);
    checker_info($sformatf("channel 1: CH_STATUS 0x%08h after the second stop", value));
    expect_hold(1, value, "after a loss, a rejoin at decide and a loss before go");
    wait_ns(1.5 * FRAME_NS);
    camera_stop[1] = 1'b0;
    checker_undisturb(8'h02, now_ps(), SETTLE_FRAMES);
    run_frames = 5;
  endtask

  // BO-1 and BO-3: camera 0 chased two lines above S rejoins in mid-frame, so its first complete
  // frame lacks the lines before the rejoin. Its clock stops again one line after the next decide,
  // so the hold shows that frame, and its missing lines come from the frame before the first stop.
  // Segment payload and the RTL's read assertions require that no unwritten line is read.
  task automatic case_substitute_missing_line();
    int safe = safe_phase_clocks(LINE_CLOCKS_30, 0);
    checker_require("ownership");
    park_camera(0, safe + 2 * OUT_LINE_CLOCKS);
    checker_disturb(8'h01, now_ps(), 0);

    // The camera is near its line 14 in output line 2, and it returns at its line 16 after
    // half a frame, so its next frame starts about 25 lines before the output frame start
    wait_output_line(2);
    camera_resume_line[0] = FIRST_ACTIVE_LN + ACTIVE_LINES / 2;
    camera_stop[0] = 1'b1;
    wait_ns(FRAME_NS / 2);
    camera_stop[0] = 1'b0;
    wait_output_frames(1);
    wait_output_line(ACTIVE_LINES + 1);
    camera_stop[0] = 1'b1;
    wait_ns(1.5 * FRAME_NS);
    camera_stop[0] = 1'b0;
    checker_undisturb(8'h01, now_ps(), SETTLE_FRAMES);
    checker_pass("ownership", 1);
    run_frames = 5;
  endtask
